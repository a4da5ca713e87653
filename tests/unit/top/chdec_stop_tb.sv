// Unit bench of the early-stopping CRC against a bit-serial CRC-24 over the whole block.
`timescale 1ns / 1ps
module chdec_stop_tb;

  // GENERATORS OF 3GPP TS 36.212, SECTION 5.1.1, WITHOUT THE X^24 TERM
  localparam logic [23:0] POLY_A = 24'h864CFB;
  localparam logic [23:0] POLY_B = 24'h800063;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        setup = 1'b0;
  logic [10:0] seg_len = '0;
  logic        crc_b = 1'b0;
  logic        ready;
  logic        clear = 1'b0;
  logic        bits_valid = 1'b0;
  logic [3:0]  hd_even = '0;
  logic [3:0]  hd_odd = '0;
  logic        pass;

  chdec_stop dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int passes = 0;
  bit block [6144];

  function automatic logic [23:0] remainder(int k, logic b);
    logic [23:0] register;
    logic        feedback;
    register = '0;
    for (int i = 0; i < k; i++) begin
      feedback = register[23] ^ block[i];
      register = {register[22:0], 1'b0};
      if (feedback) begin
        register = register ^ (b ? POLY_B : POLY_A);
      end
    end
    return register;
  endfunction

  // Feeds the block as a natural half-iteration reads it: core c, local positions 2t and 2t + 1.
  task automatic check_block(int k, logic b, int gaps);
    int s;
    logic expected;
    s = k / 4;
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    for (int t = 0; t < s / 2; t++) begin
      while (gaps != 0 && $urandom_range(0, 3) == 0) begin
        bits_valid = 1'b0;
        hd_even = 4'($urandom);
        @(negedge clk);
      end
      bits_valid = 1'b1;
      for (int c = 0; c < 4; c++) begin
        hd_even[c] = block[c * s + 2 * t];
        hd_odd[c] = block[c * s + 2 * t + 1];
      end
      @(negedge clk);
    end
    bits_valid = 1'b0;
    repeat (2) @(negedge clk);
    expected = remainder(k, b) == 24'd0;
    checks++;
    if (expected) begin
      passes++;
    end
    if (pass != expected) begin
      errors++;
      if (errors < 20) begin
        $display("MISMATCH K=%0d crc_b=%0d: pass %0d, expected %0d", k, b, pass, expected);
      end
    end
  endtask

  task automatic block_setup(int k, logic b);
    @(negedge clk);
    seg_len = 11'(k / 4);
    crc_b = b;
    setup = 1'b1;
    @(negedge clk);
    setup = 1'b0;
    crc_b = ~b;
    wait (ready);
  endtask

  // Random bits with their CRC-24 parity attached, so the remainder is zero.
  task automatic make_codeword(int k, logic b);
    logic [23:0] parity;
    for (int i = 0; i < k - 24; i++) begin
      block[i] = 1'($urandom);
    end
    parity = remainder(k - 24, b);
    for (int i = 0; i < 24; i++) begin
      block[k - 24 + i] = parity[23 - i];
    end
  endtask

  initial begin
    int sizes [8] = '{40, 56, 104, 512, 1024, 1056, 4096, 6144};
    int flip;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    foreach (sizes[i]) begin
      for (int b = 0; b < 2; b++) begin
        block_setup(sizes[i], 1'(b));
        for (int trial = 0; trial < 4; trial++) begin
          make_codeword(sizes[i], 1'(b));
          check_block(sizes[i], 1'(b), trial);
          // one flipped bit in each segment in turn
          flip = (trial * sizes[i]) / 4 + $urandom_range(0, sizes[i] / 4 - 1);
          block[flip] = ~block[flip];
          check_block(sizes[i], 1'(b), 0);
          make_codeword(sizes[i], 1'(~b));
          check_block(sizes[i], 1'(b), 0);
          for (int j = 0; j < sizes[i]; j++) begin
            block[j] = 1'($urandom);
          end
          check_block(sizes[i], 1'(b), 1);
        end
      end
    end
    $display("FIGURE stop_checks %0d", checks);
    $display("FIGURE stop_passes %0d", passes);
    if (errors == 0 && passes == 64) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches, %0d passing blocks", errors, passes);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
