// Largest of four path metrics in 11-bit modular arithmetic.
module chdec_max4 (
  input  logic [4*11-1:0] candidates,
  output logic [10:0]     maximum
);

  logic [10:0] value [4];
  logic [10:0] difference [4][4];
  logic        not_less [4][4];
  logic [3:0]  pick;

  for (genvar i = 0; i < 4; i++) begin : g_value
    assign value[i] = candidates[11 * i +: 11];
  end

  // ALL PAIRS AT ONCE
  // The spread of the candidates stays far below 1024, so the sign of the modular difference
  // orders them. Six parallel comparisons keep one compare level in the recursion loop.
  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = i + 1; j < 4; j++) begin : g_column
      assign difference[i][j] = value[i] - value[j];
      assign not_less[i][j] = !difference[i][j][10];
    end
  end

  // FIRST LARGEST WINS
  assign pick[0] = not_less[0][1] && not_less[0][2] && not_less[0][3];
  assign pick[1] = !not_less[0][1] && not_less[1][2] && not_less[1][3];
  assign pick[2] = !not_less[0][2] && !not_less[1][2] && not_less[2][3];
  assign pick[3] = !not_less[0][3] && !not_less[1][3] && !not_less[2][3];

  always_comb begin
    maximum = '0;
    for (int i = 0; i < 4; i++) begin
      maximum = maximum | ({11{pick[i]}} & value[i]);
    end
  end

endmodule
