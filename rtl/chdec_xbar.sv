// A priori crossbar of one parity: memory ports and data steering for the four cores.
module chdec_xbar
  import chdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // HALF-ITERATION
  input  logic                 first,           // answer zeros, read nothing
  input  logic                 order,           // write mask: 0 natural, 1 interleaved
  input  logic                 inhibit,         // no write reaches a memory

  // TURBO READS
  input  logic                 rd_step,
  input  logic [9:0]           rd_addr,
  input  logic [7:0]           rd_index,        // memory of core c in bits 2c+1:2c
  output logic                 rd_conflict,
  output logic                 rd_valid,
  output logic [4*AP_BITS-1:0] rd_data,         // core c in bits 12c+11:12c

  // TURBO WRITES
  input  logic                 wr_valid,
  input  logic [9:0]           wr_addr,
  input  logic [7:0]           wr_index,
  input  logic [4*AP_BITS-1:0] wr_data,
  output logic                 wr_conflict,

  // OUTPUT READS
  input  logic [1:0]           out_core,
  input  logic                 out_a_en,
  input  logic                 out_b_en,
  input  logic [9:0]           out_addr_a,
  input  logic [9:0]           out_addr_b,
  output logic                 out_a_hd,
  output logic                 out_b_hd,

  // MEMORY PORTS OF THE FOUR CORES
  output logic [3:0]           a_en,
  output logic [9:0]           a_addr,
  input  logic [4*AP_BITS-1:0] a_rdata,
  output logic [3:0]           b_en,
  output logic                 b_we,
  output logic [9:0]           b_addr,
  output logic [4*AP_BITS-1:0] b_wdata,
  output logic [AP_BITS-1:0]   b_wmask,
  input  logic [4*AP_BITS-1:0] b_rdata
);

  // Port register to the cycle in which the core's dout_q holds the answer.
  localparam int PIPE = APM_RD_LATENCY + 1;

  localparam logic [AP_BITS-1:0] MASK_NATURAL = AP_BITS'((1 << AP_HD_BIT) - 1);
  localparam logic [AP_BITS-1:0] MASK_INTERLEAVED = AP_BITS'((1 << AP_HD_BIT) | ((1 << EXT_W) - 1));

  function automatic logic repeated(input logic [7:0] index);
    logic found;
    found = 1'b0;
    for (int i = 0; i < CORES; i++) begin
      for (int j = i + 1; j < CORES; j++) begin
        found = found | (index[2*i +: 2] == index[2*j +: 2]);
      end
    end
    return found;
  endfunction

  // TURBO READ PIPELINE
  logic       turbo_valid [PIPE];
  logic       turbo_zero [PIPE];
  logic [7:0] turbo_index [PIPE];

  // OUTPUT READ PIPELINE
  logic       out_a_valid [PIPE];
  logic       out_b_valid [PIPE];
  logic [1:0] out_a_core [PIPE];
  logic [1:0] out_b_core [PIPE];

  logic [4*AP_BITS-1:0] rd_select;
  logic [4*AP_BITS-1:0] wr_select;
  logic [AP_BITS-1:0]   out_a_word;
  logic [AP_BITS-1:0]   out_b_word;

  // CONFLICTS
  assign rd_conflict = rd_step & ~first & repeated(rd_index);
  assign wr_conflict = wr_valid & repeated(wr_index);

  // PORT A
  // A turbo read takes the port, since the output reads only when no turbo decoding runs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en <= 4'd0;
      a_addr <= 10'd0;
    end else if (rd_step) begin
      a_en <= first ? 4'd0 : 4'b1111;
      a_addr <= rd_addr;
    end else if (out_a_en) begin
      a_en <= 4'(1 << out_core);
      a_addr <= out_addr_a;
    end else begin
      a_en <= 4'd0;
    end
  end

  // PORT B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en <= 4'd0;
      b_we <= 1'b0;
      b_addr <= 10'd0;
    end else if (wr_valid) begin
      b_en <= inhibit ? 4'd0 : 4'b1111;
      b_we <= 1'b1;
      b_addr <= wr_addr;
    end else if (out_b_en) begin
      b_en <= 4'(1 << out_core);
      b_we <= 1'b0;
      b_addr <= out_addr_b;
    end else begin
      b_en <= 4'd0;
      b_we <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_wmask <= MASK_NATURAL;
    end else begin
      b_wmask <= order ? MASK_INTERLEAVED : MASK_NATURAL;
    end
  end

  // WRITE STEERING
  // Memory m takes the word of the core whose index is m.
  always_comb begin
    wr_select = '0;
    for (int m = 0; m < CORES; m++) begin
      for (int c = 0; c < CORES; c++) begin
        if (wr_index[2*c +: 2] == 2'(m)) begin
          wr_select[AP_BITS*m +: AP_BITS] = wr_select[AP_BITS*m +: AP_BITS] | wr_data[AP_BITS*c +: AP_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_wdata <= '0;
    end else if (wr_valid) begin
      b_wdata <= wr_select;
    end
  end

  // READ PIPELINES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < PIPE; s++) begin
        turbo_valid[s] <= 1'b0;
        turbo_zero[s] <= 1'b0;
        turbo_index[s] <= 8'd0;
        out_a_valid[s] <= 1'b0;
        out_b_valid[s] <= 1'b0;
        out_a_core[s] <= 2'd0;
        out_b_core[s] <= 2'd0;
      end
    end else begin
      turbo_valid[0] <= rd_step;
      turbo_zero[0] <= first;
      turbo_index[0] <= rd_index;
      out_a_valid[0] <= out_a_en & ~rd_step;
      out_b_valid[0] <= out_b_en & ~wr_valid;
      out_a_core[0] <= out_core;
      out_b_core[0] <= out_core;
      for (int s = 1; s < PIPE; s++) begin
        turbo_valid[s] <= turbo_valid[s-1];
        turbo_zero[s] <= turbo_zero[s-1];
        turbo_index[s] <= turbo_index[s-1];
        out_a_valid[s] <= out_a_valid[s-1];
        out_b_valid[s] <= out_b_valid[s-1];
        out_a_core[s] <= out_a_core[s-1];
        out_b_core[s] <= out_b_core[s-1];
      end
    end
  end

  // READ STEERING
  // Core c takes the word of the memory named by its index.
  always_comb begin
    rd_select = '0;
    for (int c = 0; c < CORES; c++) begin
      for (int m = 0; m < CORES; m++) begin
        if (turbo_index[PIPE-1][2*c +: 2] == 2'(m)) begin
          rd_select[AP_BITS*c +: AP_BITS] = a_rdata[AP_BITS*m +: AP_BITS];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      rd_valid <= turbo_valid[PIPE-1];
      if (turbo_valid[PIPE-1]) begin
        rd_data <= turbo_zero[PIPE-1] ? '0 : rd_select;
      end
    end
  end

  // OUTPUT READ RETURN
  assign out_a_word = a_rdata[AP_BITS*out_a_core[PIPE-1] +: AP_BITS];
  assign out_b_word = b_rdata[AP_BITS*out_b_core[PIPE-1] +: AP_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_a_hd <= 1'b0;
      out_b_hd <= 1'b0;
    end else begin
      if (out_a_valid[PIPE-1]) begin
        out_a_hd <= out_a_word[AP_HD_BIT];
      end
      if (out_b_valid[PIPE-1]) begin
        out_b_hd <= out_b_word[AP_HD_BIT];
      end
    end
  end

endmodule
