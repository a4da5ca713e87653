// Checks that an SRAM enable level changes only with every MEN low a cycle either side.
module tb_men_check #(
  parameter string NAME = "sram"
) (
  input  logic clk,
  input  logic checking,   // low while a reset may cut the sequence
  input  logic en,
  input  logic men,
  output int   errors
);

  logic en_last = 1'b0;
  logic men_last = 1'b0;
  logic after = 1'b0;

  initial errors = 0;

  always @(posedge clk) begin
    if (checking && (en !== en_last) && (men_last || men)) begin
      $display("ERROR %0t %s: enable changed with MEN high", $time, NAME);
      errors++;
    end
    if (checking && after && men) begin
      $display("ERROR %0t %s: MEN high in the cycle after the enable changed", $time, NAME);
      errors++;
    end
    after <= (en !== en_last);
    en_last <= en;
    men_last <= men;
  end

endmodule
