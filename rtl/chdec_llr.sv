// A posteriori values, extrinsics and hard decisions of both positions of a radix-4 step.
module chdec_llr
  import chdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // RECURSION STAGE
  input  logic                   valid,
  input  logic                   last,            // last step of the half-iteration
  input  logic                   from_memory,     // forward metric from FM, else from the recent ones
  input  logic [2:0]             recent,          // age in cycles of the recent forward metric
  input  logic [METRIC_BITS-1:0] alpha_memory,    // FM output
  input  logic [METRIC_BITS-1:0] alpha_written,   // forward metric going into FM this cycle
  input  logic [16*8-1:0]        gamma,
  input  logic [8*MET_W-1:0]     beta,            // low bits of the modular backward metrics
  input  logic signed [6:0]      a_even,
  input  logic signed [6:0]      a_odd,
  input  logic [LLR_W-1:0]       sys_even,
  input  logic [LLR_W-1:0]       sys_odd,

  // WRITE STREAM
  output logic                   wr_valid,
  output logic                   wr_last,
  output logic [EXT_W-1:0]       wr_ext_even,
  output logic [LLR_W-1:0]       wr_sys_even,
  output logic                   wr_hd_even,
  output logic [EXT_W-1:0]       wr_ext_odd,
  output logic [LLR_W-1:0]       wr_sys_odd,
  output logic                   wr_hd_odd
);

  // TRELLIS
  function automatic int next_state(int state, int u);
    int feedback;
    feedback = u ^ ((state >> 1) & 1) ^ (state & 1);
    return 4 * feedback + (state >> 1);
  endfunction

  function automatic int parity(int state, int u);
    int feedback;
    feedback = u ^ ((state >> 1) & 1) ^ (state & 1);
    return feedback ^ ((state >> 2) & 1) ^ (state & 1);
  endfunction

  function automatic int path_end(int path);
    return next_state(next_state(path >> 2, (path >> 1) & 1), path & 1);
  endfunction

  function automatic int path_gamma(int path);
    int state;
    int u1;
    int u2;
    state = path >> 2;
    u1 = (path >> 1) & 1;
    u2 = path & 1;
    return 8 * u1 + 4 * parity(state, u1) + 2 * u2 + parity(next_state(state, u1), u2);
  endfunction

  logic [METRIC_BITS-1:0] history [1:4];
  logic [METRIC_BITS-1:0] alpha_recent;
  logic [METRIC_BITS-1:0] alpha;
  logic signed [8:0]      beta_difference [8];
  logic signed [10:0]     path_sum [4][8];    // by input pair 2 u1 + u2, then start state
  logic signed [10:0]     pair_q [4][4];
  logic signed [10:0]     group_q [4];
  logic signed [10:0]     best [4];           // u1 = 0, u1 = 1, u2 = 0, u2 = 1
  logic signed [12:0]     extrinsic_even;
  logic signed [12:0]     extrinsic_odd;
  logic signed [12:0]     extrinsic_even_q;
  logic signed [12:0]     extrinsic_odd_q;
  logic                   hd_even_q;
  logic                   hd_odd_q;
  logic [2:0]             valid_q;
  logic [2:0]             last_q;
  logic signed [6:0]      a_even_q [1:2];
  logic signed [6:0]      a_odd_q [1:2];
  logic [LLR_W-1:0]       sys_even_q [1:3];
  logic [LLR_W-1:0]       sys_odd_q [1:3];

  // LARGER OF TWO
  function automatic logic signed [10:0] max2(logic signed [10:0] x, logic signed [10:0] y);
    return (x >= y) ? x : y;
  endfunction

  // SCALED AND LIMITED EXTRINSIC
  function automatic logic [EXT_W-1:0] limit(logic signed [12:0] value);
    logic signed [14:0] scaled;
    scaled = (15'(value) + (15'(value) <<< 1)) >>> 2;
    if (scaled > 15'sd31) begin
      return 6'sd31;
    end
    if (scaled < -15'sd31) begin
      return -6'sd31;
    end
    return scaled[EXT_W-1:0];
  endfunction

  // RECENT FORWARD METRICS
  // The last three steps of a window are still on their way into FM when the backward recursion
  // reaches them, so they come from these registers instead.
  always_ff @(posedge clk) begin
    history[1] <= alpha_written;
    for (int k = 2; k <= 4; k++) begin
      history[k] <= history[k - 1];
    end
  end

  always_comb begin
    case (recent)
      3'd1: alpha_recent = history[1];
      3'd2: alpha_recent = history[2];
      3'd3: alpha_recent = history[3];
      3'd4: alpha_recent = history[4];
      default: alpha_recent = alpha_written;
    endcase
  end

  assign alpha = from_memory ? alpha_memory : alpha_recent;

  // PATH SUMS
  // The backward register is modular; its differences to state 0 fit in nine bits.
  assign beta_difference[0] = '0;

  for (genvar s = 1; s < 8; s++) begin : g_beta
    assign beta_difference[s] = beta[MET_W * s +: MET_W] - beta[0 +: MET_W];
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    for (genvar s = 0; s < 8; s++) begin : g_state
      localparam int PATH = 4 * s + pair;
      logic signed [10:0] alpha_s;

      if (s == 0) begin : g_zero
        assign alpha_s = '0;
      end else begin : g_other
        assign alpha_s = 11'(signed'(alpha[MET_W * (s - 1) +: MET_W]));
      end

      assign path_sum[pair][s] = alpha_s + 11'(signed'(gamma[8 * path_gamma(PATH) +: 8]))
          + 11'(beta_difference[path_end(PATH)]);
    end
  end

  // MAXIMA OF EACH INPUT PAIR
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      for (int k = 0; k < 4; k++) begin
        pair_q[pair][k] <= max2(path_sum[pair][2 * k], path_sum[pair][2 * k + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      group_q[pair] <= max2(max2(pair_q[pair][0], pair_q[pair][1]), max2(pair_q[pair][2], pair_q[pair][3]));
    end
  end

  assign best[0] = max2(group_q[0], group_q[1]);
  assign best[1] = max2(group_q[2], group_q[3]);
  assign best[2] = max2(group_q[0], group_q[2]);
  assign best[3] = max2(group_q[1], group_q[3]);

  // A POSTERIORI VALUE AND EXTRINSIC
  assign extrinsic_even = 13'(best[0]) - 13'(best[1]) - 13'(a_even_q[2]);
  assign extrinsic_odd = 13'(best[2]) - 13'(best[3]) - 13'(a_odd_q[2]);

  always_ff @(posedge clk) begin
    extrinsic_even_q <= extrinsic_even;
    extrinsic_odd_q <= extrinsic_odd;
    hd_even_q <= best[0] < best[1];
    hd_odd_q <= best[2] < best[3];
  end

  // SIDE PIPELINE
  always_ff @(posedge clk) begin
    a_even_q[1] <= a_even;
    a_odd_q[1] <= a_odd;
    sys_even_q[1] <= sys_even;
    sys_odd_q[1] <= sys_odd;
    a_even_q[2] <= a_even_q[1];
    a_odd_q[2] <= a_odd_q[1];
    for (int k = 2; k <= 3; k++) begin
      sys_even_q[k] <= sys_even_q[k - 1];
      sys_odd_q[k] <= sys_odd_q[k - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      last_q <= '0;
    end else begin
      valid_q <= {valid_q[1:0], valid};
      last_q <= {last_q[1:0], valid && last};
    end
  end

  // WRITE STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_valid <= valid_q[2];
      wr_last <= last_q[2];
    end
  end

  always_ff @(posedge clk) begin
    wr_ext_even <= limit(extrinsic_even_q);
    wr_ext_odd <= limit(extrinsic_odd_q);
    wr_sys_even <= sys_even_q[3];
    wr_sys_odd <= sys_odd_q[3];
    wr_hd_even <= hd_even_q;
    wr_hd_odd <= hd_odd_q;
  end

endmodule
