// Trellis step counter across the passes of one Viterbi block.
module chdec_vit_step (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       advance,       // last cycle of a step
  input  logic       tail_biting,
  input  logic [6:0] last_step,     // L - 1
  output logic [6:0] step,
  output logic       second_pass,
  output logic       search,        // maximum search steps after pass 2
  output logic [2:0] search_step,
  output logic       final_step
);

  // A terminated block ends with its pass, a tail-biting block after six search steps.
  assign final_step = tail_biting ? (search && search_step == 3'd5) : (step == last_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      second_pass <= 1'b0;
      search <= 1'b0;
      search_step <= '0;
    end else if (clear) begin
      step <= '0;
      second_pass <= 1'b0;
      search <= 1'b0;
      search_step <= '0;
    end else if (advance) begin
      if (search) begin
        search_step <= search_step + 3'd1;
      end else if (step == last_step) begin
        step <= '0;
        second_pass <= 1'b1;
        search <= second_pass;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

endmodule
