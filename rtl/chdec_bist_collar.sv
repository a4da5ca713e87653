// MBIST collar of one SRAM wrapper: local access, compare and sticky fail flag.
module chdec_bist_collar #(
  parameter int ADDR_W   = 9,
  parameter int DATA_W   = 64,
  parameter int DEPTH    = 512,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,

  // BROADCAST
  input  logic              bist_en,
  input  logic              bist_men,
  input  logic              bist_we,
  input  logic [9:0]        bist_addr,
  input  logic              bist_data,
  input  logic              bist_port_b,
  input  logic              bist_cmp,
  input  logic              bist_clear,

  // WRAPPER BIST PINS
  output logic              ram_bist_en,
  output logic              ram_a_men,
  output logic              ram_a_we,
  output logic              ram_a_re,
  output logic [ADDR_W-1:0] ram_a_addr,
  output logic [DATA_W-1:0] ram_a_din,
  output logic              ram_b_men,
  output logic              ram_b_we,
  output logic              ram_b_re,
  output logic [ADDR_W-1:0] ram_b_addr,
  output logic [DATA_W-1:0] ram_b_din,
  input  logic [DATA_W-1:0] ram_a_dout_q,
  input  logic [DATA_W-1:0] ram_b_dout_q,

  output logic              fail
);

  logic              in_range;
  logic              access_a;
  logic              access_b;
  logic              men_a;
  logic              men_b;
  logic              we;
  logic              re;
  logic [ADDR_W-1:0] address;
  logic              data;
  logic              clear;
  logic [2:0]        check_a;      // read on port A, one stage a cycle from the pins to dout_q
  logic [2:0]        check_b;
  logic [2:0]        expected;
  logic              mismatch_a;
  logic              mismatch_b;

  // ADDRESS RANGE AND PORT
  assign in_range = ({1'b0, bist_addr} < 11'(DEPTH));
  assign access_a = bist_men && in_range && !bist_port_b;
  assign access_b = TWO_PORT && bist_men && in_range && bist_port_b;

  // PIN REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      men_a <= 1'b0;
      men_b <= 1'b0;
      we <= 1'b0;
      re <= 1'b0;
      address <= '0;
      data <= 1'b0;
      clear <= 1'b0;
    end else begin
      ram_bist_en <= bist_en;
      men_a <= access_a;
      men_b <= access_b;
      we <= bist_we;
      re <= !bist_we;
      address <= bist_addr[ADDR_W-1:0];
      data <= bist_data;
      clear <= bist_clear;
    end
  end

  assign ram_a_men = men_a;
  assign ram_a_we = we;
  assign ram_a_re = re;
  assign ram_a_addr = address;
  assign ram_a_din = {DATA_W{data}};
  assign ram_b_men = men_b;

  generate
    if (TWO_PORT) begin : g_port_b
      assign ram_b_we = we;
      assign ram_b_re = re;
      assign ram_b_addr = address;
      assign ram_b_din = {DATA_W{data}};
    end else begin : g_no_port_b
      assign ram_b_we = 1'b0;
      assign ram_b_re = 1'b0;
      assign ram_b_addr = '0;
      assign ram_b_din = '0;
    end
  endgenerate

  // COMPARE PIPELINE
  // dout_q holds the read two cycles after the access is at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_a <= '0;
      check_b <= '0;
      expected <= '0;
    end else begin
      check_a <= {check_a[1:0], access_a && bist_cmp && !bist_we};
      check_b <= {check_b[1:0], access_b && bist_cmp && !bist_we};
      expected <= {expected[1:0], bist_data};
    end
  end

  assign mismatch_a = check_a[2] && (ram_a_dout_q != {DATA_W{expected[2]}});
  assign mismatch_b = check_b[2] && (ram_b_dout_q != {DATA_W{expected[2]}});

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (mismatch_a || mismatch_b) begin
      fail <= 1'b1;
    end
  end

endmodule
