// Start-state search and survivor traceback of the Viterbi unit.
module chdec_vit_trace (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,            // forward recursion complete
  input  logic        tail_biting,
  input  logic [6:0]  last_step,        // L - 1
  input  logic [6:0]  last_written,     // last step with a decision write

  // SEARCH DECISIONS
  input  logic        capture,          // search step complete
  input  logic [2:0]  capture_step,
  input  logic [31:0] decisions,

  // SURVIVOR READS
  output logic        read,
  output logic [6:0]  read_step,
  input  logic        read_issued,      // fm_re
  input  logic [63:0] survivors,        // fm_rdata

  // DECISION WRITES
  input  logic        allow,
  output logic        hd_we,
  output logic        hd_odd,
  output logic [9:0]  hd_addr,
  output logic        hd_bit,
  output logic        finished
);

  // Search step z compares pairs, so only next states below 2 ** (5 - z) lie on the traced path.
  logic [31:0] search_0;
  logic [15:0] search_1;
  logic [7:0]  search_2;
  logic [3:0]  search_3;
  logic [1:0]  search_4;
  logic        search_5;

  logic        walking;
  logic [2:0]  walk_step;
  logic        walk_bit;
  logic [5:0]  state;
  logic        tracing;
  logic        writing;          // second trace of a tail-biting block, or the only one
  logic        issuing;
  logic [6:0]  issue_step;
  logic [6:0]  trace_step;
  logic [2:0]  in_flight;
  logic        arrive;
  logic        write_step;
  logic        stall;
  logic        consume;

  // SEARCH DECISIONS
  always_ff @(posedge clk) begin
    if (capture) begin
      case (capture_step)
        3'd0: search_0 <= decisions[31:0];
        3'd1: search_1 <= decisions[15:0];
        3'd2: search_2 <= decisions[7:0];
        3'd3: search_3 <= decisions[3:0];
        3'd4: search_4 <= decisions[1:0];
        default: search_5 <= decisions[0];
      endcase
    end
  end

  // START STATE
  // Tracing the six search steps back from state 0 lands on the largest metric, lowest index first.
  always_comb begin
    case (walk_step)
      3'd5: walk_bit = search_5;
      3'd4: walk_bit = search_4[state[0]];
      3'd3: walk_bit = search_3[state[1:0]];
      3'd2: walk_bit = search_2[state[2:0]];
      3'd1: walk_bit = search_1[state[3:0]];
      default: walk_bit = search_0[state[4:0]];
    endcase
  end

  // READ AND CONSUME
  // A decision that may not be written yet stops the trace; reads in flight are dropped and issued again.
  // The first trace of a tail-biting block writes nothing, so it never waits for allow.
  assign arrive = in_flight[2];
  assign write_step = writing && trace_step <= last_written;
  assign stall = arrive && write_step && !allow;
  assign consume = arrive && !stall;
  assign read = issuing && !stall && (allow || !writing || issue_step > last_written);
  assign read_step = issue_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_step <= '0;
      state <= '0;
      tracing <= 1'b0;
      writing <= 1'b0;
      issuing <= 1'b0;
      issue_step <= '0;
      trace_step <= '0;
      in_flight <= '0;
      hd_we <= 1'b0;
      hd_odd <= 1'b0;
      hd_addr <= '0;
      hd_bit <= 1'b0;
      finished <= 1'b0;
    end else begin
      in_flight <= stall ? 3'd0 : {in_flight[1:0], read_issued};
      hd_we <= consume && write_step;
      finished <= consume && writing && trace_step == 7'd0;

      if (start) begin
        state <= '0;
        walking <= tail_biting;
        walk_step <= 3'd5;
        tracing <= !tail_biting;
        writing <= !tail_biting;
        issuing <= !tail_biting;
        issue_step <= last_step;
        trace_step <= last_step;
      end else if (walking) begin
        state <= {state[4:0], walk_bit};
        walk_step <= walk_step - 3'd1;
        if (walk_step == 3'd0) begin
          walking <= 1'b0;
          tracing <= 1'b1;
          issuing <= 1'b1;
        end
      end else if (tracing) begin
        if (stall) begin
          issuing <= 1'b1;
          issue_step <= trace_step;
        end else if (read) begin
          issue_step <= issue_step - 7'd1;
          if (issue_step == 7'd0) begin
            issuing <= 1'b0;
          end
        end
        if (consume) begin
          state <= {state[4:0], survivors[state]};
          trace_step <= trace_step - 7'd1;
          hd_odd <= trace_step[0];
          hd_addr <= {4'd0, trace_step[6:1]};
          hd_bit <= state[5];
          // A tail-biting path ends in the state it starts from, so the first trace's state at step 0
          // starts the second trace at step L.
          if (trace_step == 7'd0) begin
            if (writing) begin
              tracing <= 1'b0;
            end else begin
              writing <= 1'b1;
              issuing <= 1'b1;
              issue_step <= last_step;
              trace_step <= last_step;
            end
          end
        end
      end
    end
  end

endmodule
