// Unit bench of the test logic: TAP, MBIST controller, handshakes and collars on real SRAM wrappers.
`timescale 1ns/1ps

module tb_test;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_CTRL = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1D3C_0001;

  localparam logic [24:0] RUNNING = 25'd1;
  localparam logic [24:0] DONE = 25'd2;
  localparam logic [24:0] FAIL = 25'd4;
  localparam logic [24:0] ABORTED = 25'd8;
  localparam logic [24:0] BUSY = 25'd16;

  localparam int MARCH_OPS = 20480;
  localparam int LATE_FLAG = 30;   // cycles from the last operation at the controller to its fail flag

  // CLOCKS
  // tck runs at 40.7 ns so that its phase against clk moves from one handshake to the next.
  logic clk = 1'b0;
  logic tck = 1'b0;

  always #5 clk = ~clk;
  always #20.35 tck = ~tck;

  // DEVICE
  logic        rst_n = 1'b1;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        decoder_idle = 1'b1;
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
  logic [4:0]  core_fail;
  logic [14:0] other_fail = '0;

  chdec_test u_dut (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .decoder_idle (decoder_idle),
    .mbist_active (mbist_active),
    .mbist_clear  (mbist_clear),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_port_b  (bist_port_b),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    ({other_fail, core_fail})
  );

  tb_core u_core (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_port_b (bist_port_b),
    .bist_cmp    (bist_cmp),
    .bist_clear  (bist_clear),
    .bist_fail   (core_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t %s", $time, message);
      errors++;
    end
  endtask

  // RESET TRACKING
  int  since_reset = 0;
  logic checking;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 0;
    end else if (since_reset < 1000) begin
      since_reset <= since_reset + 1;
    end
  end

  assign checking = rst_n && (since_reset > 2);

  // MEN AROUND EVERY ENABLE CHANGE
  int men_errors[4];

  tb_men_check #(.NAME("broadcast")) u_check_broadcast (
    .clk (clk), .checking (checking), .en (bist_en), .men (bist_men), .errors (men_errors[0]));
  tb_men_check #(.NAME("LLR")) u_check_llr (
    .clk (clk), .checking (checking), .en (u_core.llr_bist_en), .men (u_core.llr_a_men),
    .errors (men_errors[1]));
  tb_men_check #(.NAME("AP_EVEN")) u_check_ap (
    .clk (clk), .checking (checking), .en (u_core.ap_bist_en), .men (u_core.ap_a_men || u_core.ap_b_men),
    .errors (men_errors[2]));
  tb_men_check #(.NAME("FM0")) u_check_fm (
    .clk (clk), .checking (checking), .en (u_core.fm_bist_en), .men (u_core.fm_a_men),
    .errors (men_errors[3]));

  // RUN MONITOR
  int  runs_started = 0;
  int  run_en_cycles;
  int  run_active_cycles;
  int  run_ops;
  int  run_llr;
  int  run_llr_b;
  int  run_ap_a;
  int  run_ap_b;
  int  run_fm;
  int  run_fm_b;
  int  run_clear_pulses;
  int  last_active_cycles;
  int  ap_writes_b;
  logic bist_en_last = 1'b0;
  logic active_last = 1'b0;
  logic clear_last = 1'b0;

  always @(posedge clk) begin
    if (bist_en && !bist_en_last) begin
      runs_started++;
      run_en_cycles = 0;
      run_ops = 0;
      run_llr = 0;
      run_llr_b = 0;
      run_ap_a = 0;
      run_ap_b = 0;
      run_fm = 0;
      run_fm_b = 0;
      run_clear_pulses = 0;
      ap_writes_b = 0;
    end
    if (mbist_active && !active_last) begin
      run_active_cycles = 0;
    end
    if (mbist_active) begin
      run_active_cycles++;
    end
    if (!mbist_active && active_last) begin
      last_active_cycles = run_active_cycles;
    end
    if (bist_en) begin
      run_en_cycles++;
    end
    if (bist_men) begin
      run_ops++;
    end
    if (u_core.llr_a_men) begin
      run_llr++;
    end
    if (u_core.llr_b_men) begin
      run_llr_b++;
    end
    if (u_core.ap_a_men) begin
      run_ap_a++;
    end
    if (u_core.ap_b_men) begin
      run_ap_b++;
    end
    if (u_core.ap_b_men && u_core.ap_b_we) begin
      ap_writes_b++;
    end
    if (u_core.fm_a_men) begin
      run_fm++;
    end
    if (u_core.fm_b_men) begin
      run_fm_b++;
    end
    if (mbist_clear) begin
      run_clear_pulses++;
    end

    if (checking) begin
      check(!(u_core.ap_a_men && u_core.ap_b_men), "both ports of AP_EVEN in one cycle");
      check(!bist_en || mbist_active, "bist_en without mbist_active");
      check(!u_core.llr_bist_en || mbist_active, "LLR in BIST mode without mbist_active");
      check(!mbist_clear || mbist_active, "mbist_clear without mbist_active");
      check(!clear_last || !mbist_active, "mbist_active stayed high after mbist_clear");
      check(mbist_active || !active_last || clear_last || !en_since_active,
            "mbist_active fell without mbist_clear after a run had started");
    end

    bist_en_last <= bist_en;
    active_last <= mbist_active;
    clear_last <= mbist_clear;
  end

  // Start commands that reach the controller, whatever it makes of them.
  int starts_taken = 0;

  always @(posedge clk) begin
    if (u_dut.u_link_clk.start) begin
      starts_taken++;
    end
  end

  // mbist_active may fall without mbist_clear only when the arming check finds the decoder busy.
  logic en_since_active = 1'b0;

  always @(posedge clk) begin
    if (mbist_active && !active_last) begin
      en_since_active <= 1'b0;
    end else if (bist_en) begin
      en_since_active <= 1'b1;
    end
  end

  // TAP MODEL
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_t;

  tap_t model_state = TLR;

  function automatic tap_t tap_next(input tap_t s, input logic m);
    case (s)
      TLR:      return m ? TLR : RTI;
      RTI:      return m ? SEL_DR : RTI;
      SEL_DR:   return m ? SEL_IR : CAP_DR;
      CAP_DR:   return m ? EX1_DR : SHIFT_DR;
      SHIFT_DR: return m ? EX1_DR : SHIFT_DR;
      EX1_DR:   return m ? UPD_DR : PAUSE_DR;
      PAUSE_DR: return m ? EX2_DR : PAUSE_DR;
      EX2_DR:   return m ? UPD_DR : SHIFT_DR;
      UPD_DR:   return m ? SEL_DR : RTI;
      SEL_IR:   return m ? TLR : CAP_IR;
      CAP_IR:   return m ? EX1_IR : SHIFT_IR;
      SHIFT_IR: return m ? EX1_IR : SHIFT_IR;
      EX1_IR:   return m ? UPD_IR : PAUSE_IR;
      PAUSE_IR: return m ? EX2_IR : PAUSE_IR;
      EX2_IR:   return m ? UPD_IR : SHIFT_IR;
      default:  return m ? SEL_DR : RTI;
    endcase
  endfunction

  // TDO is checked at every rising edge against the state that the cycle held.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      model_state <= TLR;
    end else begin
      if (model_state != SHIFT_DR && model_state != SHIFT_IR) begin
        check(tdo === 1'b0, $sformatf("tdo %b outside Shift-IR and Shift-DR", tdo));
      end
      check(int'(u_dut.u_tap.state) == int'(model_state), "TAP state differs from the model");
      model_state <= tap_next(model_state, tms);
    end
  end

  always @(negedge tck) begin
    #1;
    if (!trst_n) begin
      check(tdo === 1'b0, "tdo high while trst_n is low");
    end
  end

  // TAP DRIVER
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int cycles);
    logic unused;
    repeat (cycles) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic ir_scan(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic ir_load(input logic [3:0] value);
    logic [3:0] captured;
    ir_scan(value, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic dr_scan(input int length, input logic [31:0] value, output logic [31:0] out);
    logic unused;
    out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], out[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic mbist_command(input logic start, input logic clear);
    logic [31:0] unused;
    ir_load(IR_CTRL);
    dr_scan(2, {30'd0, clear, start}, unused);
  endtask

  task automatic read_status(output logic [24:0] status);
    logic [31:0] out;
    dr_scan(25, '0, out);
    status = out[24:0];
  endtask

  // Polls MBIST_STATUS (the instruction must be loaded) until the masked bits equal value.
  task automatic wait_status(input logic [24:0] mask, input logic [24:0] value, input int limit_us,
                             output logic [24:0] status);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status(status);
    while ((status & mask) != value && $realtime < deadline) begin
      read_status(status);
    end
    check((status & mask) == value, $sformatf("status %h, waited for %h under mask %h", status, value, mask));
  endtask

  // Polls until no run is going and the status holds an outcome.
  task automatic wait_outcome(input int limit_us, output logic [24:0] status);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    read_status(status);
    while (((status & RUNNING) != '0 || (status & (DONE | ABORTED | BUSY)) == '0) && $realtime < deadline) begin
      read_status(status);
    end
    check((status & RUNNING) == '0 && (status & (DONE | ABORTED | BUSY)) != '0,
          $sformatf("no outcome in the status %h", status));
  endtask

  task automatic settle_and_clear();
    logic [24:0] status;
    ir_load(IR_STATUS);
    wait_status(RUNNING, '0, 400, status);
    mbist_command(1'b0, 1'b1);
    ir_load(IR_STATUS);
    wait_status('1, '0, 20, status);
  endtask

  task automatic clk_reset(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tap_reset(input int cycles);
    #1;
    trst_n = 1'b0;
    repeat (cycles) begin
      @(posedge tck);
    end
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
  endtask

  // Checks the counts of the last completed run.
  task automatic check_run_counts();
    check(run_ops == MARCH_OPS, $sformatf("%0d operations, expected %0d", run_ops, MARCH_OPS));
    check(run_llr == 512 * 10, $sformatf("LLR %0d accesses, expected %0d", run_llr, 512 * 10));
    check(run_llr_b == 0, "LLR port B used");
    check(run_ap_a == 1024 * 10, $sformatf("AP_EVEN port A %0d accesses", run_ap_a));
    check(run_ap_b == 1024 * 10, $sformatf("AP_EVEN port B %0d accesses", run_ap_b));
    check(ap_writes_b == 1024 * 5, $sformatf("AP_EVEN port B %0d writes", ap_writes_b));
    check(run_fm == 64 * 10, $sformatf("FM0 %0d accesses, expected %0d", run_fm, 64 * 10));
    check(run_fm_b == 0, "FM0 port B used");
    check(run_clear_pulses == 1, $sformatf("%0d mbist_clear pulses", run_clear_pulses));
    check(men_errors.sum() == 0, "MEN rule broken");
  endtask

  // TESTS
  int passed = 0;
  int failed = 0;

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  task automatic test_reset_values();
    int start_errors = errors;
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (4) @(posedge tck);
    check(tdo === 1'b0, "tdo during trst_n");
    check(mbist_active === 1'b0 && mbist_clear === 1'b0, "decoder controls during rst_n");
    check({bist_en, bist_men, bist_we, bist_addr, bist_data, bist_port_b, bist_cmp, bist_clear} === '0,
          "broadcast during rst_n");
    check(u_core.llr_bist_en === 1'b0 && u_core.ap_bist_en === 1'b0 && u_core.fm_bist_en === 1'b0,
          "wrapper BIST_EN during rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(mbist_active === 1'b0 && bist_en === 1'b0, "MBIST active after reset");
    finish_test("reset_values", start_errors);
  endtask

  task automatic test_idcode();
    int start_errors = errors;
    logic [31:0] out;
    logic [3:0] captured;
    tap_step(1'b0, 1'b0, out[0]);
    dr_scan(32, 32'hFFFF_FFFF, out);
    check(out == IDCODE, $sformatf("IDCODE after reset %h", out));
    ir_scan(IR_IDCODE, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR %b", captured));
    dr_scan(32, '0, out);
    check(out == IDCODE, $sformatf("IDCODE %h", out));
    ir_load(IR_BYPASS);
    tap_reset_by_tms();
    dr_scan(32, '0, out);
    check(out == IDCODE, $sformatf("IDCODE after Test-Logic-Reset by TMS %h", out));
    finish_test("idcode", start_errors);
  endtask

  task automatic test_bypass();
    int start_errors = errors;
    logic [31:0] out;
    logic [3:0] codes[5] = '{4'b1111, 4'b0000, 4'b0101, 4'b1010, 4'b0111};
    foreach (codes[c]) begin
      ir_load(codes[c]);
      dr_scan(16, 32'h0000_B5A3, out);
      check(out[15:0] == 16'h6B46, $sformatf("BYPASS with IR %b gave %h", codes[c], out[15:0]));
    end
    ir_load(IR_CTRL);
    dr_scan(2, '0, out);
    check(out[1:0] == 2'b00, "MBIST_CTRL captures 00");
    finish_test("bypass", start_errors);
  endtask

  task automatic test_status_after_reset();
    int start_errors = errors;
    logic [24:0] status;
    ir_load(IR_STATUS);
    read_status(status);
    check(status == '0, $sformatf("status after reset %h", status));
    finish_test("status_after_reset", start_errors);
  endtask

  task automatic run_and_wait(output logic [24:0] status, output realtime latency);
    realtime started;
    mbist_command(1'b1, 1'b0);
    started = $realtime;
    ir_load(IR_STATUS);
    wait_status(RUNNING | DONE, DONE, 400, status);
    latency = $realtime - started;
  endtask

  task automatic test_pass_run();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    realtime latency;
    run_and_wait(status, latency);
    check(status == DONE, $sformatf("passing run status %h", status));
    check(runs_started == runs_before + 1, "not exactly one run");
    check_run_counts();
    $display("FIGURE run_active_cycles %0d", last_active_cycles);
    $display("FIGURE run_bist_en_cycles %0d", run_en_cycles);
    $display("FIGURE run_operations %0d", run_ops);
    $display("FIGURE start_to_done_status_ns %0.0f", latency);
    finish_test("pass_run", start_errors);
  endtask

  task automatic test_flag_map();
    int start_errors = errors;
    logic [24:0] status;
    logic [14:0] pattern = 15'b100_0010_0100_0001;
    logic [14:0] late = 15'b000_0000_0000_0010;
    realtime latency;
    fork
      begin
        wait (bist_en === 1'b1);
        repeat (3000) @(posedge clk);
        other_fail = pattern;
        repeat (10) @(posedge clk);
        other_fail = '0;
      end
      begin
        // A flag that arrives LATE_FLAG cycles after the last operation left the controller.
        wait (bist_port_b === 1'b1);
        @(posedge clk iff bist_men === 1'b0);
        repeat (LATE_FLAG - 2) @(posedge clk);
        #1;
        other_fail = late;
        @(posedge clk);
        #1;
        other_fail = '0;
      end
      run_and_wait(status, latency);
    join
    check(status == ({pattern | late, 10'b0} | FAIL | DONE),
          $sformatf("flag map status %h, expected %h", status, {pattern | late, 10'b0} | FAIL | DONE));
    mbist_command(1'b0, 1'b1);
    ir_load(IR_STATUS);
    wait_status('1, '0, 20, status);
    run_and_wait(status, latency);
    check(status == DONE, $sformatf("run after a failing one %h", status));
    finish_test("flag_map_and_clear", start_errors);
  endtask

  task automatic test_busy();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    realtime latency;

    // Decoder busy at the start.
    decoder_idle = 1'b0;
    mbist_command(1'b1, 1'b0);
    ir_load(IR_STATUS);
    wait_status(BUSY, BUSY, 20, status);
    check(status == (BUSY | DONE), $sformatf("busy at start %h", status));
    check(mbist_active === 1'b0, "mbist_active with a busy decoder");

    // Decoder busy during the arming cycles.
    decoder_idle = 1'b1;
    mbist_command(1'b0, 1'b1);
    ir_load(IR_STATUS);
    wait_status('1, '0, 20, status);
    fork
      begin
        wait (mbist_active === 1'b1);
        repeat (5) @(posedge clk);
        decoder_idle = 1'b0;
        repeat (2) @(posedge clk);
        decoder_idle = 1'b1;
      end
      begin
        mbist_command(1'b1, 1'b0);
        ir_load(IR_STATUS);
        wait_status(BUSY, BUSY, 20, status);
      end
    join
    check(status == BUSY, $sformatf("busy during arming %h", status));
    check(runs_started == runs_before, "a run started with a busy decoder");
    check(mbist_active === 1'b0, "mbist_active after the arming check failed");

    // Idle again: the start runs and clears busy.
    run_and_wait(status, latency);
    check(status == DONE, $sformatf("run after busy %h", status));
    check(runs_started == runs_before + 1, "not one run after busy");
    finish_test("busy", start_errors);
  endtask

  task automatic test_commands_while_running();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    logic [14:0] pattern = 15'b000_0000_0001_0000;
    mbist_command(1'b1, 1'b0);
    ir_load(IR_STATUS);
    wait_status(RUNNING, RUNNING, 20, status);
    wait (bist_en === 1'b1);
    repeat (3000) @(posedge clk);
    other_fail = pattern;
    repeat (4) @(posedge clk);
    other_fail = '0;
    mbist_command(1'b1, 1'b0);
    mbist_command(1'b0, 1'b1);
    mbist_command(1'b1, 1'b1);
    ir_load(IR_STATUS);
    wait_status(RUNNING | DONE, DONE, 400, status);
    check(status == ({pattern, 10'b0} | FAIL | DONE), $sformatf("status after ignored commands %h", status));
    check(runs_started == runs_before + 1, "a start while running started another run");
    settle_and_clear();
    finish_test("commands_while_running", start_errors);
  endtask

  task automatic test_rst_n_during_run();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    realtime latency;
    mbist_command(1'b1, 1'b0);
    wait (bist_en === 1'b1);
    repeat (5000) @(posedge clk);
    ir_load(IR_STATUS);
    wait_status(RUNNING, RUNNING, 5, status);
    clk_reset(8);
    check(bist_en === 1'b0 && mbist_active === 1'b0, "MBIST still active after rst_n");
    check(u_core.llr_bist_en === 1'b0 && u_core.ap_bist_en === 1'b0 && u_core.fm_bist_en === 1'b0,
          "wrapper still in BIST mode after rst_n");
    wait_status(RUNNING | ABORTED, ABORTED, 20, status);
    check(status == ABORTED, $sformatf("status after rst_n %h", status));
    repeat (30000) @(posedge clk);
    check(runs_started == runs_before + 1, "the run restarted after rst_n");
    run_and_wait(status, latency);
    check(status == DONE, $sformatf("run after abort %h", status));
    check_run_counts();
    finish_test("rst_n_during_run", start_errors);
  endtask

  task automatic test_trst_n_during_run();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    logic [31:0] out;
    mbist_command(1'b1, 1'b0);
    wait (bist_en === 1'b1);
    repeat (5000) @(posedge clk);
    @(posedge tck);
    tap_reset(2);
    check(bist_en === 1'b1, "trst_n stopped the run");
    tap_step(1'b0, 1'b0, out[0]);
    dr_scan(32, '0, out);
    check(out == IDCODE, $sformatf("IDCODE right after trst_n %h", out));
    ir_load(IR_STATUS);
    wait_status(RUNNING, RUNNING, 5, status);
    wait_status(RUNNING | DONE, DONE, 400, status);
    check(status == DONE, $sformatf("status after trst_n during the run %h", status));
    check(runs_started == runs_before + 1, "not exactly one run");
    check_run_counts();
    finish_test("trst_n_during_run", start_errors);
  endtask

  task automatic test_both_resets();
    int start_errors = errors;
    int runs_before = runs_started;
    logic [24:0] status;
    realtime latency;
    mbist_command(1'b1, 1'b0);
    wait (bist_en === 1'b1);
    repeat (1000) @(posedge clk);
    fork
      clk_reset(8);
      tap_reset(2);
    join
    tap_step(1'b0, 1'b0, status[0]);
    ir_load(IR_STATUS);
    read_status(status);
    check(status == '0, $sformatf("status after both resets %h", status));
    repeat (2000) @(posedge clk);
    check(runs_started == runs_before + 1, "a run started after both resets");
    run_and_wait(status, latency);
    check(status == DONE, $sformatf("run after both resets %h", status));
    finish_test("both_resets", start_errors);
  endtask

  // A reset in each clk cycle from the MBIST_CTRL update to well past the end of its handshake.
  task automatic test_rst_n_sweep();
    int start_errors = errors;
    int outcomes[3] = '{0, 0, 0};
    logic [24:0] status;
    for (int k = 0; k < 160; k++) begin
      int runs_before;
      int starts_before;
      settle_and_clear();
      runs_before = runs_started;
      starts_before = starts_taken;
      mbist_command(1'b1, 1'b0);
      repeat (k) @(posedge clk);
      clk_reset(8);
      ir_load(IR_STATUS);
      wait_outcome(400, status);
      check(runs_started - runs_before <= 1, $sformatf("rst_n at %0d: %0d runs", k, runs_started - runs_before));
      check(starts_taken - starts_before <= 1, $sformatf("rst_n at %0d: start taken %0d times", k,
                                                          starts_taken - starts_before));
      if (status & DONE) begin
        check(status == DONE, $sformatf("rst_n at %0d: status %h", k, status));
        check(runs_started == runs_before + 1, $sformatf("rst_n at %0d: done without a run", k));
        outcomes[0]++;
      end else begin
        check(status == ABORTED, $sformatf("rst_n at %0d: status %h", k, status));
        outcomes[(runs_started == runs_before) ? 1 : 2]++;
      end
      check(bist_en === 1'b0, "bist_en left high");
    end
    $display("NOTE rst_n sweep: %0d ran after the reset, %0d lost and reported aborted, %0d started and aborted",
             outcomes[0], outcomes[1], outcomes[2]);
    check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0, "the rst_n sweep missed an outcome");
    finish_test("rst_n_sweep", start_errors);
  endtask

  task automatic test_trst_n_sweep();
    int start_errors = errors;
    int outcomes[2] = '{0, 0};
    logic [24:0] status;
    logic [31:0] out;
    for (int k = 0; k < 160; k++) begin
      int runs_before;
      int starts_before;
      settle_and_clear();
      runs_before = runs_started;
      starts_before = starts_taken;
      mbist_command(1'b1, 1'b0);
      repeat (k) @(posedge clk);
      tap_reset(2);
      tap_step(1'b0, 1'b0, out[0]);
      dr_scan(32, '0, out);
      check(out == IDCODE, $sformatf("trst_n at %0d: IDCODE %h", k, out));
      ir_load(IR_STATUS);
      repeat (300) @(posedge clk);
      wait_status(RUNNING, '0, 400, status);
      check(runs_started - runs_before <= 1, $sformatf("trst_n at %0d: %0d runs", k, runs_started - runs_before));
      check(starts_taken - starts_before <= 1, $sformatf("trst_n at %0d: start taken %0d times", k,
                                                          starts_taken - starts_before));
      if (runs_started == runs_before) begin
        check(status == '0, $sformatf("trst_n at %0d: status %h without a run", k, status));
        outcomes[0]++;
      end else begin
        check(status == DONE, $sformatf("trst_n at %0d: status %h after the run", k, status));
        outcomes[1]++;
      end
    end
    $display("NOTE trst_n sweep: %0d starts lost, %0d ran once", outcomes[0], outcomes[1]);
    check(outcomes[0] > 0 && outcomes[1] > 0, "the trst_n sweep missed an outcome");
    finish_test("trst_n_sweep", start_errors);
  endtask

  task automatic test_fault(input logic [19:0] expected_flags);
    int start_errors = errors;
    logic [24:0] status;
    realtime latency;
    run_and_wait(status, latency);
    check(status == ({expected_flags, 5'b0} | FAIL | DONE),
          $sformatf("fault run status %h, expected %h", status, {expected_flags, 5'b0} | FAIL | DONE));
    check_run_counts();
    finish_test("fault", start_errors);
  endtask

  // SEQUENCE
  initial begin
    string which;
    logic [19:0] expected_flags;
    if (!$value$plusargs("tests=%s", which)) begin
      which = "all";
    end
    if (!$value$plusargs("expect_flags=%h", expected_flags)) begin
      expected_flags = '0;
    end

    test_reset_values();
    test_idcode();
    if (which == "all") begin
      test_bypass();
      test_status_after_reset();
      test_pass_run();
      test_flag_map();
      test_busy();
      test_commands_while_running();
      test_rst_n_during_run();
      test_trst_n_during_run();
      test_both_resets();
      test_rst_n_sweep();
      test_trst_n_sweep();
    end else if (which == "fault") begin
      test_fault(expected_flags);
    end else begin
      $display("ERROR unknown test list %s", which);
      failed++;
    end

    if (errors != 0 && failed == 0) begin
      failed++;
    end
    $display("RESULT %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("ERROR time-out");
    $display("RESULT %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
