// Single-port 64x64 SRAM with its BIST port and output register.
module chdec_ram_64x64 (
  input  logic        clk,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        we,
  input  logic        re,
  input  logic [5:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bmask,
  output logic [63:0] dout_q,   // two cycles after the read request

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (we),
    .A_REN       (re),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // OUTPUT REGISTER
  // The SRAM output feeds this register alone, placed at the pin row. It loads every cycle with no
  // enable, because the SRAM holds DOUT from one read to the next.
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

endmodule
