// Unit bench of the sequencer with stand-ins for the loader, the cores and the output.
`timescale 1ns / 1ps
module chdec_seq_tb;
  import chdec_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        mbist_active = 1'b0;
  logic        mbist_clear = 1'b0;
  logic        decoder_idle;
  logic        blk_valid = 1'b0;
  logic        blk_ready;
  logic [63:0] blk_config = '0;
  logic [2:0]  blk_error = '0;
  logic        ld_grant;
  logic [1:0]  ld_core;
  logic        end_valid = 1'b0;
  logic [2:0]  end_error = '0;
  logic        unit_setup;
  logic [12:0] f1;
  logic [12:0] f2;
  logic        crc_b;
  logic        qpp_ready = 1'b0;
  logic        stop_ready = 1'b0;
  logic        term_ready = 1'b0;
  logic        hi_init;
  logic        hi_order;
  logic        hi_first;
  logic        stop_clear;
  logic        stop_pass = 1'b0;
  logic        conflict = 1'b0;
  logic        inhibit;
  logic [10:0] cfg_seg_len;
  logic [3:0]  cfg_vit_tail_biting;
  logic [31:0] cfg_vit_len;
  logic        seq_block;
  logic        seq_hi_start;
  logic        hi_done = 1'b0;
  logic [3:0]  vit_start;
  logic [3:0]  tb_allow;
  logic [3:0]  vit_done = '0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [63:0] desc_config;
  logic [2:0]  desc_error;
  logic        desc_stopped;
  logic [4:0]  desc_half_iterations;
  logic [1:0]  desc_core;
  logic        rd_done = 1'b0;
  logic        out_idle = 1'b1;

  chdec_seq dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    if (errors < 30) begin
      $display("MISMATCH cycle %0d: %s", cycle, text);
    end
  endtask

  // BLOCKS
  typedef struct {
    logic [1:0] mode;
    int         length;
    int         cap;
    logic       early;
    logic [2:0] config_error;
    logic [2:0] load_error;
    int         pass_from;      // stop_pass is high from this half-iteration on, 0 never
    int         conflict_hi;    // a conflict in this half-iteration, 0 never
    int         output_stall;   // cycles the output stalls in the middle of its reads
    logic [7:0] tag;
  } block_t;

  typedef struct {
    logic [63:0] config_beat;
    logic [2:0]  error;
    logic        stopped;
    int          half_iterations;
    int          core;
  } expect_t;

  block_t  blocks [$];
  expect_t expected [$];
  block_t  turbo_block;
  int      turbo_hi = 0;

  // Decisions written and not yet read, as the bench sees them.
  logic [3:0] unread = '0;
  logic [3:0] vit_decoding = '0;
  logic       turbo_decoding = 1'b0;
  int         bench_vit_next = 0;
  int         status_cycles [$];

  function automatic logic [63:0] config_of(block_t b);
    logic [63:0] beat;
    beat = '0;
    beat[1:0] = b.mode;
    beat[14:2] = 13'(b.length);
    beat[27:15] = 13'd263;
    beat[40:28] = 13'd480;
    beat[44:41] = 4'(b.cap);
    beat[45] = b.early;
    beat[46] = b.tag[0];
    beat[60:53] = b.tag;
    return beat;
  endfunction

  function automatic int expected_hi(block_t b);
    int h;
    if (b.conflict_hi != 0) begin
      return b.conflict_hi;
    end
    if (b.early) begin
      for (h = 3; h <= 2 * b.cap; h += 2) begin
        if (b.pass_from != 0 && h >= b.pass_from) begin
          return h;
        end
      end
    end
    return 2 * b.cap;
  endfunction

  // LOADER
  initial begin : loader
    block_t b;
    expect_t e;
    int beats;
    wait (rst_n);
    forever begin
      wait (blocks.size() != 0);
      b = blocks.pop_front();
      @(negedge clk);
      blk_config = config_of(b);
      blk_error = b.config_error;
      blk_valid = 1'b1;
      do begin
        @(posedge clk);
      end while (!blk_ready);
      #1;
      blk_valid = 1'b0;
      e.config_beat = config_of(b);
      e.core = 0;
      e.stopped = 1'b0;
      e.half_iterations = 0;
      if (b.config_error != 0) begin
        e.error = b.config_error;
        expected.push_back(e);
        continue;
      end
      if (b.mode != 2'd0) begin
        e.core = bench_vit_next;
        bench_vit_next = (bench_vit_next + 1) % 4;
      end
      e.error = b.load_error;
      if (b.load_error == 0 && b.mode == 2'd0) begin
        e.error = (b.conflict_hi != 0) ? 3'd7 : 3'd0;
        e.half_iterations = expected_hi(b);
        e.stopped = (b.conflict_hi == 0) && b.early && (e.half_iterations < 2 * b.cap);
      end
      expected.push_back(e);
      do begin
        @(posedge clk);
      end while (!ld_grant);
      checks++;
      if (b.mode == 2'd0) begin
        if (turbo_decoding || vit_decoding != 0) begin
          fail("turbo load granted while a core decodes");
        end
        if (!unit_setup) begin
          fail("unit setup missing with the turbo grant");
        end
        @(negedge clk);
        if (cfg_seg_len != 11'(b.length / 4)) begin
          fail("segment length");
        end
        turbo_block = b;
        turbo_hi = 0;
        beats = b.length / 4 + 1;
      end else begin
        if (turbo_decoding || vit_decoding[ld_core]) begin
          fail("Viterbi load granted to a decoding core");
        end
        if (int'(ld_core) != e.core) begin
          fail($sformatf("Viterbi block went to core %0d, expected %0d", ld_core, e.core));
        end
        beats = (b.length + 3) / 4;
      end
      repeat (beats) @(negedge clk);
      end_valid = 1'b1;
      end_error = b.load_error;
      if (b.load_error == 0) begin
        if (b.mode == 2'd0) begin
          turbo_decoding = 1'b1;
        end else begin
          vit_decoding[ld_core] = 1'b1;
        end
      end
      @(negedge clk);
      end_valid = 1'b0;
    end
  end

  // BLOCK SETUP OF THE UNITS
  always @(posedge clk) begin
    if (unit_setup) begin
      qpp_ready <= 1'b0;
      stop_ready <= 1'b0;
      fork
        begin
          repeat (34) @(posedge clk);
          qpp_ready <= 1'b1;
          repeat (100) @(posedge clk);
          stop_ready <= 1'b1;
        end
      join_none
    end
    if (end_valid) begin
      term_ready <= 1'b0;
      fork
        begin
          repeat (4) @(posedge clk);
          term_ready <= 1'b1;
        end
      join_none
    end
  end

  // TURBO CORES
  initial begin : turbo_cores
    int steps;
    wait (rst_n);
    forever begin
      @(posedge clk);
      if (seq_block) begin
        checks++;
        if (unread != 4'd0) begin
          fail("turbo block started before the output read the earlier decisions");
        end
        if (turbo_hi != 0) begin
          fail("seq_block inside a block");
        end
      end
      if (seq_hi_start) begin
        turbo_hi++;
        checks++;
        if (hi_order != (turbo_hi % 2 == 0) || hi_first != (turbo_hi == 1)) begin
          fail($sformatf("half-iteration %0d with order %0d first %0d", turbo_hi, hi_order, hi_first));
        end
        if (unread != 4'd0 && turbo_hi == 1) begin
          fail("first half-iteration before the output read the earlier decisions");
        end
        steps = turbo_block.length / 8;
        stop_pass <= (turbo_block.pass_from != 0) && (turbo_hi >= turbo_block.pass_from);
        fork
          begin
            repeat (steps / 2) @(posedge clk);
            if (turbo_block.conflict_hi == turbo_hi) begin
              conflict <= 1'b1;
              @(posedge clk);
              conflict <= 1'b0;
              @(posedge clk);
              checks++;
              if (!inhibit) begin
                fail("inhibit missing after a conflict");
              end
            end
          end
        join_none
        repeat (1 + steps + WINDOW + 17) @(posedge clk);
        hi_done <= 1'b1;
        @(posedge clk);
        hi_done <= 1'b0;
        if (turbo_block.conflict_hi == 0) begin
          unread = 4'b1111;
        end
        turbo_decoding = 1'b0;
      end
    end
  end

  // VITERBI CORES
  for (genvar c = 0; c < 4; c++) begin : vit_cores
    initial begin
      int len;
      wait (rst_n);
      forever begin
        @(posedge clk);
        if (vit_start[c]) begin
          checks++;
          if (!vit_decoding[c]) begin
            fail($sformatf("Viterbi start in core %0d with nothing loaded", c));
          end
          len = int'(cfg_vit_len[8*c +: 8]);
          repeat (4 * len) @(posedge clk);
          while (!tb_allow[c]) begin
            @(posedge clk);
          end
          checks++;
          if (unread[c]) begin
            fail($sformatf("traceback in core %0d before the output read its decisions", c));
          end
          repeat (len) @(posedge clk);
          vit_done[c] <= 1'b1;
          @(posedge clk);
          vit_done[c] <= 1'b0;
          unread[c] = 1'b1;
          vit_decoding[c] = 1'b0;
        end
      end
    end
  end

  // OUTPUT
  initial begin : output_unit
    expect_t e;
    int reads;
    int stall;
    logic [3:0] cores;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (desc_valid) begin
        checks++;
        if (expected.size() == 0) begin
          fail("descriptor with no block");
          continue;
        end
        e = expected.pop_front();
        if (desc_config != e.config_beat || desc_error != e.error || desc_stopped != e.stopped
            || int'(desc_half_iterations) != e.half_iterations || int'(desc_core) != e.core) begin
          fail($sformatf("descriptor tag %0d: error %0d stopped %0d hi %0d core %0d, expected %0d %0d %0d %0d",
                         desc_config[60:53], desc_error, desc_stopped, desc_half_iterations, desc_core,
                         e.error, e.stopped, e.half_iterations, e.core));
        end
        desc_ready = 1'b1;
        out_idle = 1'b0;
        @(negedge clk);
        desc_ready = 1'b0;
        if (e.error == 0) begin
          if (e.config_beat[1:0] == 2'd0) begin
            reads = int'(e.config_beat[14:2]) / 4;
            cores = 4'b1111;
          end else begin
            reads = (int'(e.config_beat[14:2]) + 3) / 4;
            cores = 4'(1 << e.core);
          end
          stall = int'(e.config_beat[60:53]) >= 200 ? 2000 : 0;
          repeat (reads / 2) @(negedge clk);
          repeat (stall) @(negedge clk);
          repeat (reads - reads / 2) @(negedge clk);
          rd_done = 1'b1;
          unread = unread & ~cores;
          @(negedge clk);
          rd_done = 1'b0;
          repeat (6) @(negedge clk);
        end
        status_cycles.push_back(cycle);
        @(negedge clk);
        out_idle = 1'b1;
      end
    end
  end

  task automatic add(input logic [1:0] mode, input int length, input int cap, input logic early,
                     input int pass_from, input int conflict_hi, input logic [7:0] tag);
    block_t b;
    b.mode = mode;
    b.length = length;
    b.cap = cap;
    b.early = early;
    b.config_error = 3'd0;
    b.load_error = 3'd0;
    b.pass_from = pass_from;
    b.conflict_hi = conflict_hi;
    b.output_stall = 0;
    b.tag = tag;
    blocks.push_back(b);
  endtask

  task automatic drain();
    int timeout;
    timeout = 0;
    while ((blocks.size() != 0 || expected.size() != 0 || !decoder_idle) && timeout < 400000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 400000) begin
      fail("traffic did not drain");
    end
  endtask

  initial begin
    block_t b;
    int first_status;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // MIXED TRAFFIC
    add(2'd0, 40, 1, 1'b0, 0, 0, 8'd1);
    add(2'd0, 1024, 3, 1'b1, 3, 0, 8'd2);           // stops after half-iteration 3
    add(2'd0, 512, 4, 1'b1, 1, 0, 8'd3);            // passes from 1, armed from 3
    add(2'd0, 512, 2, 1'b0, 1, 0, 8'd4);            // early stopping off
    add(2'd1, 40, 0, 1'b0, 0, 0, 8'd5);
    add(2'd2, 128, 0, 1'b0, 0, 0, 8'd6);
    add(2'd1, 16, 0, 1'b0, 0, 0, 8'd7);
    add(2'd2, 100, 0, 1'b0, 0, 0, 8'd8);
    add(2'd1, 60, 0, 1'b0, 0, 0, 8'd9);
    add(2'd0, 6144, 2, 1'b0, 0, 2, 8'd10);          // conflict in half-iteration 2
    add(2'd0, 1056, 2, 1'b1, 5, 0, 8'd11);          // passes at 5 only
    b = blocks[$];
    b.config_error = 3'd2;
    b.tag = 8'd12;
    blocks.push_back(b);
    add(2'd0, 320, 1, 1'b0, 0, 0, 8'd13);
    blocks[$].load_error = 3'd6;
    add(2'd2, 64, 0, 1'b0, 0, 0, 8'd14);
    blocks[$].load_error = 3'd5;
    add(2'd0, 6144, 1, 1'b0, 0, 0, 8'd200);         // output stalls 2000 cycles
    add(2'd0, 40, 1, 1'b0, 0, 0, 8'd15);            // waits for the stalled output
    add(2'd0, 2048, 1, 1'b0, 0, 0, 8'd201);
    for (int i = 0; i < 5; i++) begin
      add(2'($urandom_range(1, 2)), $urandom_range(16, 128), 0, 1'b0, 0, 0, 8'(20 + i));
    end
    drain();

    // TURBO LOAD BEHIND A LONG VITERBI BLOCK
    add(2'd1, 128, 0, 1'b0, 0, 0, 8'd30);
    add(2'd0, 40, 1, 1'b0, 0, 0, 8'd31);
    drain();

    // MBIST FREEZE AND CLEAR
    checks++;
    if (!decoder_idle || tb_allow != 4'b1111) begin
      fail("not idle after the traffic");
    end
    @(negedge clk);
    mbist_active = 1'b1;
    add(2'd1, 20, 0, 1'b0, 0, 0, 8'd40);
    repeat (50) @(negedge clk);
    checks++;
    if (expected.size() != 0 || blk_ready) begin
      fail("block taken during MBIST");
    end
    mbist_clear = 1'b1;
    bench_vit_next = 0;
    @(negedge clk);
    mbist_active = 1'b0;
    mbist_clear = 1'b0;
    drain();

    // BACK-TO-BACK 6144-BIT BLOCKS AT THREE ITERATIONS
    status_cycles.delete();
    for (int i = 0; i < 5; i++) begin
      add(2'd0, 6144, 3, 1'b0, 0, 0, 8'(50 + i));
    end
    drain();
    first_status = status_cycles[1];
    $display("FIGURE block_cycles %0d", (status_cycles[4] - first_status) / 3);
    checks++;
    if ((status_cycles[4] - first_status) / 3 > 6500) begin
      fail("block interval above 6,500 cycles with the plan's half-iteration");
    end

    $display("FIGURE seq_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
