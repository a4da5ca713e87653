// Backward recursion: branch metrics from the window buffer and the radix-4 add-compare-select loop.
module chdec_bwd
  import chdec_pkg::*;
(
  input  logic                   clk,

  // READ STAGE
  input  logic [33:0]            step,          // window buffer output, {odd, even}, each {A, Ls, Lp}
  input  logic                   load,          // first step of a window: take the start metric
  input  logic [METRIC_BITS-1:0] start,

  // RECURSION STAGE
  input  logic                   advance,
  input  logic                   capture,       // last step of a window: keep the metric at its start
  output logic [16*8-1:0]        gamma,
  output logic [8*MET_W-1:0]     beta,          // low bits of beta(2t + 2) while step t is in this stage
  output logic signed [6:0]      a_even,
  output logic signed [6:0]      a_odd,
  output logic [LLR_W-1:0]       sys_even,
  output logic [LLR_W-1:0]       sys_odd,
  output logic [METRIC_BITS-1:0] end_metric     // differences of the kept metric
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

  logic [16*8-1:0] gamma_step;
  logic [10:0]     metric [8];
  logic [10:0]     next_metric [8];
  logic [4*11-1:0] candidates [8];
  logic [8:0]      end_q [8];

  // BRANCH METRICS
  chdec_bmu u_bmu (
    .a_even (step[16:10]),
    .b_even (step[4:0]),
    .a_odd  (step[33:27]),
    .b_odd  (step[21:17]),
    .gamma  (gamma_step)
  );

  always_ff @(posedge clk) begin
    gamma <= gamma_step;
    a_even <= step[16:10];
    sys_even <= step[9:5];
    a_odd <= step[33:27];
    sys_odd <= step[26:22];
  end

  // ADD, COMPARE, SELECT
  // State s takes the best of its four paths, path 2 u1 + u2.
  for (genvar s = 0; s < 8; s++) begin : g_state
    for (genvar n = 0; n < 4; n++) begin : g_path
      localparam int PATH = 4 * s + n;

      assign candidates[s][11 * n +: 11] =
          metric[path_end(PATH)] + 11'(signed'(gamma[8 * path_gamma(PATH) +: 8]));
    end

    chdec_max4 u_max4 (
      .candidates (candidates[s]),
      .maximum    (next_metric[s])
    );
  end

  // BACKWARD REGISTER
  // A window's first step loads while the previous window's last step is still selecting.
  always_ff @(posedge clk) begin
    if (load) begin
      metric[0] <= '0;
      for (int s = 1; s < 8; s++) begin
        metric[s] <= 11'(signed'(start[MET_W * (s - 1) +: MET_W]));
      end
    end else if (advance) begin
      metric <= next_metric;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_beta
    assign beta[MET_W * s +: MET_W] = metric[s][MET_W-1:0];
  end

  // WINDOW START METRIC
  // Nine low bits suffice because the difference itself fits in nine bits.
  always_ff @(posedge clk) begin
    if (capture) begin
      for (int s = 0; s < 8; s++) begin
        end_q[s] <= next_metric[s][MET_W-1:0];
      end
    end
  end

  for (genvar s = 1; s < 8; s++) begin : g_end
    assign end_metric[MET_W * (s - 1) +: MET_W] = end_q[s] - end_q[0];
  end

endmodule
