// Test logic: TAP, memory BIST controller and the handshake between tck and clk.
module chdec_test (
  // TAP
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // CLOCK, RESET AND MODE
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,   // unused: trst_n is taken straight, so nothing here needs a scan bypass
  /* verilator lint_on UNUSEDSIGNAL */

  // DECODER
  input  logic        decoder_idle,
  output logic        mbist_active,
  output logic        mbist_clear,

  // BROADCAST TO THE CORES
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_port_b,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [19:0] bist_fail
);

  logic        ctrl_write;
  logic [1:0]  ctrl_data;
  logic [24:0] tap_status;
  logic        req;
  logic        cmd_start;
  logic        cmd_clear;
  logic        cmd_start_after;
  logic        cmd_clear_after;
  logic        ack;
  logic [23:0] snapshot;
  logic        start;
  logic        clear;
  logic [23:0] mbist_status;

  // TCK DOMAIN
  chdec_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .status     (tap_status),
    .ctrl_write (ctrl_write),
    .ctrl_data  (ctrl_data)
  );

  chdec_test_link_tck u_link_tck (
    .tck             (tck),
    .trst_n          (trst_n),
    .ctrl_write      (ctrl_write),
    .ctrl_data       (ctrl_data),
    .status          (tap_status),
    .req             (req),
    .cmd_start       (cmd_start),
    .cmd_clear       (cmd_clear),
    .cmd_start_after (cmd_start_after),
    .cmd_clear_after (cmd_clear_after),
    .ack             (ack),
    .snapshot        (snapshot)
  );

  // CLK DOMAIN
  chdec_test_link_clk u_link_clk (
    .clk             (clk),
    .rst_n           (rst_n),
    .req             (req),
    .cmd_start       (cmd_start),
    .cmd_clear       (cmd_clear),
    .cmd_start_after (cmd_start_after),
    .cmd_clear_after (cmd_clear_after),
    .ack             (ack),
    .snapshot        (snapshot),
    .start           (start),
    .clear           (clear),
    .status          (mbist_status)
  );

  chdec_mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .clear        (clear),
    .status       (mbist_status),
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

endmodule
