// Unit testbench of the output packer: reads, filler skip, packing, CRC-24, status words and back-pressure.
`timescale 1ns / 1ps
module chdec_output_tb;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hold = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_config = '0;
  logic [2:0]  desc_error = '0;
  logic        desc_stopped = 1'b0;
  logic [4:0]  desc_half_iterations = '0;
  logic [1:0]  desc_core = '0;
  logic [1:0]  rd_core;
  logic        rd_even_a_en;
  logic        rd_even_b_en;
  logic        rd_odd_a_en;
  logic        rd_odd_b_en;
  logic [9:0]  rd_addr_a;
  logic [9:0]  rd_addr_b;
  logic        rd_even_a_hd = 1'b0;
  logic        rd_even_b_hd = 1'b0;
  logic        rd_odd_a_hd = 1'b0;
  logic        rd_odd_b_hd = 1'b0;
  logic        rd_done;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic        ctl_done;
  logic        ctl_error;
  logic        idle;

  chdec_output dut (.*);

  always #5 clk = ~clk;

  // BLOCKS
  typedef struct {
    logic [63:0] cfg;
    int          error;
    bit          stopped;
    int          half_iterations;
    int          core;
    int          first;
    int          count;
  } desc_t;

  typedef struct {
    logic [31:0] data;
    logic        status;
  } word_t;

  desc_t       descs [$];
  bit          sent_store [$];
  word_t       expected [$];

  // DECISION MEMORIES: core, even or odd, address
  bit          memory [4][2][1024];

  // RUN CONTROL
  int          errors = 0;
  int          ready_percent = 60;
  int          desc_percent = 30;
  int          stall_left = 0;
  int          hold_left = 0;
  int          hold_permille = 10;
  int          desc_pos = 0;
  int          desc_taken = 0;
  int          current = -1;
  bit          current_reads_done = 1'b1;
  int          rd_done_count = 0;
  bit          status_passed = 1'b0;
  bit          hold_seen = 1'b0;
  bit          held_valid = 1'b0;
  word_t       held_word;
  int          statuses = 0;
  int          crc_passes = 0;
  int          stalled_run = 0;
  int          longest_stall = 0;
  longint      cycle = 0;
  longint      take_cycle = 0;
  longint      full_block_cycles = 0;
  bit          full_rate = 1'b0;

  function automatic void fail(input string text);
    $display("ERROR at cycle %0d: %s", cycle, text);
    errors++;
  endfunction

  // CRC-24, FIRST BIT FIRST, REGISTER FROM ZERO
  function automatic logic [23:0] crc_bits(int first, int count, bit poly_b);
    logic [23:0] state;
    logic [23:0] poly;
    logic        feedback;
    poly = poly_b ? 24'h800063 : 24'h864CFB;
    state = '0;
    for (int i = 0; i < count; i++) begin
      feedback = state[23] ^ sent_store[first + i];
      state = {state[22:0], 1'b0} ^ (feedback ? poly : 24'd0);
    end
    return state;
  endfunction

  function automatic logic [63:0] config_word(int mode, int length, int filler, bit crc_b);
    logic [63:0] word;
    word = {$urandom(), $urandom()};
    word[1:0] = 2'(mode);
    word[14:2] = 13'(length);
    word[46] = crc_b;
    word[52:47] = 6'(filler);
    return word;
  endfunction

  // Queues a block; a codeword block ends in the CRC parity of its first bits.
  function automatic void push_desc(logic [63:0] cfg, int error, bit codeword);
    desc_t       desc;
    int          length;
    logic [23:0] parity;
    desc.cfg = cfg;
    desc.error = error;
    desc.stopped = 1'($urandom_range(0, 1));
    desc.half_iterations = $urandom_range(1, 16);
    desc.core = $urandom_range(0, 3);
    desc.first = sent_store.size();
    length = int'(cfg[14:2]);
    if (error != 0) begin
      desc.count = 0;
    end else if (cfg[1:0] == 2'd0) begin
      desc.count = length - int'(cfg[52:47]);
    end else if (cfg[1:0] == 2'd2) begin
      desc.count = length - 6;
    end else begin
      desc.count = length;
    end
    for (int i = 0; i < desc.count; i++) begin
      sent_store.push_back(1'($urandom_range(0, 1)));
    end
    if (codeword && desc.count > 24) begin
      parity = crc_bits(desc.first, desc.count - 24, cfg[46]);
      for (int i = 0; i < 24; i++) begin
        sent_store[desc.first + desc.count - 24 + i] = parity[23 - i];
      end
    end
    descs.push_back(desc);
  endfunction

  function automatic void turbo(int length, int filler, bit codeword);
    push_desc(config_word(0, length, filler, 1'($urandom_range(0, 1))), 0, codeword);
  endfunction

  function automatic void viterbi(int mode, int length, bit codeword);
    push_desc(config_word(mode, length, $urandom_range(0, 63), 1'($urandom_range(0, 1))), 0, codeword);
  endfunction

  function automatic int random_lte_size();
    case ($urandom_range(0, 3))
      0: return 8 * $urandom_range(5, 64);
      1: return 16 * $urandom_range(33, 64);
      2: return 32 * $urandom_range(33, 64);
      default: return 64 * $urandom_range(33, 96);
    endcase
  endfunction

  // Loads the memories and the expected words of descriptor d.
  function automatic void start_block(int d);
    desc_t       desc;
    int          length;
    int          seg;
    int          filler;
    int          mode;
    logic [31:0] word;
    logic [31:0] status;
    word_t       entry;
    logic [23:0] remainder;
    desc = descs[d];
    mode = int'(desc.cfg[1:0]);
    length = int'(desc.cfg[14:2]);
    filler = int'(desc.cfg[52:47]);
    for (int c = 0; c < 4; c++) begin
      for (int m = 0; m < 2; m++) begin
        for (int a = 0; a < 1024; a++) begin
          memory[c][m][a] = 1'($urandom_range(0, 1));
        end
      end
    end
    if (desc.error == 0) begin
      if (mode == 0) begin
        seg = length / 4;
        for (int i = 0; i < desc.count; i++) begin
          int g;
          int p;
          g = filler + i;
          p = g % seg;
          memory[g / seg][p % 2][p / 2] = sent_store[desc.first + i];
        end
      end else begin
        for (int i = 0; i < desc.count; i++) begin
          memory[desc.core][i % 2][i / 2] = sent_store[desc.first + i];
        end
      end
      word = '0;
      for (int i = 0; i < desc.count; i++) begin
        word[i % 32] = sent_store[desc.first + i];
        if (i % 32 == 31 || i == desc.count - 1) begin
          entry.data = word;
          entry.status = 1'b0;
          expected.push_back(entry);
          word = '0;
        end
      end
    end
    remainder = crc_bits(desc.first, desc.count, desc.cfg[46]);
    status = '0;
    status[7:0] = desc.cfg[60:53];
    status[8] = (desc.error != 0);
    status[11:9] = 3'(desc.error);
    status[20:19] = 2'(mode);
    if (desc.error == 0) begin
      status[12] = (remainder == 24'd0);
      if (mode == 0) begin
        status[13] = desc.stopped;
        status[18:14] = 5'(desc.half_iterations);
      end else begin
        status[22:21] = 2'(desc.core);
      end
    end
    entry.data = status;
    entry.status = 1'b1;
    expected.push_back(entry);
  endfunction

  // READ RESPONDER: data at the inputs exactly five cycles after the request at the outputs
  logic [3:0] delay [4];

  always @(posedge clk) begin
    logic [3:0] value;
    int         base;
    value = 4'($urandom_range(0, 15));
    base = int'(rd_addr_a);
    if (rd_even_a_en) value[0] = memory[rd_core][0][base];
    if (rd_odd_a_en) value[1] = memory[rd_core][1][base];
    if (rd_even_b_en) value[2] = memory[rd_core][0][base + 1];
    if (rd_odd_b_en) value[3] = memory[rd_core][1][base + 1];
    delay[0] <= value;
    delay[1] <= delay[0];
    delay[2] <= delay[1];
    delay[3] <= delay[2];
    {rd_odd_b_hd, rd_even_b_hd, rd_odd_a_hd, rd_even_a_hd} <= delay[3];
  end

  // DRIVERS
  always @(negedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_taken == desc_pos) begin
        desc_valid = 1'b0;
      end
      if (!desc_valid && desc_pos < descs.size() && $urandom_range(0, 99) < desc_percent) begin
        desc_valid = 1'b1;
        desc_config = descs[desc_pos].cfg;
        desc_error = 3'(descs[desc_pos].error);
        desc_stopped = descs[desc_pos].stopped;
        desc_half_iterations = 5'(descs[desc_pos].half_iterations);
        desc_core = 2'(descs[desc_pos].core);
        desc_pos++;
      end

      if (stall_left > 0) begin
        stall_left--;
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = ($urandom_range(0, 99) < ready_percent);
      end

      if (hold_left > 0) begin
        hold_left--;
      end else if (idle && $urandom_range(0, 999) < hold_permille) begin
        hold_left = $urandom_range(1, 30);
      end
      hold = (hold_left > 0);
    end
  end

  // MONITOR
  always @(posedge clk) begin
    word_t entry;
    cycle++;
    if (rst_n) begin
      if (hold_seen && desc_ready) begin
        fail("desc_ready high in the cycle after hold");
      end
      if (hold_seen && (rd_even_a_en || rd_odd_a_en || rd_even_b_en || rd_odd_b_en)) begin
        fail("read issued in the cycle after hold");
      end
      hold_seen = hold;

      // flags, one cycle after the status word
      if (ctl_done !== status_passed) begin
        fail($sformatf("ctl_done %0d, expected %0d", ctl_done, status_passed));
      end
      if (ctl_error !== (status_passed && held_word.data[8])) begin
        fail($sformatf("ctl_error %0d", ctl_error));
      end
      status_passed = 1'b0;

      // stream stability under back-pressure
      if (held_valid) begin
        if (!m_axis_tvalid || m_axis_tdata !== held_word.data || m_axis_tuser !== held_word.status || m_axis_tlast !== held_word.status) begin
          fail("m_axis changed while stalled");
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      stalled_run = held_valid ? stalled_run + 1 : 0;
      if (stalled_run > longest_stall) begin
        longest_stall = stalled_run;
      end
      if (m_axis_tvalid) begin
        held_word.data = m_axis_tdata;
        held_word.status = m_axis_tuser;
      end

      // words
      if (m_axis_tvalid && m_axis_tready) begin
        if (m_axis_tuser !== m_axis_tlast) begin
          fail("tuser and tlast differ");
        end
        if (expected.size() == 0) begin
          fail($sformatf("unexpected word %h", m_axis_tdata));
        end else begin
          entry = expected.pop_front();
          if (m_axis_tdata !== entry.data || m_axis_tuser !== entry.status) begin
            fail($sformatf("block %0d word %h status %0d, expected %h status %0d", current, m_axis_tdata, m_axis_tuser,
                           entry.data, entry.status));
          end
        end
        if (m_axis_tuser) begin
          status_passed = 1'b1;
          statuses++;
          if (m_axis_tdata[12]) begin
            crc_passes++;
          end
          if (full_rate && descs[current].cfg[14:2] == 13'd6144) begin
            full_block_cycles = cycle - take_cycle;
          end
        end
      end

      // reads stay inside the block's decisions
      if (rd_even_a_en || rd_odd_a_en || rd_even_b_en || rd_odd_b_en) begin
        int limit;
        if (current < 0 || current_reads_done || descs[current].error != 0) begin
          fail("read outside a good block's read phase");
        end else begin
          limit = (descs[current].cfg[1:0] == 2'd0) ? int'(descs[current].cfg[14:2]) / 4 : descs[current].count;
          if (descs[current].cfg[1:0] != 2'd0 && rd_core != 2'(descs[current].core)) begin
            fail("Viterbi read from another core");
          end
          if (rd_addr_b != rd_addr_a + 10'd1 || rd_addr_a[0]) begin
            fail("read addresses not 2u and 2u + 1");
          end
          if (!rd_even_a_en || (rd_odd_a_en && 2 * rd_addr_a + 1 >= limit) || (rd_even_b_en && 2 * rd_addr_a + 2 >= limit)
              || (rd_odd_b_en && 2 * rd_addr_a + 3 >= limit)) begin
            fail($sformatf("read beyond the decisions: core %0d address %0d", rd_core, rd_addr_a));
          end
        end
      end
      if (rd_done) begin
        rd_done_count++;
        if (current_reads_done) begin
          fail("rd_done twice for one block");
        end
        current_reads_done = 1'b1;
      end

      // idle means nothing held
      if (idle && (expected.size() != 0 || m_axis_tvalid)) begin
        fail("idle with words outstanding");
      end

      // descriptor handshake
      if (desc_valid && desc_ready) begin
        if (!current_reads_done) begin
          fail("descriptor taken before the previous rd_done");
        end
        current = desc_taken;
        current_reads_done = (descs[desc_taken].error != 0);
        take_cycle = cycle;
        start_block(desc_taken);
        desc_taken++;
      end
    end
  end

  // TEST CASES
  function automatic void build_cases();
    int length;
    turbo(40, 0, 1'b1);
    turbo(40, 1, 1'b0);
    turbo(40, 39, 1'b0);
    turbo(40, 5, 1'b1);
    turbo(56, 17, 1'b1);
    turbo(48, 0, 1'b1);
    turbo(6144, 63, 1'b1);
    turbo(504, 30, 1'b1);
    viterbi(1, 16, 1'b0);
    viterbi(1, 128, 1'b1);
    viterbi(2, 16, 1'b0);
    viterbi(2, 128, 1'b1);
    viterbi(1, 17, 1'b1);
    viterbi(2, 25, 1'b1);
    viterbi(1, 19, 1'b1);
    for (int code = 1; code < 8; code++) begin
      push_desc(config_word($urandom_range(0, 3), $urandom_range(0, 8191), $urandom_range(0, 63), 1'b0), code, 1'b0);
    end
    for (int i = 0; i < 14; i++) begin
      case ($urandom_range(0, 3))
        0: push_desc(config_word($urandom_range(0, 3), 40, 0, 1'b0), $urandom_range(1, 7), 1'b0);
        1: viterbi($urandom_range(1, 2), $urandom_range(16, 128), 1'($urandom_range(0, 1)));
        default: begin
          length = random_lte_size();
          turbo(length, $urandom_range(0, (length > 63) ? 63 : length - 1), 1'($urandom_range(0, 1)));
        end
      endcase
    end
  endfunction

  // RUN
  task automatic run_until_drained(int limit);
    int waited;
    waited = 0;
    while ((desc_taken < descs.size() || expected.size() != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("time-out: descriptor %0d of %0d, %0d words outstanding", desc_taken, descs.size(), expected.size()));
    end
    repeat (10) @(posedge clk);
  endtask

  initial begin
    int          seed;
    logic [31:0] scratch;
    int          good_blocks;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    scratch = $urandom(seed);
    build_cases();
    repeat (8) @(posedge clk);
    rst_n = 1'b1;

    // random back-pressure and descriptor gaps
    run_until_drained(200000);

    // a long stall inside a large block
    turbo(6144, 0, 1'b1);
    turbo(40, 3, 1'b1);
    hold_permille = 0;
    repeat (300) @(posedge clk);
    stall_left = 2000;
    run_until_drained(50000);

    // full rate
    full_rate = 1'b1;
    ready_percent = 100;
    desc_percent = 100;
    turbo(6144, 0, 1'b0);
    turbo(6144, 0, 1'b1);
    run_until_drained(50000);
    $display("output: K = 6144 at full rate, descriptor to status word in %0d cycles", full_block_cycles);
    if (full_block_cycles == 0 || full_block_cycles > 6144 / 4 + 20) begin
      fail($sformatf("K = 6144 took %0d cycles", full_block_cycles));
    end

    // reset in the middle of a block's reads, then a descriptor offered from the first cycle after the release
    ready_percent = 50;
    turbo(6144, 11, 1'b1);
    while (current != descs.size() - 1 || expected.size() > 150) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    desc_valid = 1'b0;
    expected.delete();
    current_reads_done = 1'b1;
    rd_done_count++;
    statuses++;
    status_passed = 1'b0;
    held_valid = 1'b0;
    repeat (8) begin
      @(posedge clk);
      if (desc_ready || m_axis_tvalid || rd_even_a_en || rd_done || ctl_done || idle) begin
        fail("output ports active during reset");
      end
    end
    viterbi(1, 40, 1'b1);
    turbo(56, 2, 1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    desc_valid = 1'b1;
    desc_config = descs[desc_pos].cfg;
    desc_error = 3'(descs[desc_pos].error);
    desc_stopped = descs[desc_pos].stopped;
    desc_half_iterations = 5'(descs[desc_pos].half_iterations);
    desc_core = 2'(descs[desc_pos].core);
    desc_pos++;
    run_until_drained(5000);

    good_blocks = 0;
    foreach (descs[d]) begin
      if (descs[d].error == 0) begin
        good_blocks++;
      end
    end
    if (rd_done_count != good_blocks || statuses != descs.size()) begin
      fail($sformatf("%0d rd_done and %0d status words for %0d descriptors, %0d good", rd_done_count, statuses, descs.size(),
                     good_blocks));
    end
    $display("output: %0d blocks, %0d status words, %0d with crc_ok, longest stall %0d cycles", descs.size(), statuses,
             crc_passes, longest_stall);
    if (crc_passes < 10 || longest_stall < 1900) begin
      fail("too few CRC passes or no long stall");
    end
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
