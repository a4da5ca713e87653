// Branch metrics of one Viterbi step, spread over the 32 adder lanes per state group.
module chdec_vit_bm (
  input  logic             clk,
  input  logic             load,         // llr_word holds the step's word
  input  logic             zero,         // search step: all branch metrics 0
  input  logic             rate_third,   // output 2 in use
  input  logic [1:0]       slot,         // step within the word
  input  logic [63:0]      llr_word,
  input  logic [1:0]       group,        // next states 16 group to 16 group + 15
  output logic [32*11-1:0] add_b
);

  localparam logic [6:0] G0 = 7'o133;
  localparam logic [6:0] G1 = 7'o171;
  localparam logic [6:0] G2 = 7'o165;

  // Code bits of register r = 64 u + s, output i in bit i.
  function automatic logic [2:0] code_word(input logic [6:0] register);
    code_word[0] = ^(register & G0);
    code_word[1] = ^(register & G1);
    code_word[2] = ^(register & G2);
  endfunction

  logic signed [4:0] llr [3];
  logic signed [5:0] pair [4];
  logic signed [6:0] metric [8];
  logic signed [6:0] step_metric [8];
  logic signed [6:0] group_metric [8];

  // STEP LLRS
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      llr[i] = llr_word[15 * slot + 5 * i +: 5];
    end
    if (!rate_third) begin
      llr[2] = '0;
    end
    if (zero) begin
      llr[0] = '0;
      llr[1] = '0;
      llr[2] = '0;
    end
  end

  // METRIC OF EACH CODE WORD
  // Code word c collects the LLR of every output i with bit i of c at 0.
  always_comb begin
    pair[0] = 6'(llr[0]) + 6'(llr[1]);
    pair[1] = 6'(llr[1]);
    pair[2] = 6'(llr[0]);
    pair[3] = '0;
    for (int c = 0; c < 4; c++) begin
      metric[c] = 7'(pair[c]) + 7'(llr[2]);
      metric[4 + c] = 7'(pair[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step_metric <= metric;
    end
  end

  // GROUP PERMUTATION
  // Lane l of group g holds register 32 g + l, whose code word is that of l xor that of 32 g.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      group_metric[c] <= step_metric[3'(c) ^ code_word(7'({group, 5'd0}))];
    end
  end

  // LANES
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    localparam logic [2:0] CODE = code_word(7'(lane));
    assign add_b[11 * lane +: 11] = 11'(group_metric[CODE]);
  end

endmodule
