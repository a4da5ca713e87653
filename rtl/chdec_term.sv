// Termination metrics beta(K) of both encoders from the tail beat.
module chdec_term
  import chdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // TAIL BEAT
  input  logic                   tail_valid,
  input  logic [59:0]            tail,

  // RUNNING ORDER
  input  logic                   order,        // 0 natural (encoder 1), 1 interleaved (encoder 2)
  output logic                   ready,
  output logic [METRIC_BITS-1:0] beta
);

  // From state s = 4 s1 + 2 s2 + s3 the tail steps take u = s2 ^ s3, p = s1 ^ s3, then u = s1 ^ s2,
  // p = s2, then u = p = s1. Against s = 0 a state loses the LLRs of every step where u or p is 1:
  //   a = x(K), b = z(K), c = x(K+1), d = z(K+1), e = x(K+2) + z(K+2)
  //   beta(1..7) = -(a+b), -(a+c+d), -(b+c+d), -(b+c+e), -(a+c+e), -(a+b+d+e), -(d+e)

  logic [59:0]        tail_q;
  logic [1:0]         phase;             // 0 idle, 1 encoder 1 terms, 2 encoder 2 terms, 3 last sums
  logic signed [4:0]  llr [6];

  // FIRST STAGE, NEGATED PARTIAL SUMS
  logic signed [8:0]  neg_a;
  logic signed [8:0]  neg_b;
  logic signed [8:0]  neg_ab;
  logic signed [8:0]  neg_cd;
  logic signed [8:0]  neg_de;
  logic signed [8:0]  neg_ce;

  // SECOND STAGE
  logic [METRIC_BITS-1:0] sums;
  logic [METRIC_BITS-1:0] beta_natural;
  logic [METRIC_BITS-1:0] beta_interleaved;

  // TERMS OF THE ORDER IN THE FIRST STAGE
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      llr[i] = (phase == 2'd2) ? tail_q[30 + 5*i +: 5] : tail_q[5*i +: 5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_q <= 60'd0;
      phase <= 2'd0;
      ready <= 1'b0;
      neg_a <= 9'sd0;
      neg_b <= 9'sd0;
      neg_ab <= 9'sd0;
      neg_cd <= 9'sd0;
      neg_de <= 9'sd0;
      neg_ce <= 9'sd0;
    end else if (tail_valid) begin
      tail_q <= tail;
      phase <= 2'd1;
      ready <= 1'b0;
    end else if (phase != 2'd0) begin
      neg_a <= -9'(llr[0]);
      neg_b <= -9'(llr[1]);
      neg_ab <= -9'(llr[0]) - 9'(llr[1]);
      neg_cd <= -9'(llr[2]) - 9'(llr[3]);
      neg_de <= -9'(llr[3]) - 9'(llr[4]) - 9'(llr[5]);
      neg_ce <= -9'(llr[2]) - 9'(llr[4]) - 9'(llr[5]);
      phase <= (phase == 2'd3) ? 2'd0 : phase + 2'd1;
      ready <= phase == 2'd3;
    end
  end

  // SECOND STAGE
  assign sums[0*MET_W +: MET_W] = neg_ab;
  assign sums[1*MET_W +: MET_W] = neg_a + neg_cd;
  assign sums[2*MET_W +: MET_W] = neg_b + neg_cd;
  assign sums[3*MET_W +: MET_W] = neg_b + neg_ce;
  assign sums[4*MET_W +: MET_W] = neg_a + neg_ce;
  assign sums[5*MET_W +: MET_W] = neg_ab + neg_de;
  assign sums[6*MET_W +: MET_W] = neg_de;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta_natural <= '0;
      beta_interleaved <= '0;
    end else if (phase == 2'd2) begin
      beta_natural <= sums;
    end else if (phase == 2'd3) begin
      beta_interleaved <= sums;
    end
  end

  // HELD FOR THE RUNNING ORDER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beta <= '0;
    end else begin
      beta <= order ? beta_interleaved : beta_natural;
    end
  end

endmodule
