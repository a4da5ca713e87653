// tck side of the MBIST command and status handshake.
module chdec_test_link_tck (
  input  logic        tck,
  input  logic        trst_n,

  // TAP
  input  logic        ctrl_write,
  input  logic [1:0]  ctrl_data,     // bit 0 start, bit 1 clear
  output logic [24:0] status,        // MBIST_STATUS

  // TO CLK
  output logic        req,
  output logic        cmd_start,     // held with req
  output logic        cmd_clear,

  // FROM CLK
  input  logic        ack,
  input  logic [23:0] snapshot       // {memory_fail, busy, fail, done, running}, held while ack is high
);

  logic        ack_sync;
  logic [1:0]  settle;
  logic        ready;
  logic        pending_start;
  logic        pending_clear;
  logic        want_start;
  logic        want_clear;
  logic        send;
  logic        receive;
  logic [23:0] mirror;
  logic        mirrored;
  logic        seen_running;
  logic        aborted;
  logic        aborted_next;
  logic        start_lost;

  chdec_sync u_ack_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // SYNCHRONISER SETTLING
  // The synchroniser reads 0 for two cycles after reset, whatever ack is.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      settle <= 2'd0;
    end else if (!ready) begin
      settle <= settle + 2'd1;
    end
  end

  assign ready = (settle == 2'd3);

  // COMMANDS
  // The link polls all the time: every round returns a fresh status, with or without a command.
  assign want_start = pending_start || (ctrl_write && ctrl_data[0]);
  assign want_clear = pending_clear || (ctrl_write && ctrl_data[1]);
  assign send = ready && !req && !ack_sync;
  assign receive = req && ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pending_start <= 1'b0;
      pending_clear <= 1'b0;
      req <= 1'b0;
    end else begin
      pending_start <= want_start && !send;
      pending_clear <= want_clear && !send;

      if (send) begin
        req <= 1'b1;
      end else if (receive) begin
        req <= 1'b0;
      end
    end
  end

  // The command has no reset, so that trst_n never changes it while the clk side may be taking it. It is
  // read only after a send has loaded it.
  always_ff @(posedge tck) begin
    if (send) begin
      cmd_start <= want_start;
      cmd_clear <= want_clear;
    end
  end

  // STATUS MIRROR
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mirror <= '0;
      mirrored <= 1'b0;
    end else begin
      if (receive) begin
        mirror <= snapshot;
      end
      mirrored <= receive;
    end
  end

  // ABORT DETECTION
  // The clk side cannot keep its status through rst_n. A round that finds no run, no result and no busy
  // flag after a run was seen, or after a start was sent, means that rst_n cut the run or the start off.
  assign start_lost = (seen_running || cmd_start) && !mirror[0] && !mirror[1] && !mirror[3];

  always_comb begin
    aborted_next = aborted;
    if (cmd_clear) begin
      aborted_next = 1'b0;
    end
    if (mirror[0]) begin
      aborted_next = 1'b0;
    end else if (start_lost && !(cmd_clear && !cmd_start)) begin
      aborted_next = 1'b1;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      seen_running <= 1'b0;
      aborted <= 1'b0;
    end else if (mirrored) begin
      seen_running <= mirror[0];
      aborted <= aborted_next;
    end
  end

  assign status = {mirror[23:4], mirror[3], aborted, mirror[2:0]};

endmodule
