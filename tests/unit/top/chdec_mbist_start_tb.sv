// Unit bench of an MBIST start against stream traffic, on the loader, the sequencer and the MBIST controller.
`timescale 1ns / 1ps
module chdec_mbist_start_tb;
  import chdec_pkg::*;

  localparam int LENGTH = 64;                 // Viterbi steps, so 16 LLR beats
  localparam int BEATS = LENGTH / 4;
  localparam int LEAD = 60;                   // cycles from a trial's start to its configuration beat
  localparam int TRIAL_LIMIT = 40000;

  // CONTROLLER STATUS BITS
  // The TAP inserts aborted at bit 3, so busy is bit 3 here and bit 4 in MBIST_STATUS.
  localparam logic [23:0] DONE = 24'd2;
  localparam logic [23:0] BUSY = 24'd8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  // STREAM
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;

  // LOADER TO SEQUENCER
  logic        blk_valid;
  logic        blk_ready;
  logic [63:0] blk_config;
  logic [2:0]  blk_error;
  logic        ld_grant;
  logic [1:0]  ld_core;
  logic [3:0]  ld_we;
  logic [8:0]  ld_addr;
  logic [63:0] ld_wdata;
  logic        end_valid;
  logic [2:0]  end_error;
  logic [59:0] end_tail;

  // SEQUENCER TO THE REST
  logic        unit_setup;
  logic [12:0] f1;
  logic [12:0] f2;
  logic        crc_b;
  logic        qpp_ready = 1'b1;
  logic        stop_ready = 1'b1;
  logic        term_ready = 1'b1;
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

  // MBIST
  logic        start = 1'b0;
  logic        clear = 1'b0;
  logic [23:0] status;
  logic        decoder_idle;
  logic        mbist_active;
  logic        mbist_clear;
  logic        bist_en;
  logic        bist_men;
  logic        bist_we;
  logic [9:0]  bist_addr;
  logic        bist_data;
  logic        bist_port_b;
  logic        bist_cmp;
  logic        bist_clear;
  logic [19:0] bist_fail = '0;

  chdec_loader u_loader (.hold(mbist_active), .*);
  chdec_seq u_seq (.*);
  chdec_mbist u_mbist (.*);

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

  function automatic logic [63:0] config_of(input logic [7:0] tag);
    logic [63:0] beat;
    beat = '0;
    beat[1:0] = 2'd2;
    beat[14:2] = 13'(LENGTH);
    beat[60:53] = tag;
    return beat;
  endfunction

  // STREAM SOURCE
  // tready changes only at rising edges, so its value at the falling edge decides the next one.
  int config_taken = 0;
  int config_cycle = 0;

  task automatic send_beat(input logic [63:0] data, input logic user, input logic last, output logic taken);
    int waited = 0;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      taken = s_axis_tready;
      if (taken && user) begin
        config_taken++;
        config_cycle = cycle;
      end
      @(negedge clk);
      waited++;
    end while (!taken && waited < TRIAL_LIMIT);
    if (!taken) begin
      fail($sformatf("beat %h not taken in %0d cycles", data, waited));
    end
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic send_block(input logic [7:0] tag);
    logic taken;
    send_beat(config_of(tag), 1'b1, 1'b0, taken);
    for (int i = 0; i < BEATS && taken; i++) begin
      send_beat({32'(tag), 32'(i)}, 1'b0, i == BEATS - 1, taken);
    end
  endtask

  // VITERBI CORES
  for (genvar c = 0; c < CORES; c++) begin : g_core
    initial begin
      int steps;
      wait (rst_n);
      forever begin
        @(posedge clk iff vit_start[c]);
        steps = int'(cfg_vit_len[8*c +: 8]);
        repeat (4 * steps) @(posedge clk);
        while (!tb_allow[c]) begin
          @(posedge clk);
        end
        vit_done[c] <= 1'b1;
        @(posedge clk);
        vit_done[c] <= 1'b0;
      end
    end
  end

  // OUTPUT
  logic [66:0] descriptors [$];     // configuration beat and error

  initial begin : output_unit
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (desc_valid) begin
        descriptors.push_back({desc_config, desc_error});
        desc_ready = 1'b1;
        out_idle = 1'b0;
        @(negedge clk);
        desc_ready = 1'b0;
        if (desc_error == 3'd0) begin
          repeat ((LENGTH + 3) / 4) @(negedge clk);
          rd_done = 1'b1;
          @(negedge clk);
          rd_done = 1'b0;
          repeat (6) @(negedge clk);
        end
        out_idle = 1'b1;
      end
    end
  end

  // HELD BLOCKS DURING A RUN
  // A block is held from its configuration beat's acceptance until its descriptor reaches the output.
  int start_taken_cycle = -1;
  int runs = 0;
  logic bist_en_last = 1'b0;
  logic held_seen = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (bist_en && !bist_en_last) begin
        runs++;
        held_seen = 1'b0;
      end
      if (bist_en) begin
        checks++;
        if (config_taken != descriptors.size() && !held_seen) begin
          fail($sformatf("MBIST running with %0d blocks held", config_taken - descriptors.size()));
          held_seen = 1'b1;
        end
        if (s_axis_tready) begin
          fail("s_axis_tready high during MBIST");
        end
      end
      bist_en_last = bist_en;
      if (start && u_mbist.phase == u_mbist.IDLE && u_mbist.decoder_idle_q) begin
        start_taken_cycle = cycle;
      end
    end
  end

  // TRIAL
  // One block, with the MBIST start raised offset cycles after its configuration beat is offered. A
  // trial that fails ends with rst_n, so that the sweep goes on from a clean state.
  int ran_count = 0;
  int busy_count = 0;
  int same_cycle_count = 0;
  int failed_trials = 0;

  task automatic trial(input int offset, input logic [7:0] tag);
    int taken_before = config_taken;
    int runs_before = runs;
    int errors_before = errors;
    int waited = 0;
    logic [66:0] expected;

    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (4) @(negedge clk);
    if (status != '0) begin
      fail($sformatf("offset %0d: status %h after clear", offset, status));
    end
    start_taken_cycle = -1;

    fork
      begin
        repeat (LEAD) @(negedge clk);
        send_block(tag);
      end
      begin
        repeat (LEAD + offset) @(negedge clk);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
      end
    join

    while ((descriptors.size() != config_taken || u_mbist.phase != u_mbist.IDLE || !out_idle)
           && waited < TRIAL_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);

    checks++;
    if (config_taken != taken_before + 1) begin
      fail($sformatf("offset %0d: %0d configuration beats taken", offset, config_taken - taken_before));
    end
    expected = {config_of(tag), 3'd0};
    checks++;
    if (descriptors.size() != config_taken) begin
      fail($sformatf("offset %0d: block %0d lost, no descriptor %0d cycles after its beats", offset, tag, waited));
      while (descriptors.size() < config_taken) begin
        descriptors.push_back('0);
      end
    end else if (descriptors[$] != expected) begin
      fail($sformatf("offset %0d: block %0d gave descriptor %h, error %0d", offset, tag, descriptors[$][66:3],
                     descriptors[$][2:0]));
    end

    checks++;
    if (runs == runs_before + 1) begin
      ran_count++;
      if (status != DONE) begin
        fail($sformatf("offset %0d: status %h after a run", offset, status));
      end
    end else if (runs == runs_before) begin
      busy_count++;
      if (status != BUSY) begin
        fail($sformatf("offset %0d: status %h without a run", offset, status));
      end
    end else begin
      fail($sformatf("offset %0d: %0d runs", offset, runs - runs_before));
    end

    if (start_taken_cycle >= 0 && start_taken_cycle == config_cycle) begin
      same_cycle_count++;
      $display("- offset %0d: start taken in the cycle that accepts the configuration beat, %0s", offset,
               (runs == runs_before) ? "busy" : "ran");
    end

    if (errors != errors_before) begin
      failed_trials++;
      $display("- offset %0d failed, reset", offset);
      rst_n = 1'b0;
      repeat (8) @(negedge clk);
      rst_n = 1'b1;
      repeat (8) @(negedge clk);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Starts from well before the configuration beat to after its block has left, which also covers a
    // block held partly loaded, decoding and in the output.
    for (int offset = -8; offset <= 3 * BEATS + 4 * LENGTH + 40; offset++) begin
      trial(offset, 8'(offset + 8));
    end

    $display("FIGURE trials_ran %0d", ran_count);
    $display("FIGURE trials_busy %0d", busy_count);
    $display("FIGURE trials_same_cycle %0d", same_cycle_count);
    $display("FIGURE trials_failed %0d", failed_trials);
    checks++;
    if (same_cycle_count == 0) begin
      fail("no trial took the start in the cycle that accepts the configuration beat");
    end
    checks++;
    if (ran_count == 0 || busy_count == 0) begin
      fail("the sweep missed an outcome");
    end
    $display("- %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("MISMATCH time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
