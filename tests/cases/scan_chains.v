module scan_case_part (clk, rst_n, test_mode, scan_en, din, dout, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input din;
  output dout;
  input scan_in;
  output scan_out;
  wire gclk;
  wire q0;
  wire q0_buf;
  wire n1;
  wire q1;
  wire q1_n;
  wire q2;

  sg13g2_slgcp_1 u_gate (.GATE(din), .CLK(clk), .SCE(test_mode), .GCLK(gclk));
  sg13g2_sdfrbpq_1 f0 (.CLK(gclk), .D(din), .SCD(scan_in), .SCE(scan_en), .RESET_B(rst_n), .Q(q0));
  sg13g2_buf_1 b0 (.A(q0), .X(q0_buf));
  sg13g2_nand2_1 g0 (.A(q0), .B(din), .Y(n1));
  sg13g2_sdfrbp_1 f1 (.CLK(clk), .D(n1), .SCD(q0_buf), .SCE(scan_en), .RESET_B(rst_n), .Q(q1), .Q_N(q1_n));
  sg13g2_sdfrbpq_1 f2 (.CLK(clk), .D(q1), .SCD(q1_n), .SCE(scan_en), .RESET_B(rst_n), .Q(q2));
  assign dout = q2;
  assign scan_out = q2;
endmodule

module scan_case_top (clk, tck, rst_n, trst_n, test_mode, scan_en, din, dout, scan_in, scan_out);
  input clk;
  input tck;
  input rst_n;
  input trst_n;
  input test_mode;
  input scan_en;
  input din;
  output dout;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire part_out;
  wire part_scan;
  wire clk_n;
  wire t0;
  wire t1;
  wire t2;
  wire t3;
  wire t4;
  wire t5;
  wire scan_late;
  wire lockup;
  wire x0;

  // CHAIN 0, THROUGH THE PARTITION
  scan_case_part u_part (.clk(clk), .rst_n(rst_n), .test_mode(test_mode), .scan_en(scan_en), .din(din),
                         .dout(part_out), .scan_in(scan_in[0]), .scan_out(part_scan));
  sg13g2_sdfrbpq_1 top0 (.CLK(clk), .D(part_out), .SCD(part_scan), .SCE(scan_en), .RESET_B(rst_n), .Q(t0));
  sg13g2_buf_2 out0 (.A(t0), .X(scan_out[0]));

  // CHAIN 1, ONE FALLING-EDGE FLOP
  sg13g2_inv_1 clk_inv (.A(clk), .Y(clk_n));
  sg13g2_xor2_1 g1 (.A(t0), .B(din), .X(x0));
  sg13g2_sdfrbpq_1 top1 (.CLK(clk), .D(x0), .SCD(scan_in[1]), .SCE(scan_en), .RESET_B(rst_n), .Q(t1));
  sg13g2_sdfrbpq_1 top2 (.CLK(clk_n), .D(t1), .SCD(t1), .SCE(scan_en), .RESET_B(rst_n), .Q(t2));
  sg13g2_sdfrbpq_1 top3 (.CLK(clk), .D(t2), .SCD(t2), .SCE(scan_en), .RESET_B(rst_n), .Q(t3));
  assign scan_out[1] = t3;
  assign dout = t3;

  // CHAIN 2, TCK WITH A LOCKUP LATCH
  sg13g2_dlygate4sd3_1 hold2 (.A(scan_in[2]), .X(scan_late));
  sg13g2_sdfrbpq_1 top4 (.CLK(tck), .D(din), .SCD(scan_late), .SCE(scan_en), .RESET_B(trst_n), .Q(t4));
  sg13g2_dllrq_1 lock2 (.D(t4), .GATE_N(tck), .RESET_B(trst_n), .Q(lockup));
  sg13g2_sdfrbpq_1 top5 (.CLK(tck), .D(t4), .SCD(lockup), .SCE(scan_en), .RESET_B(trst_n), .Q(t5));
  assign scan_out[2] = t5;
endmodule
