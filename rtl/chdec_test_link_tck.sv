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
  output logic        cmd_start,     // first command, held with req
  output logic        cmd_clear,
  output logic        cmd_start_after, // second command
  output logic        cmd_clear_after,

  // FROM CLK
  input  logic        ack,
  input  logic [23:0] snapshot       // {memory_fail, busy, fail, done, running}, held while ack is high
);

  logic        ack_sync;
  logic [1:0]  settle;
  logic        ready;
  logic [3:0]  pending;
  logic [3:0]  want;
  logic        send;
  logic        receive;
  logic [23:0] mirror;
  logic        mirrored;
  logic        seen_running;
  logic        aborted;
  logic        aborted_next;
  logic        start_lost;
  logic        ends_clear;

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
  // Commands that wait for the same round are kept in the order of their Update-DR, as two steps of
  // {start, clear} that the clk side applies on consecutive cycles, each clear before its start. Any
  // longer order acts as its shortest form: a start that runs ignores what follows it in the round, and a
  // start that finds a block held leaves busy as the last command says.
  function automatic logic [3:0] append(logic [3:0] word, logic clear, logic start);
    logic [3:0] result;
    result = word;
    if (clear) begin
      if (!result[0]) begin
        result[1] = 1'b1;
      end else begin
        result[3:2] = 2'b10;
      end
    end
    if (start) begin
      if (!result[0]) begin
        result[0] = 1'b1;
      end else if (result[3]) begin
        result[2] = 1'b1;
      end
    end
    return result;
  endfunction

  // The link polls all the time: every round returns a fresh status, with or without a command.
  assign want = append(pending, ctrl_write && ctrl_data[1], ctrl_write && ctrl_data[0]);
  assign send = ready && !req && !ack_sync;
  assign receive = req && ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pending <= '0;
      req <= 1'b0;
    end else begin
      pending <= send ? 4'b0000 : want;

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
      {cmd_clear_after, cmd_start_after, cmd_clear, cmd_start} <= want;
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
  // flag after a run was seen, or after a start was sent, means that rst_n cut the run or the start off. A
  // round whose last command is a clear may leave nothing after its start, so it never sets aborted.
  assign start_lost = (seen_running || cmd_start) && !mirror[0] && !mirror[1] && !mirror[3];
  assign ends_clear = cmd_clear_after ? !cmd_start_after : (cmd_clear && !cmd_start);

  always_comb begin
    aborted_next = aborted;
    if (cmd_clear || cmd_clear_after) begin
      aborted_next = 1'b0;
    end
    if (mirror[0]) begin
      aborted_next = 1'b0;
    end else if (start_lost && !ends_clear) begin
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
