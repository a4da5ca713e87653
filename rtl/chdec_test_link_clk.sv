// clk side of the MBIST command and status handshake.
module chdec_test_link_clk (
  input  logic        clk,
  input  logic        rst_n,

  // FROM TCK
  input  logic        req,
  input  logic        cmd_start,     // first command, held with req
  input  logic        cmd_clear,
  input  logic        cmd_start_after, // second command
  input  logic        cmd_clear_after,

  // TO TCK
  output logic        ack,
  output logic [23:0] snapshot,      // held while ack is high

  // CONTROLLER
  output logic        start,
  output logic        clear,
  input  logic [23:0] status
);

  logic       req_sync;
  logic [1:0] settle;
  logic       req_last;
  logic       take;
  logic       taken;
  logic       taken_after;
  logic [3:0] command;
  logic [4:0] echo;

  chdec_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // SYNCHRONISER SETTLING
  // After rst_n the synchroniser reads 0 for two cycles. A request that was already high then is never
  // taken, so a start that rst_n cuts off runs once at most.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // REQUEST EDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_last <= 1'b1;
    end else if (settle[1]) begin
      req_last <= req_sync;
    end
  end

  assign take = (settle == 2'd3) && req_sync && !req_last;

  // COMMAND
  // The round's second command acts one cycle after its first, each clear before its start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 4'b0000;
      taken <= 1'b0;
      taken_after <= 1'b0;
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (take) begin
        command <= {cmd_clear_after, cmd_start_after, cmd_clear, cmd_start};
      end
      taken <= take;
      taken_after <= taken;
      start <= (taken && command[0]) || (taken_after && command[2]);
      clear <= (taken && command[1]) || (taken_after && command[3]);
    end
  end

  // ACKNOWLEDGE
  // ack echoes the request five cycles late, so the snapshot holds the effect of the round's second command,
  // which the controller takes on the fourth edge after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo <= '0;
    end else begin
      echo <= {echo[3:0], req_sync};
    end
  end

  assign ack = echo[4];

  // STATUS SNAPSHOT
  // No reset: the snapshot changes only on a clk edge with ack low, after rst_n too, which clears ack. A
  // round that rst_n cuts off may still take a mix of the old and the new status.
  always_ff @(posedge clk) begin
    if (!ack) begin
      snapshot <= status;
    end
  end

endmodule
