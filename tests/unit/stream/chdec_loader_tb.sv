// Unit testbench of the loader: configuration checks, framing, realignment and throughput.
`timescale 1ns / 1ps
module chdec_loader_tb;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hold = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        blk_valid;
  logic        blk_ready = 1'b0;
  logic [63:0] blk_config;
  logic [2:0]  blk_error;
  logic        ld_grant = 1'b0;
  logic [1:0]  ld_core = 2'd0;
  logic [3:0]  ld_we;
  logic [8:0]  ld_addr;
  logic [63:0] ld_wdata;
  logic        end_valid;
  logic [2:0]  end_error;
  logic [59:0] end_tail;

  chdec_loader dut (.*);

  always #5 clk = ~clk;

  // STREAM AND EXPECTED BLOCKS
  typedef struct {
    logic [63:0] data;
    logic        user;
    logic        last;
  } beat_t;

  typedef struct {
    logic [63:0] cfg;
    int          blk_err;
    int          end_code;
    logic [59:0] tail;
    int          first;
  } block_t;

  beat_t       stream [$];
  block_t      blocks [$];
  logic [63:0] llr_store [$];

  // MEMORY MODEL
  localparam logic [63:0] MARK = 64'hA5A5_5A5A_C3C3_3C3C;
  logic [63:0] memory [4][512];
  int          write_count;

  // RUN CONTROL
  int          errors = 0;
  int          valid_percent = 70;
  int          ready_percent = 70;
  int          grant_max = 12;
  int          hold_permille = 5;
  int          stream_pos = 0;
  int          blk_index = 0;
  int          open_block = -1;
  int          open_core = 0;
  bit          await_grant = 1'b0;
  bit          accepted = 1'b0;
  int          grant_wait = 0;
  bit          hold_seen = 1'b0;
  int          hold_left = 0;
  int          ends_seen = 0;
  longint      cycle = 0;
  longint      config_cycle [$];
  longint      full_block_cycles = 0;

  function automatic void fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // CONFIGURATION WORDS
  function automatic logic [63:0] config_word(int mode, int length, int f1, int f2, int iterations, int filler, int tag);
    logic [63:0] word;
    word = '0;
    word[1:0] = 2'(mode);
    word[14:2] = 13'(length);
    word[27:15] = 13'(f1);
    word[40:28] = 13'(f2);
    word[44:41] = 4'(iterations);
    word[45] = 1'($urandom_range(0, 1));
    word[46] = 1'($urandom_range(0, 1));
    word[52:47] = 6'(filler);
    word[60:53] = 8'(tag);
    word[63:61] = 3'($urandom_range(0, 7));
    return word;
  endfunction

  function automatic int random_lte_size();
    int band;
    band = $urandom_range(0, 3);
    case (band)
      0: return 8 * $urandom_range(5, 64);
      1: return 16 * $urandom_range(33, 64);
      2: return 32 * $urandom_range(33, 64);
      default: return 64 * $urandom_range(33, 96);
    endcase
  endfunction

  function automatic logic [63:0] random_beat();
    return {$urandom(), $urandom()};
  endfunction

  // STREAM BUILDERS
  function automatic void push_beat(logic [63:0] data, logic user, logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    stream.push_back(beat);
  endfunction

  // A good or bad block: configuration, then llr_beats beats, with tlast on beat last_at (-1 none).
  function automatic void push_block(logic [63:0] cfg, logic cfg_last, int blk_err, int end_code, int llr_beats, int last_at, bit with_tail);
    block_t block;
    block.cfg = cfg;
    block.blk_err = blk_err;
    block.end_code = end_code;
    block.first = llr_store.size();
    block.tail = '0;
    push_beat(cfg, 1'b1, cfg_last);
    for (int n = 0; n < llr_beats; n++) begin
      logic [63:0] data;
      data = random_beat();
      llr_store.push_back(data);
      push_beat(data, 1'b0, n == last_at);
      if (with_tail && n == llr_beats - 1) begin
        block.tail = data[59:0];
      end
    end
    blocks.push_back(block);
  endfunction

  function automatic void good_turbo(int length, int filler);
    int f1;
    int f2;
    f1 = 2 * $urandom_range(0, length / 2 - 1) + 1;
    f2 = 2 * $urandom_range(0, length / 2 - 1);
    push_block(config_word(0, length, f1, f2, $urandom_range(1, 8), filler, $urandom_range(0, 255)), 1'b0, 0, 0,
               length / 4 + 1, length / 4, 1'b1);
  endfunction

  function automatic void good_viterbi(int mode, int length);
    int beats;
    beats = (length + 3) / 4;
    push_block(config_word(mode, length, $urandom_range(0, 8191), $urandom_range(0, 8191), $urandom_range(0, 15),
                           $urandom_range(0, 63), $urandom_range(0, 255)), 1'b0, 0, 0, beats, beats - 1, 1'b0);
  endfunction

  function automatic void stray_beats(int count);
    for (int n = 0; n < count; n++) begin
      push_beat(random_beat(), 1'b0, 1'($urandom_range(0, 2) == 0));
    end
  endfunction

  function automatic void rejected(logic [63:0] cfg, int code, int trailing);
    push_block(cfg, 1'b0, code, -1, 0, -1, 1'b0);
    stray_beats(trailing);
  endfunction

  // REFERENCE IMAGE
  function automatic logic [63:0] turbo_word(int b, int c, int w);
    int          length;
    int          seg;
    int          filler;
    logic [63:0] word;
    logic [14:0] slot;
    length = int'(blocks[b].cfg[14:2]);
    filler = int'(blocks[b].cfg[52:47]);
    seg = length / 4;
    word = '0;
    for (int j = 0; j < 4; j++) begin
      int p;
      int g;
      p = 4 * w + j;
      if (p < seg) begin
        g = c * seg + p;
        slot = llr_store[blocks[b].first + g / 4][15 * (g % 4) +: 15];
        if (g < filler) begin
          slot[9:0] = 10'b01111_01111;
        end
        word[15 * j +: 15] = slot;
      end
    end
    return word;
  endfunction

  function automatic void check_image(int b, int core_used);
    int          length;
    int          words;
    logic [63:0] expect_word;
    length = int'(blocks[b].cfg[14:2]);
    if (blocks[b].cfg[1:0] == 2'd0) begin
      words = (length / 4 + 3) / 4;
      for (int c = 0; c < 4; c++) begin
        for (int w = 0; w < 512; w++) begin
          expect_word = (w < words) ? turbo_word(b, c, w) : MARK;
          if (memory[c][w] !== expect_word) begin
            fail($sformatf("block %0d K %0d core %0d word %0d: %h, expected %h", b, length, c, w, memory[c][w], expect_word));
          end
        end
      end
      if (write_count != 4 * words) begin
        fail($sformatf("block %0d: %0d writes, expected %0d", b, write_count, 4 * words));
      end
    end else begin
      words = (length + 3) / 4;
      for (int c = 0; c < 4; c++) begin
        for (int w = 0; w < 512; w++) begin
          expect_word = (c == core_used && w < words) ? llr_store[blocks[b].first + w] : MARK;
          if (memory[c][w] !== expect_word) begin
            fail($sformatf("Viterbi block %0d core %0d word %0d: %h, expected %h", b, c, w, memory[c][w], expect_word));
          end
        end
      end
      if (write_count != words) begin
        fail($sformatf("Viterbi block %0d: %0d writes, expected %0d", b, write_count, words));
      end
    end
  endfunction

  // DRIVERS
  always @(negedge clk) begin
    if (rst_n) begin
      if (accepted) begin
        s_axis_tvalid = 1'b0;
        accepted = 1'b0;
      end
      if (s_axis_tvalid == 1'b0 && stream_pos < stream.size() && $urandom_range(0, 99) < valid_percent) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = stream[stream_pos].data;
        s_axis_tuser = stream[stream_pos].user;
        s_axis_tlast = stream[stream_pos].last;
      end

      ld_grant = 1'b0;
      if (grant_wait > 0) begin
        grant_wait--;
        if (grant_wait == 0) begin
          ld_grant = 1'b1;
          ld_core = 2'($urandom_range(0, 3));
        end
      end
      blk_ready = ($urandom_range(0, 99) < ready_percent);
      if (blk_valid && blk_ready && blk_error == 3'd0 && grant_wait == 0 && $urandom_range(0, 3) == 0) begin
        ld_grant = 1'b1;
        ld_core = 2'($urandom_range(0, 3));
      end

      if (hold_left > 0) begin
        hold_left--;
      end else if ($urandom_range(0, 999) < hold_permille) begin
        hold_left = $urandom_range(1, 12);
      end
      hold = (hold_left > 0);
    end
  end

  // MONITOR
  always @(posedge clk) begin
    cycle++;
    if (rst_n) begin
      if (hold_seen && s_axis_tready) begin
        fail("s_axis_tready high in the cycle after hold");
      end
      hold_seen = hold;

      // memory writes, before the end flag of the same cycle
      for (int c = 0; c < 4; c++) begin
        if (ld_we[c]) begin
          if (open_block < 0) begin
            fail($sformatf("write to core %0d word %0d outside a granted block", c, ld_addr));
          end
          memory[c][ld_addr] = ld_wdata;
          write_count++;
        end
      end

      // block end
      if (end_valid) begin
        ends_seen++;
        if (open_block < 0) begin
          fail("end_valid without a granted block");
        end else begin
          if (int'(end_error) != blocks[open_block].end_code) begin
            fail($sformatf("block %0d ended with code %0d, expected %0d", open_block, end_error, blocks[open_block].end_code));
          end else if (end_error == 3'd0) begin
            if (blocks[open_block].cfg[1:0] == 2'd0 && end_tail !== blocks[open_block].tail) begin
              fail($sformatf("block %0d tail %h, expected %h", open_block, end_tail, blocks[open_block].tail));
            end
            check_image(open_block, open_core);
          end
          if (valid_percent == 100 && blocks[open_block].cfg[14:2] == 13'd6144) begin
            full_block_cycles = cycle - config_cycle[open_block];
          end
        end
        open_block = -1;
      end

      // stream acceptance
      if (s_axis_tvalid && s_axis_tready) begin
        if (await_grant) begin
          fail($sformatf("beat accepted before the descriptor was answered: beat %0d user %0d state %0d blk %0d", stream_pos, s_axis_tuser, dut.state, blk_index));
        end
        if (s_axis_tuser) begin
          await_grant = 1'b1;
          config_cycle.push_back(cycle);
        end
        stream_pos++;
        accepted = 1'b1;
      end

      // descriptor and grant
      if (blk_valid && blk_ready) begin
        if (open_block >= 0) begin
          fail("descriptor offered while the previous block is open");
        end
        if (blk_index >= blocks.size()) begin
          fail("descriptor beyond the test's blocks");
        end else begin
          if (blk_config !== blocks[blk_index].cfg) begin
            fail($sformatf("descriptor %0d config %h, expected %h", blk_index, blk_config, blocks[blk_index].cfg));
          end
          if (int'(blk_error) != blocks[blk_index].blk_err) begin
            fail($sformatf("descriptor %0d error %0d, expected %0d", blk_index, blk_error, blocks[blk_index].blk_err));
          end
          if (blk_error != 3'd0) begin
            await_grant = 1'b0;
          end else if (!ld_grant) begin
            grant_wait = $urandom_range(1, grant_max);
          end
        end
        blk_index++;
      end
      if (ld_grant) begin
        if (!await_grant) begin
          fail("grant without a waiting block");
        end
        await_grant = 1'b0;
        open_block = blk_index - 1;
        open_core = int'(ld_core);
        write_count = 0;
        for (int c = 0; c < 4; c++) begin
          for (int w = 0; w < 512; w++) begin
            memory[c][w] = MARK;
          end
        end
      end
    end
  end

  // TEST CASES
  function automatic void build_cases();
    int length;

    // stray beats before any block
    stray_beats(3);

    // realignment at the sizes that straddle cores, and the largest
    good_turbo(40, 0);
    good_turbo(40, 39);
    good_turbo(56, 17);
    good_turbo(6144, 63);
    good_turbo(48, 5);
    good_turbo(512, 0);
    good_turbo(504, 33);
    good_turbo(528, 1);
    good_turbo(1056, 2);
    good_turbo(2112, 3);
    for (int i = 0; i < 12; i++) begin
      length = random_lte_size();
      good_turbo(length, $urandom_range(0, (length > 63) ? 63 : length - 1));
    end

    // Viterbi, every length class
    good_viterbi(1, 16);
    good_viterbi(2, 128);
    good_viterbi(1, 17);
    good_viterbi(2, 18);
    good_viterbi(1, 19);
    stray_beats(2);
    for (int i = 0; i < 6; i++) begin
      good_viterbi($urandom_range(1, 2), $urandom_range(16, 128));
    end

    // unused fields of a Viterbi configuration are not checked
    push_block(config_word(1, 64, 2, 3, 0, 63, 7), 1'b0, 0, 0, 16, 15, 1'b0);

    // mode and length
    rejected(config_word(3, 6144, 1, 2, 3, 0, 1), 1, 4);
    rejected(config_word(3, 33, 2, 3, 0, 63, 1), 1, 0);
    rejected(config_word(0, 32, 1, 2, 3, 0, 2), 2, 3);
    rejected(config_word(0, 36, 1, 2, 3, 0, 2), 2, 1);
    rejected(config_word(0, 44, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 520, 1, 2, 3, 0, 2), 2, 2);
    rejected(config_word(0, 1040, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 2080, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 6208, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 0, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 8184, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(0, 36, 2, 3, 0, 63, 2), 2, 0);
    rejected(config_word(1, 15, 1, 2, 3, 0, 2), 2, 5);
    rejected(config_word(2, 129, 1, 2, 3, 0, 2), 2, 0);
    rejected(config_word(1, 0, 1, 2, 3, 0, 2), 2, 0);

    // coefficients, iteration cap and filler
    rejected(config_word(0, 40, 2, 2, 3, 0, 3), 3, 2);
    rejected(config_word(0, 40, 41, 2, 3, 0, 3), 3, 0);
    rejected(config_word(0, 40, 40, 2, 3, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 3, 3, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 40, 3, 0, 3), 3, 0);
    rejected(config_word(0, 6144, 1, 6144, 3, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 2, 0, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 2, 9, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 2, 15, 0, 3), 3, 0);
    rejected(config_word(0, 40, 1, 2, 3, 40, 3), 3, 0);
    rejected(config_word(0, 56, 1, 2, 3, 63, 3), 3, 1);
    push_block(config_word(0, 40, 39, 38, 8, 39, 4), 1'b0, 0, 0, 11, 10, 1'b1);
    push_block(config_word(0, 6144, 6143, 6142, 1, 63, 4), 1'b0, 0, 0, 1537, 1536, 1'b1);

    // configuration beat with tlast
    push_block(config_word(0, 40, 3, 10, 1, 0, 5), 1'b1, 5, -1, 0, -1, 1'b0);
    push_block(config_word(2, 40, 3, 10, 1, 0, 5), 1'b1, 5, -1, 0, -1, 1'b0);
    stray_beats(2);
    push_block(config_word(0, 40, 2, 10, 1, 0, 5), 1'b1, 3, -1, 0, -1, 1'b0);

    // configuration beat inside a block
    push_block(config_word(0, 56, 3, 10, 1, 0, 6), 1'b0, 0, 4, 5, -1, 1'b0);
    push_block(config_word(0, 40, 3, 10, 1, 0, 6), 1'b0, 0, 4, 0, -1, 1'b0);
    push_block(config_word(1, 100, 0, 0, 0, 0, 6), 1'b0, 0, 4, 10, -1, 1'b0);
    push_block(config_word(0, 40, 3, 10, 1, 0, 6), 1'b0, 0, 4, 10, -1, 1'b0);
    push_block(config_word(0, 40, 3, 10, 1, 0, 6), 1'b0, 0, 4, 5, -1, 1'b0);
    push_block(config_word(0, 6144, 3, 10, 1, 0, 6), 1'b1, 5, -1, 0, -1, 1'b0);
    good_turbo(56, 0);

    // early tlast, at the start, at the core 1 end, before the tail
    push_block(config_word(0, 40, 3, 10, 1, 0, 7), 1'b0, 0, 5, 3, 2, 1'b0);
    stray_beats(2);
    push_block(config_word(0, 40, 3, 10, 1, 0, 7), 1'b0, 0, 5, 5, 4, 1'b0);
    push_block(config_word(0, 56, 3, 10, 1, 0, 7), 1'b0, 0, 5, 7, 6, 1'b0);
    push_block(config_word(0, 40, 3, 10, 1, 0, 7), 1'b0, 0, 5, 10, 9, 1'b0);
    push_block(config_word(0, 40, 3, 10, 1, 0, 7), 1'b0, 0, 5, 1, 0, 1'b0);
    push_block(config_word(2, 40, 3, 10, 1, 0, 7), 1'b0, 0, 5, 9, 8, 1'b0);
    good_turbo(40, 7);

    // missing tlast: the expected last beat ends the block, then beats are discarded
    push_block(config_word(0, 40, 3, 10, 1, 0, 8), 1'b0, 0, 6, 11, -1, 1'b1);
    stray_beats(4);
    push_block(config_word(1, 30, 3, 10, 1, 0, 8), 1'b0, 0, 6, 8, -1, 1'b0);
    stray_beats(1);
    push_block(config_word(0, 56, 3, 10, 1, 0, 8), 1'b0, 0, 6, 15, -1, 1'b1);
    good_viterbi(2, 40);
    good_turbo(56, 56 - 1);
  endfunction

  // Configuration words with the reference model's check code, sent with tlast or as whole blocks.
  function automatic void build_model_configs(string path);
    int          file;
    int          code;
    int          length;
    int          count;
    logic [63:0] cfg;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while ($fscanf(file, "%h %d", cfg, code) == 2) begin
      length = int'(cfg[14:2]);
      count++;
      if (code == 0 && cfg[1:0] != 2'd0 && $urandom_range(0, 1) == 0) begin
        push_block(cfg, 1'b0, 0, 0, (length + 3) / 4, (length + 3) / 4 - 1, 1'b0);
      end else if (code == 0 && cfg[1:0] == 2'd0 && length <= 256 && $urandom_range(0, 1) == 0) begin
        push_block(cfg, 1'b0, 0, 0, length / 4 + 1, length / 4, 1'b1);
      end else begin
        push_block(cfg, 1'b1, (code == 0) ? 5 : code, -1, 0, -1, 1'b0);
      end
    end
    $fclose(file);
    if (count == 0) begin
      fail($sformatf("no configuration words in %s", path));
    end
  endfunction

  function automatic void build_full_rate();
    good_turbo(6144, 0);
    good_turbo(6144, 24);
    good_turbo(40, 3);
    good_turbo(56, 0);
    good_viterbi(1, 128);
  endfunction

  // RUN
  task automatic run_until_drained(int limit);
    int waited;
    waited = 0;
    while ((stream_pos < stream.size() || blk_index < blocks.size() || open_block >= 0 || await_grant) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out: beat %0d of %0d, descriptor %0d of %0d", stream_pos, stream.size(), blk_index, blocks.size()));
    end
    repeat (20) @(posedge clk);
  endtask

  initial begin
    int          seed;
    int          expected_ends;
    int          release_wait;
    string       config_path;
    logic [63:0] scratch;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    scratch = 64'($urandom(seed));
    build_cases();
    if ($value$plusargs("configs=%s", config_path)) begin
      build_model_configs(config_path);
    end
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // random gaps, stalls and hold
    run_until_drained(200000);

    // full rate: no gaps, descriptor taken and granted at once
    valid_percent = 100;
    ready_percent = 100;
    grant_max = 1;
    hold_permille = 0;
    build_full_rate();
    run_until_drained(50000);
    $display("loader: K = 6144 at full rate, configuration beat to block end in %0d cycles", full_block_cycles);
    if (full_block_cycles == 0 || full_block_cycles > 6144 / 4 + 2 + 6) begin
      fail($sformatf("K = 6144 took %0d cycles", full_block_cycles));
    end

    // reset in the middle of a block, then a block offered from the first cycle after the release
    good_turbo(6144, 0);
    while (write_count < 200) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    accepted = 1'b0;
    stream_pos = stream.size();
    blk_index = blocks.size();
    blocks[blocks.size() - 1].blk_err = -1;
    open_block = -1;
    await_grant = 1'b0;
    grant_wait = 0;
    ld_grant = 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (s_axis_tready || blk_valid || ld_we != 4'd0 || end_valid) begin
        fail("loader outputs active during reset");
      end
    end
    good_turbo(40, 9);
    good_viterbi(2, 20);
    @(negedge clk);
    rst_n = 1'b1;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = stream[stream_pos].data;
    s_axis_tuser = stream[stream_pos].user;
    s_axis_tlast = stream[stream_pos].last;
    release_wait = 0;
    while (!s_axis_tready && release_wait < 10) begin
      @(posedge clk);
      release_wait++;
    end
    if (release_wait > 4) begin
      fail($sformatf("s_axis_tready rose %0d cycles after the reset", release_wait));
    end
    run_until_drained(5000);

    expected_ends = 0;
    foreach (blocks[b]) begin
      if (blocks[b].blk_err == 0) begin
        expected_ends++;
      end
    end
    if (ends_seen != expected_ends) begin
      fail($sformatf("%0d block ends, expected %0d", ends_seen, expected_ends));
    end
    $display("loader: %0d blocks, %0d beats, %0d ends", blocks.size(), stream.size(), ends_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
