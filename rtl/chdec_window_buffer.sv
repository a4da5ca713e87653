// Branch inputs of two windows in flip-flops: the forward recursion writes, the backward reads.
module chdec_window_buffer
  import chdec_pkg::*;
#(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             test_mode,

  // WRITE
  input  logic             write,
  input  logic             write_bank,
  input  logic [5:0]       write_index,
  input  logic [WIDTH-1:0] write_data,

  // READ
  input  logic             read_bank,
  input  logic [5:0]       read_index,
  output logic [WIDTH-1:0] read_data
);

  logic [2*WINDOW-1:0][WIDTH-1:0] row;

  // ROWS
  // Each row has its own clock gate in place of a load multiplexer on every bit.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < WINDOW; index++) begin : g_row
      logic             row_clk;
      logic             row_write;
      logic [WIDTH-1:0] stored;

      assign row_write = write && (write_bank == 1'(bank)) && (write_index == 6'(index));

      chdec_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_write),
        .test_enable (test_mode),
        .gclk        (row_clk)
      );

      always_ff @(posedge row_clk) begin
        stored <= write_data;
      end

      assign row[bank * WINDOW + index] = stored;
    end
  end

  // READ
  assign read_data = row[(read_bank ? WINDOW : 0) + int'(read_index)];

endmodule
