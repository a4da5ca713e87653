// Order of closely spaced MBIST_CTRL commands, checked against an in-order model of MBIST_STATUS.
`timescale 1ns/1ps

module tb_order;

  localparam logic [3:0] IR_CTRL = 4'b1000;
  localparam logic [3:0] IR_STATUS = 4'b1001;

  localparam logic [24:0] RUNNING = 25'd1;
  localparam logic [24:0] DONE = 25'd2;
  localparam logic [24:0] FAIL = 25'd4;
  localparam logic [24:0] ABORTED = 25'd8;
  localparam logic [24:0] BUSY = 25'd16;
  localparam logic [24:0] FLAGS = {20'hFFFFF, 5'd0};

  localparam logic [1:0] START = 2'b01;
  localparam logic [1:0] CLEAR = 2'b10;
  localparam logic [1:0] BOTH = 2'b11;

  localparam int SETTLE = 20;          // tck cycles from an Update-DR to a Capture-DR that shows it
  localparam int IR_TO_CAPTURE = 11;   // Update-DR to Capture-DR through an IR scan, tck cycles
  localparam int RANDOM_SEQUENCES = 400;

  // CLOCKS
  // Before each sequence one high phase of tck is stretched by part of a clk period, so that the phase
  // between the clocks changes from one sequence to the next.
  logic    clk = 1'b0;
  logic    tck = 1'b0;
  realtime tck_stretch = 0.0;

  always #5 clk = ~clk;

  always begin
    #20;
    tck = 1'b1;
    #(20.0 + tck_stretch);
    tck_stretch = 0.0;
    tck = 1'b0;
  end

  // DEVICE
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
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
  logic [19:0] bist_fail = '0;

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
    .bist_fail    (bist_fail)
  );

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t %s", $time, message);
      errors++;
    end
  endtask

  // RUN COUNT
  int   runs = 0;
  int   clk_cycle = 0;
  int   run_start = 0;   // clk cycle of the last bist_en rise
  logic bist_en_last = 1'b0;

  always @(posedge clk) begin
    clk_cycle++;
    if (bist_en === 1'b1 && bist_en_last !== 1'b1) begin
      runs++;
      run_start = clk_cycle;
    end
    bist_en_last <= bist_en;
  end

  // TAP DRIVER
  typedef enum int {
    TLR, RTI, SEL_DR, CAP_DR, SHIFT_DR, EX1_DR, PAUSE_DR, EX2_DR, UPD_DR,
    SEL_IR, CAP_IR, SHIFT_IR, EX1_IR, PAUSE_IR, EX2_IR, UPD_IR
  } tap_t;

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

  tap_t state = TLR;
  int   cycle = 0;           // tck rising edges
  int   update_cycle = 0;    // cycle in which the TAP entered the last Update-DR
  int   capture_cycle = 0;   // and the last Capture-DR

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    state = tap_next(state, tms_value);
    cycle++;
  endtask

  // From Run-Test/Idle or either Update state, through the given number of Run-Test/Idle cycles.
  task automatic select_dr(input int idle_cycles);
    logic unused;
    check(state == RTI || state == UPD_DR || state == UPD_IR, $sformatf("Select-DR-Scan from %s", state.name()));
    repeat (idle_cycles) begin
      step(1'b0, 1'b0, unused);
    end
    step(1'b1, 1'b0, unused);
  endtask

  // Select-DR-Scan to Update-IR.
  task automatic ir_shift(input logic [3:0] value);
    logic [3:0] captured;
    logic       unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, value[i], captured[i]);
    end
    step(1'b1, 1'b0, unused);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  // Select-DR-Scan to Update-DR.
  task automatic dr_shift(input int length, input logic [24:0] value, output logic [24:0] out);
    logic unused;
    out = '0;
    step(1'b0, 1'b0, unused);
    capture_cycle = cycle;
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, value[i], out[i]);
    end
    step(1'b1, 1'b0, unused);
    update_cycle = cycle;
  endtask

  // tms stays low in Run-Test/Idle, so the TAP holds still while the bench waits.
  task automatic park();
    logic unused;
    step(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(input int idle_cycles, output logic [24:0] status);
    select_dr(idle_cycles);
    dr_shift(25, '0, status);
    park();
  endtask

  // MODEL
  // Memory flags set before a run are not compared again until a clear, because a run may or may not
  // clear them.
  logic [24:0] model_value = '0;
  logic [24:0] model_known = '1;

  function automatic void model_command(input logic [1:0] command, input logic idle);
    if (model_value[0]) begin
      return;
    end
    if (command[1]) begin
      model_value = '0;
      model_known = '1;
    end
    if (command[0] && !idle) begin
      model_value |= BUSY;
    end else if (command[0]) begin
      model_known = ~FLAGS | (model_known & ~model_value);
      model_value = RUNNING;
    end
  endfunction

  function automatic void model_end(input logic [19:0] pattern);
    model_value = DONE | ((pattern != '0) ? FAIL : '0) | {pattern, 5'd0};
    model_known = model_known | {pattern, 5'd0};
  endfunction

  function automatic void model_abort();
    model_value = ABORTED;
    model_known = '1;
  endfunction

  // SEQUENCES
  int sequences = 0;
  int sequence_errors = 0;
  int run_sequences = 0;
  int aborts = 0;
  int flagged_runs = 0;

  function automatic string command_name(input logic [1:0] command);
    case (command)
      START:   return "S";
      CLEAR:   return "C";
      default: return "SC";
    endcase
  endfunction

  // Ends a run that the model holds as running, by waiting for its end or by rst_n.
  task automatic end_run(output logic [24:0] status, output string how);
    logic [19:0] pattern = '0;

    // rst_n at its minimum length or a few cycles more
    if ($urandom_range(0, 2) == 0) begin
      repeat ($urandom_range(0, 3000)) @(posedge clk);
      @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat ($urandom_range(10, 14)) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      aborts++;
      model_abort();
      read_status(40, status);
      how = "aborted by rst_n";
    end else begin
      // Collar flags rise only on reads, which begin with the second element, and stay high.
      if ($urandom_range(0, 2) == 0) begin
        int offset = $urandom_range(2000, 20000);
        pattern = 20'($urandom());
        wait (clk_cycle >= run_start + offset);
        #1;
        bist_fail = pattern;
        flagged_runs++;
      end
      wait_end(status);
      bist_fail = '0;
      model_end(pattern);
      how = $sformatf("run to its end with flags %h", pattern);
    end
  endtask

  task automatic wait_end(output logic [24:0] status);
    realtime deadline;
    wait (mbist_active === 1'b0);
    deadline = $realtime + 20000.0;
    read_status(0, status);
    while (status[0] && $realtime < deadline) begin
      read_status(0, status);
    end
  endtask

  function automatic void report(input string kind, input string text, input logic idle, input int lead,
                                 input realtime stretch, input realtime first_time,
                                 input logic [24:0] start_value, input logic [24:0] start_known);
    $display("ERROR sequence %0d (%s): %s, idle %0d, lead %0d, tck stretch %0.2f ns, first update at %0.1f ns",
             sequences, kind, text, idle, lead, stretch, first_time);
    $display("ERROR sequence %0d: start status %h under mask %h", sequences, start_value, start_known);
  endfunction

  task automatic run_sequence(input string kind, input logic [1:0] commands[$], input int spacing[$],
                              input logic idle, input int lead);
    logic [24:0] status;
    logic [24:0] start_value = model_value;
    logic [24:0] start_known = model_known;
    int          runs_before = runs;
    int          distance = $urandom_range(SETTLE, SETTLE + 6);
    int          last_update;
    realtime     first_time;
    bit          match;
    string       text = "";
    string       how = "";
    realtime     stretch = $urandom_range(0, 999) / 100.0;

    decoder_idle = idle;
    tck_stretch = stretch;

    // COMMANDS
    select_dr(lead);
    ir_shift(IR_CTRL);
    foreach (commands[i]) begin
      logic [24:0] unused;
      select_dr(spacing[i]);
      dr_shift(2, {23'd0, commands[i]}, unused);
      if (i == 0) begin
        first_time = $realtime;
      end
      model_command(commands[i], idle);
      text = {text, (i == 0) ? "" : $sformatf(" +%0d ", spacing[i]), command_name(commands[i])};
    end
    last_update = update_cycle;

    // STATUS
    select_dr(distance - IR_TO_CAPTURE);
    ir_shift(IR_STATUS);
    select_dr(0);
    dr_shift(25, '0, status);
    park();
    check(capture_cycle - last_update >= SETTLE, "capture too early");

    sequences++;
    match = ((status ^ model_value) & model_known) == '0 && runs - runs_before == int'(model_value[0]);
    if (!match) begin
      report(kind, text, idle, lead, stretch, first_time, start_value, start_known);
      $display("ERROR sequence %0d: capture %0d tck after the last update, status %h, expected %h under mask %h",
               sequences, capture_cycle - last_update, status, model_value, model_known);
      $display("ERROR sequence %0d: %0d runs, expected %0d", sequences, runs - runs_before, model_value[0]);
    end else if (model_value[0]) begin
      run_sequences++;
      end_run(status, how);
      match = ((status ^ model_value) & model_known) == '0;
      if (!match) begin
        report(kind, text, idle, lead, stretch, first_time, start_value, start_known);
        $display("ERROR sequence %0d: %s: status %h, expected %h under mask %h",
                 sequences, how, status, model_value, model_known);
      end
    end

    // A mismatch restarts the model from what the device shows, so that each sequence counts alone.
    if (!match) begin
      sequence_errors++;
      wait_end(status);
      model_value = status;
      model_known = '1;
    end
    check(bist_en === 1'b0, "bist_en left high after a sequence");
  endtask

  // DIRECTED
  // Every case runs back to back, with the decoder busy and idle, after lead-ins of 0 to 5 tck cycles.
  string directed[] = '{
    "S C", "C S", "S C S", "S C S C", "C S C", "SC C", "C SC", "S SC", "SC S", "SC SC",
    "S S", "C C", "S C C", "S S C", "C S S", "SC C S", "S C SC", "C S C S", "S C S C S", "SC C SC C"
  };

  task automatic run_directed();
    foreach (directed[d]) begin
      logic [1:0] commands[$];
      int         spacing[$];
      string      word = "";
      string      text = {directed[d], " "};
      for (int c = 0; c < text.len(); c++) begin
        if (text[c] != " ") begin
          word = {word, string'(text[c])};
        end else begin
          commands.push_back((word == "S") ? START : (word == "C") ? CLEAR : BOTH);
          spacing.push_back(0);
          word = "";
        end
      end
      for (int idle = 0; idle < 2; idle++) begin
        for (int lead = 0; lead < 6; lead++) begin
          run_sequence("directed", commands, spacing, idle[0], lead);
        end
      end
    end
  endtask

  // RANDOM
  task automatic run_random(input int count);
    repeat (count) begin
      logic [1:0] commands[$];
      int         spacing[$];
      commands.push_back(2'($urandom_range(1, 3)));
      spacing.push_back(0);
      repeat ($urandom_range(1, 4)) begin
        commands.push_back(2'($urandom_range(1, 3)));
        spacing.push_back($urandom_range(0, 1) ? 0 : $urandom_range(0, 12));
      end
      run_sequence("random", commands, spacing, $urandom_range(0, 3) == 0, $urandom_range(0, 15));
    end
  endtask

  // SEQUENCE
  initial begin
    logic [24:0] status;
    int          count;
    if (!$value$plusargs("sequences=%d", count)) begin
      count = RANDOM_SEQUENCES;
    end

    // Both resets, then the status after them.
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    step(1'b0, 1'b0, status[0]);
    select_dr(0);
    ir_shift(IR_STATUS);
    read_status(0, status);
    check(status == '0, $sformatf("status after reset %h", status));

    run_directed();
    run_random(count);

    $display("NOTE order: %0d sequences, %0d with a run (%0d aborted, %0d with flags), %0d mismatched",
             sequences, run_sequences, aborts, flagged_runs, sequence_errors);
    $display("RESULT %0d passed, %0d failed", sequences - sequence_errors, sequence_errors + errors);
    $finish;
  end

  initial begin
    #500ms;
    $display("ERROR time-out");
    $display("RESULT 0 passed, 1 failed");
    $finish;
  end

endmodule
