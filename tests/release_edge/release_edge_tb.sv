// Bench that releases one reset region a clk edge early or late against a first-cycle beat and an MBIST start.
`timescale 1ns/1ps

module release_edge_tb;

  // TIMING
  localparam real    CLK_PERIOD    = 10.0;
  localparam real    TCK_PERIOD    = 40.0;
  localparam real    TCK_START     = 18.0;     // tck edges come 3 ns after clk rising edges
  localparam int     RESET_CYCLES  = 10;       // rst_n minimum length
  localparam int     FIRST_EDGE    = 5;        // first clk edge that a region takes after rst_n rises
  localparam int     FIRST_OFFSET  = 1;        // clk cycles from the start's Update-DR to the release
  localparam int     LAST_OFFSET   = 48;
  localparam int     DRAIN_LIMIT   = 20000;
  localparam int     SETTLE_CYCLES = 200;      // between the two status reads of a trial
  localparam longint RUN_LIMIT     = 1000000;  // clk cycles
  localparam int     MAX_ERRORS    = 20;

  // TAP
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [1:0] MBIST_START     = 2'b01;
  localparam logic [1:0] MBIST_CLEAR     = 2'b10;
  localparam int         STATUS_BITS     = 25;

  // REGIONS
  localparam int REGIONS = 7;
  localparam string REGION_NAMES [REGIONS] = '{"north", "south", "west", "core0", "core1", "core2", "core3"};

  // PORTS
  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ctl_done;
  logic        ctl_error;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic [20:0] scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(TCK_START);
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  chdec_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .ctl_done      (ctl_done),
    .ctl_error     (ctl_error),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // RESULT
  int    errors = 0;
  bit    finished = 0;
  string case_name;

  task automatic finish();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("RELEASE EDGE PASS %s", case_name);
    else
      $display("RELEASE EDGE FAIL %s: %0d errors", case_name, errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish();
  endtask

  initial begin : watchdog
    #(RUN_LIMIT * CLK_PERIOD);
    fail("watchdog: run limit reached");
    finish();
  end

  // CASE
  int target = -1;     // forced region, -1 for none
  int shift = 0;       // edges: negative early, positive late

  initial begin
    string name;
    if (!$value$plusargs("region=%s", name))
      name = "none";
    if (!$value$plusargs("shift=%d", shift))
      shift = 0;
    foreach (REGION_NAMES[r])
      if (REGION_NAMES[r] == name)
        target = r;
    case_name = $sformatf("%s %0d", name, shift);
    if ((target < 0 && (name != "none" || shift != 0)) || (target >= 0 && (shift == 0 || shift < -2))) begin
      fail($sformatf("unknown case region=%s shift=%0d", name, shift));
      finish();
    end
  end

  // FORCED RELEASE
  // Every local synchroniser releases its region two clk edges after the central output rises. The forced
  // region's synchroniser output is held at the level it would have one edge sooner or later, and the
  // force is applied and removed a quarter period after an edge, so the region moves by exactly shift edges.
  task automatic hold_region(int region, logic level);
    if (level)
      case (region)
        0: force dut.u_north_rst_sync.rst_n_out = 1'b1;
        1: force dut.u_south_rst_sync.rst_n_out = 1'b1;
        2: force dut.u_west_rst_sync.rst_n_out = 1'b1;
        3: force dut.u_core0.u_rst_sync.rst_n_out = 1'b1;
        4: force dut.u_core1.u_rst_sync.rst_n_out = 1'b1;
        5: force dut.u_core2.u_rst_sync.rst_n_out = 1'b1;
        default: force dut.u_core3.u_rst_sync.rst_n_out = 1'b1;
      endcase
    else
      case (region)
        0: force dut.u_north_rst_sync.rst_n_out = 1'b0;
        1: force dut.u_south_rst_sync.rst_n_out = 1'b0;
        2: force dut.u_west_rst_sync.rst_n_out = 1'b0;
        3: force dut.u_core0.u_rst_sync.rst_n_out = 1'b0;
        4: force dut.u_core1.u_rst_sync.rst_n_out = 1'b0;
        5: force dut.u_core2.u_rst_sync.rst_n_out = 1'b0;
        default: force dut.u_core3.u_rst_sync.rst_n_out = 1'b0;
      endcase
  endtask

  task automatic free_region(int region);
    case (region)
      0: release dut.u_north_rst_sync.rst_n_out;
      1: release dut.u_south_rst_sync.rst_n_out;
      2: release dut.u_west_rst_sync.rst_n_out;
      3: release dut.u_core0.u_rst_sync.rst_n_out;
      4: release dut.u_core1.u_rst_sync.rst_n_out;
      5: release dut.u_core2.u_rst_sync.rst_n_out;
      default: release dut.u_core3.u_rst_sync.rst_n_out;
    endcase
  endtask

  initial begin : skew
    wait (target >= 0);
    forever begin
      @(posedge dut.rst_n_sync);
      if (shift < 0) begin
        repeat (2 + shift) @(posedge clk);
        #(CLK_PERIOD / 4.0);
        hold_region(target, 1'b1);
        repeat (-shift) @(posedge clk);
      end else begin
        @(posedge clk);
        #(CLK_PERIOD / 4.0);
        hold_region(target, 1'b0);
        repeat (1 + shift) @(posedge clk);
      end
      #(CLK_PERIOD / 4.0);
      free_region(target);
    end
  end

  // RELEASE PROBES
  // Each region's reset is read at its synchroniser's output, and where the region has a flop that leaves
  // its reset value on its first edge, at that flop too, so that a force which misses the flops is seen.
  int edges = 0;                 // clk edges since rst_n rose
  int net_edge [REGIONS];        // first edge taken by each region, from its reset net
  int flop_edge [REGIONS];       // and from a flop, 0 where no flop is probed

  function automatic logic region_level(int region);
    case (region)
      0: return dut.u_north_rst_sync.rst_n_out;
      1: return dut.u_south_rst_sync.rst_n_out;
      2: return dut.u_west_rst_sync.rst_n_out;
      3: return dut.u_core0.u_rst_sync.rst_n_out;
      4: return dut.u_core1.u_rst_sync.rst_n_out;
      5: return dut.u_core2.u_rst_sync.rst_n_out;
      default: return dut.u_core3.u_rst_sync.rst_n_out;
    endcase
  endfunction

  function automatic logic region_flop(int region);
    case (region)
      0: return s_axis_tready;
      1: return dut.u_output.idle;
      2: return dut.u_test.u_link_clk.settle != 2'd0;
      3: return dut.u_core0.west_end_q;
      6: return dut.u_core3.east_end_q;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge clk)
    edges <= rst_n ? edges + 1 : 0;

  always @(negedge clk)
    for (int r = 0; r < REGIONS; r++)
      if (!rst_n) begin
        net_edge[r] = 0;
        flop_edge[r] = 0;
      end else begin
        if (net_edge[r] == 0 && region_level(r))
          net_edge[r] = edges + 1;
        if (flop_edge[r] == 0 && region_flop(r))
          flop_edge[r] = edges;
      end

  // MBIST START ARRIVAL
  // Seen inside the test logic, only to sort the trials: a start cut off before the release, or taken after it.
  int start_edge = 0;            // edge on which the controller sees the start, 0 for none
  bit run_cut = 0;               // a run was going when rst_n fell

  always @(negedge clk)
    if (rst_n && start_edge == 0 && dut.u_test.u_link_clk.start)
      start_edge = edges + 1;

  always @(negedge rst_n) begin
    run_cut = dut.u_test.u_mbist.running;
    start_edge = 0;
  end

  // VECTORS
  // Two blocks of the reference model's reset_after scenario, a turbo block and a Viterbi block.
  logic [67:0] input_file [0:255];
  logic [35:0] output_file [0:255];
  logic [67:0] block_beats [2][$];
  logic [35:0] block_words [2][$];

  task automatic read_vectors(string stem);
    int block;
    $readmemh({stem, "_in.hex"}, input_file);
    $readmemh({stem, "_out.hex"}, output_file);
    block = -1;
    for (int i = 1; i <= int'(input_file[0]); i++) begin
      if (input_file[i][65])
        block++;
      if (block < 0 || block > 1) begin
        fail($sformatf("%s_in.hex: not a turbo block and a Viterbi block", stem));
        finish();
      end
      block_beats[block].push_back(input_file[i]);
    end
    block = 0;
    for (int i = 1; i <= int'(output_file[0]); i++) begin
      if (block > 1) begin
        fail($sformatf("%s_out.hex: more than two status words", stem));
        finish();
      end
      block_words[block].push_back(output_file[i]);
      if (output_file[i][32])
        block++;
    end
    if (block != 2 || block_beats[0][0][1:0] != 2'd0 || block_beats[1][0][1:0] == 2'd0) begin
      fail($sformatf("%s: not a turbo block and a Viterbi block", stem));
      finish();
    end
  endtask

  // INPUT STREAM
  logic [67:0] send_q [$];
  int          accept_edge = 0;  // edge that took the first configuration beat after the release
  int          ready_edge = 0;   // edge after which s_axis_tready first reads high

  always @(posedge clk) begin : input_driver
    if (s_axis_tvalid && s_axis_tready) begin
      if (!rst_n)
        fail("beat taken while rst_n is low");
      if (s_axis_tuser && accept_edge == 0)
        accept_edge = edges + 1;
      void'(send_q.pop_front());
    end
    if (send_q.size() > 0) begin
      s_axis_tvalid <= 1'b1;
      s_axis_tuser <= send_q[0][65];
      s_axis_tlast <= send_q[0][64];
      s_axis_tdata <= send_q[0][63:0];
    end else begin
      s_axis_tvalid <= 1'b0;
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= '0;
    end
  end

  always @(negedge clk)
    if (!rst_n)
      ready_edge = 0;
    else if (ready_edge == 0 && s_axis_tready)
      ready_edge = edges;

  // OUTPUT STREAM
  logic [35:0] expect_q [$];
  int          word_index = 0;

  always @(posedge clk) begin : output_monitor
    logic [35:0] word;
    if (m_axis_tvalid) begin
      word = {2'b00, m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (expect_q.size() == 0)
        fail($sformatf("unexpected output word %h", word));
      else begin
        if (word !== expect_q[0])
          fail($sformatf("output word %0d: expected %h, got %h", word_index, expect_q[0], word));
        void'(expect_q.pop_front());
      end
      word_index++;
    end
  end

  // TAP ACCESS
  task automatic tap_step(logic mode, logic data, output logic captured);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
  endtask

  task automatic tap_ir(logic [3:0] instruction);
    logic ignored;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, instruction[i], ignored);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  // From Run-Test/Idle on a rising edge, Update-DR is entered on the sixth rising edge.
  task automatic tap_dr(int length, logic [31:0] data, output logic [31:0] captured);
    logic ignored;
    captured = '0;
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], captured[i]);
    tap_step(1'b1, 1'b0, ignored);
    tap_step(1'b0, 1'b0, ignored);
  endtask

  function automatic string status_text(logic [31:0] status);
    return $sformatf("running %b done %b fail %b aborted %b busy %b memory_fail %h", status[0], status[1],
                     status[2], status[3], status[4], status[24:5]);
  endfunction

  task automatic read_status(output logic [31:0] status);
    tap_ir(IR_MBIST_STATUS);
    tap_dr(STATUS_BITS, 32'd0, status);
    tap_ir(IR_MBIST_CTRL);
  endtask

  // TRIAL
  // The start is in flight when its Update-DR lies before the release of rst_n and the controller has not
  // taken it when rst_n falls, so that it either reaches the controller after the release or is cut off.
  // The release moves one clk cycle at a time after the Update-DR. The configuration beat is offered from
  // the first clk edge in reset and held, so it stands on s_axis from the first cycle after the release
  // and must be taken in the cycle that s_axis_tready rises.
  int taken_trials = 0;
  int cut_trials = 0;

  task automatic trial(int phase, int offset, int first);
    logic [31:0] ignored;
    logic [31:0] status;
    logic [31:0] again;
    logic [31:0] expected_status;
    int          expected;
    int          waited;
    string       where;
    string       outcome;
    string       released;

    where = $sformatf("phase %0d offset %0d", phase, offset);
    tap_dr(2, {30'd0, MBIST_CLEAR}, ignored);
    @(posedge dut.u_test.u_link_tck.req);
    repeat (phase) @(posedge tck);
    fork
      tap_dr(2, {30'd0, MBIST_START}, ignored);
      begin
        #(6.0 * TCK_PERIOD + (offset - RESET_CYCLES) * CLK_PERIOD + 3.0);
        rst_n = 1'b0;
        accept_edge = 0;
        word_index = 0;
        for (int b = 0; b < 2; b++) begin
          send_q = {send_q, block_beats[b ^ first]};
          expect_q = {expect_q, block_words[b ^ first]};
        end
        #(RESET_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join

    // blocks
    waited = 0;
    while ((send_q.size() > 0 || expect_q.size() > 0) && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (send_q.size() > 0 || expect_q.size() > 0)
      fail($sformatf("%s: %0d beats unsent and %0d words missing after %0d cycles", where, send_q.size(),
                     expect_q.size(), DRAIN_LIMIT));
    if (accept_edge != ready_edge + 1)
      fail($sformatf("%s: s_axis_tready rose on edge %0d, but the configuration beat was taken on edge %0d",
                     where, ready_edge, accept_edge));

    // release edges
    released = "";
    for (int r = 0; r < REGIONS; r++) begin
      expected = FIRST_EDGE + ((r == target) ? shift : 0);
      released = {released, $sformatf(" %0d", net_edge[r])};
      if (net_edge[r] != expected)
        fail($sformatf("%s: %s released on edge %0d, expected %0d", where, REGION_NAMES[r], net_edge[r],
                       expected));
      if (r == 0 || r == 1 || r == 2 || r == 3 || r == 6)
        if (flop_edge[r] != expected)
          fail($sformatf("%s: %s flops left reset on edge %0d, expected %0d", where, REGION_NAMES[r],
                         flop_edge[r], expected));
    end

    // MBIST status
    // A start taken after the release finds the block held and reads busy. A start cut off, or a run cut
    // by rst_n, reads aborted.
    read_status(status);
    repeat (SETTLE_CYCLES) @(posedge clk);
    read_status(again);
    if (start_edge > 0) begin
      taken_trials++;
      outcome = $sformatf("start reached the controller on edge %0d", start_edge);
      expected_status = 32'h10;
    end else begin
      cut_trials += int'(!run_cut);
      outcome = run_cut ? "run cut by rst_n" : "start cut off";
      expected_status = 32'h08;
    end
    if (status[24:0] !== expected_status[24:0])
      fail($sformatf("%s: %s, MBIST_STATUS %s, expected %s", where, outcome, status_text(status),
                     status_text(expected_status)));
    if (again[24:0] !== status[24:0])
      fail($sformatf("%s: MBIST_STATUS changed to %s %0d cycles later", where, status_text(again), SETTLE_CYCLES));
    $display("%s, %s first: regions released on edges%s, beat taken on edge %0d, %s, MBIST_STATUS %s", where,
             first ? "Viterbi" : "turbo", released, accept_edge, outcome, status_text(status));
  endtask

  // MAIN
  initial begin : main
    logic [31:0] ignored;
    int          round;
    logic        requested;
    read_vectors("tb/vectors/reset_after");
    $display("case %s: offsets %0d to %0d", case_name, FIRST_OFFSET, LAST_OFFSET);

    // POWER-ON
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD);
    trst_n = 1'b1;
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    tap_step(1'b0, 1'b0, ignored);
    tap_ir(IR_MBIST_CTRL);

    // REQUEST ROUND
    // The link polls all the time, so a start waits for the next request. The start's shift begins each
    // tck cycle of one round after a request rises, against every release offset.
    @(posedge dut.u_test.u_link_tck.req);
    round = 0;
    requested = 1'b1;
    while (round < 64) begin
      @(posedge tck);
      round++;
      if (dut.u_test.u_link_tck.req && !requested)
        break;
      requested = dut.u_test.u_link_tck.req;
    end
    $display("case %s: request round of %0d tck cycles", case_name, round);

    for (int phase = 0; phase < round; phase++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        trial(phase, offset, (phase + offset) % 2);
    $display("case %s: %0d trials, %0d with the start taken after the release, %0d with it cut off", case_name,
             round * (LAST_OFFSET - FIRST_OFFSET + 1), taken_trials, cut_trials);
    if (taken_trials == 0 || cut_trials == 0)
      fail("the sweep did not cross the start's arrival");
    finish();
  end

endmodule
