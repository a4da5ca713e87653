// March C- through the TAP on the whole cluster, checked at the pins only.
`timescale 1ns/1ps

module tb_mbist;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_CTRL = 4'b1000;
  localparam logic [3:0]  IR_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1D3C_0001;
  localparam int          MARCH_OPS = 20480;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;
  logic test_mode = 1'b1;

  // Both resets fall at 1 ns, so that every asynchronous reset sees an edge. The reset synchronisers start
  // from random values too, and one that starts low gives its flops no edge, so a flop behind a clock gate
  // that is closed in reset would keep its start value, which the cells' level-sensitive clear never
  // allows. test_mode takes rst_n straight through every synchroniser, so it is held high until 2 ns, with
  // rst_n low and before the first clock edge.
  initial begin
    #1;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #1;
    test_mode = 1'b0;
  end

  always #5 clk = ~clk;
  always #20 tck = ~tck;

  // PINS
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ctl_done;
  logic        ctl_error;
  logic [20:0] scan_out;

  chdec_cluster u_cluster (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (64'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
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
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  int errors = 0;
  bit pins_armed = 0;       // SRAM pin checks on

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t %s", $time, message);
      errors++;
    end
  endtask

  // STREAM HOLD
  // The longest stretch of s_axis_tready low, and any output beat or flag.
  int held = 0;
  int held_longest = 0;
  int outputs = 0;

  always @(posedge clk) begin
    if (rst_n && !s_axis_tready) begin
      held <= held + 1;
      if (held + 1 > held_longest) begin
        held_longest <= held + 1;
      end
    end else begin
      held <= 0;
    end
    if (rst_n && (m_axis_tvalid || ctl_done || ctl_error)) begin
      outputs <= outputs + 1;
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

  task automatic ir_load(input logic [3:0] value);
    logic unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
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

  // SEQUENCE
  initial begin
    logic [19:0] expected_flags;
    logic [31:0] out;
    logic [24:0] status;
    logic [24:0] expected;
    int          ready_after;
    realtime     started;

    if (!$value$plusargs("expect_flags=%h", expected_flags)) begin
      $display("ERROR no +expect_flags given");
      $finish;
    end
    expected = {expected_flags, 5'b00010} | ((expected_flags != '0) ? 25'd4 : 25'd0);

    // Both resets at their minimum length and more.
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b1;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    pins_armed = 1;
    repeat (20) @(posedge clk);
    tap_step(1'b0, 1'b0, out[0]);

    dr_scan(32, '0, out);
    check(out == IDCODE, $sformatf("IDCODE %h", out));

    ir_load(IR_STATUS);
    dr_scan(25, '0, out);
    check(out[24:0] == '0, $sformatf("MBIST_STATUS after reset %h", out[24:0]));
    check(s_axis_tready === 1'b1, "s_axis_tready low with the cluster idle");

    // RUN
    ir_load(IR_CTRL);
    dr_scan(2, 32'd1, out);
    started = $realtime;
    ir_load(IR_STATUS);
    dr_scan(25, '0, out);
    status = out[24:0];
    while ((status[0] || !status[1]) && $realtime - started < 400_000.0) begin
      dr_scan(25, '0, out);
      status = out[24:0];
    end
    $display("MBIST_STATUS %h after %0.1f us", status, ($realtime - started) / 1000.0);
    check(status == expected, $sformatf("MBIST_STATUS %h, expected %h", status, expected));
    check(held_longest >= MARCH_OPS, $sformatf("s_axis_tready low for %0d cycles at most", held_longest));
    check(outputs == 0, "output beats or flags during MBIST");

    // The decoder takes beats again once MBIST has ended.
    ready_after = 0;
    while (s_axis_tready !== 1'b1 && ready_after < 1000) begin
      @(posedge clk);
      ready_after++;
    end
    check(s_axis_tready === 1'b1, "s_axis_tready stayed low after MBIST");

    if (errors == 0) begin
      $display("MBIST PASS flags %h", status[24:5]);
    end else begin
      $display("MBIST FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR time-out");
    $display("MBIST FAIL with a time-out");
    $finish;
  end

endmodule
