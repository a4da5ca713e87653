// Two-port 1024x32 SRAM with its BIST ports and output registers.
module chdec_ram_1024x32_2p (
  input  logic        clk,

  // PORT A
  input  logic        a_men,
  input  logic        a_we,
  input  logic        a_re,
  input  logic [9:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bmask,
  output logic [31:0] a_dout_q,   // two cycles after the read request

  // PORT B
  input  logic        b_men,
  input  logic        b_we,
  input  logic        b_re,
  input  logic [9:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bmask,
  output logic [31:0] b_dout_q,

  // BIST PORTS
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_we,
  input  logic        bist_a_re,
  input  logic [9:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  input  logic        bist_b_men,
  input  logic        bist_b_we,
  input  logic        bist_b_re,
  input  logic [9:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_we),
    .A_REN       (a_re),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_we),
    .A_BIST_REN  (bist_a_re),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_we),
    .B_REN       (b_re),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bmask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_we),
    .B_BIST_REN  (bist_b_re),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // OUTPUT REGISTERS
  // Each SRAM output feeds its register alone, placed at the pin row. They load every cycle with no
  // enable, because each port holds DOUT from one read to the next.
  always_ff @(posedge clk) begin
    a_dout_q <= a_dout;
    b_dout_q <= b_dout;
  end

endmodule
