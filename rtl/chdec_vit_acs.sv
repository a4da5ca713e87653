// Path metrics, adder operands and compare-select of the Viterbi unit.
module chdec_vit_acs (
  input  logic             clk,
  input  logic             init,            // start metrics enter in place of the results
  input  logic             init_first,      // the quarter with state 0
  input  logic             known_start,     // state 0 known, else all metrics 0
  input  logic [2:0]       read_select,     // one-hot: add phase 0, 1 or 2, 3
  output logic [32*11-1:0] add_a,
  input  logic [32*11-1:0] add_sum,
  input  logic [3:0]       decision_group,  // one-hot
  output logic [63:0]      decisions
);

  localparam logic [10:0] KNOWN_OTHERS = 11'h760;  // -160

  // Results move down one slot a cycle. With the groups taken in the order 0, 2, 1, 3, every
  // quarter is read by the next step while it sits in slots 0 to 4.
  logic [10:0] metric [5][16];
  logic [10:0] sum [32];
  logic [10:0] difference [16];
  logic [10:0] selected [16];
  logic [15:0] decision;

  // OPERANDS
  // Lanes 15:0 take the first quarter of the group's predecessors, lanes 31:16 the second.
  for (genvar i = 0; i < 16; i++) begin : g_operand
    assign add_a[11 * i +: 11] = ({11{read_select[0]}} & metric[2][i])
                               | ({11{read_select[1]}} & metric[3][i])
                               | ({11{read_select[2]}} & metric[4][i]);
    assign add_a[11 * (16 + i) +: 11] = ({11{read_select[0]}} & metric[0][i])
                                      | ({11{read_select[1]}} & metric[1][i])
                                      | ({11{read_select[2]}} & metric[2][i]);
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 32; lane++) begin
      sum[lane] <= add_sum[11 * lane +: 11];
    end
  end

  // COMPARE SELECT
  // Metrics are modular, so the sign of the difference decides; ties keep the first predecessor.
  for (genvar i = 0; i < 16; i++) begin : g_select
    assign difference[i] = sum[2 * i] - sum[2 * i + 1];
    assign decision[i] = difference[i][10];
    assign selected[i] = decision[i] ? sum[2 * i + 1] : sum[2 * i];
  end

  // METRIC SLOTS
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (init) begin
        metric[0][i] <= (known_start && !(init_first && i == 0)) ? KNOWN_OTHERS : 11'd0;
      end else begin
        metric[0][i] <= selected[i];
      end
      for (int q = 1; q < 5; q++) begin
        metric[q][i] <= metric[q - 1][i];
      end
    end
  end

  // SURVIVOR WORD
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      if (decision_group[g]) begin
        decisions[16 * g +: 16] <= decision;
      end
    end
  end

endmodule
