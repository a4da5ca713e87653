// Branch metrics of the sixteen radix-4 transitions of one step.
module chdec_bmu (
  input  logic signed [6:0] a_even,   // Ls + La of local step 2t
  input  logic signed [4:0] b_even,   // Lp of local step 2t
  input  logic signed [6:0] a_odd,
  input  logic signed [4:0] b_odd,
  output logic [16*8-1:0]   gamma     // signed sums, index 8 u1 + 4 p1 + 2 u2 + p2
);

  logic signed [7:0] first [4];
  logic signed [7:0] second [4];

  // RADIX-2 METRICS
  // Index 2 u + p: input 0 adds A, parity 0 adds B.
  assign first[0] = 8'(a_even) + 8'(b_even);
  assign first[1] = 8'(a_even);
  assign first[2] = 8'(b_even);
  assign first[3] = 8'sd0;

  assign second[0] = 8'(a_odd) + 8'(b_odd);
  assign second[1] = 8'(a_odd);
  assign second[2] = 8'(b_odd);
  assign second[3] = 8'sd0;

  // PAIR SUMS
  for (genvar i = 0; i < 4; i++) begin : g_first
    for (genvar j = 0; j < 4; j++) begin : g_second
      assign gamma[(4 * i + j) * 8 +: 8] = first[i] + second[j];
    end
  end

endmodule
