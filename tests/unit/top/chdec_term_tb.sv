// Unit bench of the termination metrics against a walk of the tail steps of the trellis.
`timescale 1ns / 1ps
module chdec_term_tb;
  import chdec_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   tail_valid = 1'b0;
  logic [59:0]            tail = '0;
  logic                   order = 1'b0;
  logic                   ready;
  logic [METRIC_BITS-1:0] beta;

  chdec_term dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  function automatic int llr_of(logic [59:0] beat, int slot);
    logic signed [4:0] value;
    value = beat[5*slot +: 5];
    return int'(value);
  endfunction

  // Branch metrics of the three tail steps from state s, with La = 0, as in the plan's trellis.
  function automatic int tail_metric(logic [59:0] beat, int encoder, int s);
    int state;
    int metric;
    int s1;
    int s2;
    int s3;
    int u;
    int a;
    int p;
    state = s;
    metric = 0;
    for (int j = 0; j < 3; j++) begin
      s1 = (state >> 2) & 1;
      s2 = (state >> 1) & 1;
      s3 = state & 1;
      u = s2 ^ s3;
      a = u ^ s2 ^ s3;
      p = a ^ s1 ^ s3;
      if (u == 0) begin
        metric += llr_of(beat, 6 * encoder + 2 * j);
      end
      if (p == 0) begin
        metric += llr_of(beat, 6 * encoder + 2 * j + 1);
      end
      state = 4 * a + 2 * s1 + s2;
    end
    if (state != 0) begin
      $display("BENCH FAIL tail steps do not end in state 0");
      $finish;
    end
    return metric;
  endfunction

  task automatic check_order(logic [59:0] beat, int encoder);
    int expected;
    logic signed [MET_W-1:0] got;
    @(negedge clk);
    order = encoder[0];
    repeat (2) @(negedge clk);
    for (int s = 1; s < 8; s++) begin
      expected = tail_metric(beat, encoder, s) - tail_metric(beat, encoder, 0);
      got = beta[(s-1)*MET_W +: MET_W];
      checks++;
      if (int'(got) != expected) begin
        errors++;
        if (errors < 20) begin
          $display("MISMATCH tail %h encoder %0d state %0d: %0d, expected %0d", beat, encoder + 1, s, got,
                   expected);
        end
      end
    end
  endtask

  task automatic run_tail(logic [59:0] beat);
    @(negedge clk);
    tail = beat;
    tail_valid = 1'b1;
    @(negedge clk);
    tail_valid = 1'b0;
    tail = {$urandom, $urandom};
    checks++;
    if (ready) begin
      errors++;
      $display("MISMATCH ready stayed high after a new tail");
    end
    fork
      begin
        wait (ready);
      end
      begin
        repeat (8) @(negedge clk);
        if (!ready) begin
          errors++;
          $display("MISMATCH ready missing 8 cycles after the tail");
        end
      end
    join_any
    disable fork;
    check_order(beat, 0);
    check_order(beat, 1);
    check_order(beat, 0);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    // EXTREMES
    run_tail({4'hF, {12{5'b10000}}});
    run_tail({4'h0, {12{5'b01111}}});
    run_tail({4'h5, {6{5'b01111, 5'b10000}}});
    run_tail(60'd0);
    // RANDOM
    for (int i = 0; i < 300; i++) begin
      run_tail({$urandom, $urandom});
    end
    $display("FIGURE term_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
