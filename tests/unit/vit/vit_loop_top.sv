// Viterbi unit closed on a plain adder bank, for path-length estimates only.
module vit_loop_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        tail_biting,
  input  logic [7:0]  len,
  output logic        busy,
  output logic        done,
  output logic        llr_re,
  output logic [8:0]  llr_addr,
  input  logic [63:0] llr_rdata,
  output logic        fm_we,
  output logic        fm_re,
  output logic        fm_sel,
  output logic [5:0]  fm_addr,
  output logic [63:0] fm_wdata,
  input  logic [63:0] fm_rdata,
  input  logic        tb_allow,
  output logic        hd_we,
  output logic        hd_odd,
  output logic [9:0]  hd_addr,
  output logic        hd_bit
);

  logic [32*11-1:0] add_a;
  logic [32*11-1:0] add_b;
  logic [32*11-1:0] add_sum;

  for (genvar lane = 0; lane < 32; lane++) begin : g_adder
    assign add_sum[11 * lane +: 11] = add_a[11 * lane +: 11] + add_b[11 * lane +: 11];
  end

  chdec_vit u_vit (.*);

endmodule
