// Drives the test pin check with scan_en toggling at a given clk period.
`timescale 1ns/1ps

module test_pins_tb;

  real period_ns = 40.0;
  logic clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int failures;

  chdec_test_pin_check check (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .failures  (failures)
  );

  always #(period_ns / 2) clk = ~clk;

  // STIMULUS
  // test_mode rises once, then scan_en leaves and re-enters shift around single capture cycles.
  initial begin
    if (!$value$plusargs("period=%f", period_ns))
      period_ns = 40.0;
    repeat (2) @(posedge clk);
    #1 test_mode = 1'b1;
    repeat (2) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      #1 scan_en = 1'b1;
      repeat (3) @(posedge clk);
      #1 scan_en = 1'b0;
      @(posedge clk);
    end
    repeat (2) @(posedge clk);
    $display("test pin check: %0d failures at a %0.1f ns clk", failures, period_ns);
    $finish;
  end

endmodule
