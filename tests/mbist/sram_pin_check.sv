module sram_pin_check #(
  parameter int ADDR_BITS = 10,
  parameter bit TWO_PORT  = 1'b0
) (
  input logic clk,
  input logic bist_en,
  input logic a_men,
  input logic b_men,
  input logic a_bist_men,
  input logic b_bist_men
);

  // Ten operations an address and a port: w0, r0 w1, r1 w0, r0 w1, r1 w0, r0.
  localparam longint PORT_OPERATIONS = 10 * (longint'(1) << ADDR_BITS);

  logic   bist_en_q = 1'b0;
  logic   selected_men_q = 1'b0;
  bit     armed = 0;
  bit     port_b_seen = 0;
  longint a_count = 0;
  longint b_count = 0;
  int     errors = 0;

  // MEN of the port set that BIST_EN selects
  wire selected_men = bist_en ? (a_bist_men || b_bist_men) : (a_men || b_men);

  // Pins hold random start values until the reset, so the checks begin as rst_n is released.
  always @(posedge clk) begin
    if (!armed) begin
      armed = tb_mbist.pins_armed;
      bist_en_q <= bist_en;
      selected_men_q <= selected_men;
    end else begin
      check_edge();
    end
  end

  // The first few errors of each memory are enough.
  task automatic report(string message);
    errors++;
    if (errors <= 4)
      $display("ERROR %0t %s in %m", $time, message);
  endtask

  task automatic check_edge();
    // MEN low in the last cycle before a BIST_EN change and in the first after it
    if (bist_en !== bist_en_q && (selected_men || selected_men_q))
      report($sformatf("BIST_EN %b to %b with MEN %b before and %b after", bist_en_q, bist_en, selected_men_q,
                       selected_men));
    bist_en_q <= bist_en;
    selected_men_q <= selected_men;

    if (bist_en === 1'b1) begin
      // port A, then port B, never both at once
      if (a_bist_men && b_bist_men)
        report("both BIST ports enabled in one cycle");
      if (a_bist_men && port_b_seen)
        report("port A access after port B");
      if (b_bist_men)
        port_b_seen = 1;
      a_count += longint'(a_bist_men === 1'b1);
      b_count += longint'(b_bist_men === 1'b1);
    end

    // operations of the run, checked as it ends
    if (bist_en_q === 1'b1 && bist_en === 1'b0) begin
      if (a_count != PORT_OPERATIONS || b_count != (TWO_PORT ? PORT_OPERATIONS : 0))
        report($sformatf("%0d port A and %0d port B operations, expected %0d and %0d", a_count, b_count,
                         PORT_OPERATIONS, TWO_PORT ? PORT_OPERATIONS : 0));
      else
        $display("SRAM_RUN %0d port A and %0d port B operations in %m", a_count, b_count);
      a_count = 0;
      b_count = 0;
      port_b_seen = 0;
    end
  endtask

endmodule

// KIT SRAM MODELS
bind SRAM_1P_behavioral_bm_bist sram_pin_check #(
  .ADDR_BITS (P_ADDR_WIDTH),
  .TWO_PORT  (1'b0)
) u_pin_check (
  .clk        (A_CLK),
  .bist_en    (A_BIST_EN),
  .a_men      (A_MEN),
  .b_men      (1'b0),
  .a_bist_men (A_BIST_MEN),
  .b_bist_men (1'b0)
);

bind SRAM_2P_behavioral_bm_bist sram_pin_check #(
  .ADDR_BITS (P_ADDR_WIDTH),
  .TWO_PORT  (1'b1)
) u_pin_check (
  .clk        (A_CLK),
  .bist_en    (A_BIST_EN),
  .a_men      (A_MEN),
  .b_men      (B_MEN),
  .a_bist_men (A_BIST_MEN),
  .b_bist_men (B_BIST_MEN)
);
