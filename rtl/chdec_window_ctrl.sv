// Step schedule of a turbo half-iteration: requests, forward steps, backward windows.
module chdec_window_ctrl
  import chdec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // HALF-ITERATION
  input  logic       start_request,       // seq_hi_start at the partition input
  input  logic       start,               // the same, one cycle later
  input  logic [9:0] steps,               // T, radix-4 steps of the segment
  output logic       apd_rd_req,

  // CHANNEL WORDS
  output logic       channel_read,        // read the next channel word in the coming cycle
  output logic [8:0] channel_address,
  output logic       channel_capture,     // the LLR memory output holds that word

  // INPUT STAGE
  output logic       in_valid,
  output logic       in_odd,
  output logic       in_bank,
  output logic [5:0] in_index,

  // FORWARD
  output logic       forward_load,
  output logic       forward_advance,
  output logic       forward_end,         // alpha(S) is in the forward register
  output logic       fm_write,
  output logic       fm_write_bank,
  output logic [5:0] fm_write_address,

  // BACKWARD
  output logic       fm_read,
  output logic       fm_read_bank,
  output logic [5:0] fm_read_address,
  output logic       back_read_bank,
  output logic [5:0] back_read_index,
  output logic       back_load,
  output logic       back_load_last,      // the window being loaded is the segment's last
  output logic       saved_read,
  output logic [5:0] saved_read_window,
  output logic       back_advance,
  output logic       back_end,            // last step of a window
  output logic [5:0] back_window,
  output logic       back_bank,
  output logic       back_last,           // last step of the half-iteration
  output logic       alpha_from_memory,
  output logic [2:0] alpha_recent
);

  localparam logic [5:0] LAST_INDEX = 6'(WINDOW - 1);

  logic [9:0] request_left;
  logic [8:0] request_line;
  logic       channel_odd;
  logic [2:0] capture_line;

  logic [9:0] in_step;
  logic [5:0] in_window;
  logic       in_last;
  logic       in_window_end;
  logic       in_save_next;

  logic       step_valid;
  logic       step_first;
  logic       step_bank;
  logic [5:0] step_index;
  logic       step_last;
  logic       forward_valid;
  logic       forward_bank;
  logic [5:0] forward_index;
  logic       forward_last;

  logic       job_active;
  logic [5:0] job_position;
  logic [5:0] job_length;
  logic [5:0] job_window;
  logic       job_last;
  logic       job_save_next;
  logic [1:0] job_delay;
  logic       pending;
  logic [5:0] pending_length;
  logic [5:0] pending_window;
  logic       pending_last;
  logic       pending_save_next;
  logic [1:0] pending_wait;

  logic       continuing;
  logic       take_pending;
  logic       take_new;
  logic       issue;
  logic [5:0] issue_position;
  logic [5:0] issue_length;
  logic [5:0] issue_window;
  logic       issue_last;
  logic       issue_save_next;
  logic [1:0] issue_delay;
  logic [5:0] issue_index;
  logic       issue_from_memory;
  logic [2:0] issue_recent;

  logic       q_valid;
  logic       q_bank;
  logic [5:0] q_index;
  logic [5:0] q_window;
  logic       q_first;
  logic       q_end;
  logic       q_last_window;
  logic       q_save_next;
  logic       q_from_memory;
  logic [2:0] q_recent;
  logic       r_valid;
  logic       r_bank;
  logic [5:0] r_index;
  logic [5:0] r_window;
  logic       r_first;
  logic       r_end;
  logic       r_last_window;
  logic       r_save_next;
  logic       r_from_memory;
  logic [2:0] r_recent;
  logic       b_valid;
  logic       b_end;
  logic       b_last_window;

  // REQUESTS
  // The request register follows seq_hi_start directly to save a cycle a half-iteration.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_left <= '0;
      apd_rd_req <= 1'b0;
    end else begin
      if (start_request) begin
        request_left <= steps - 10'd1;
      end else if (request_left != '0) begin
        request_left <= request_left - 10'd1;
      end
      apd_rd_req <= start_request || (request_left != '0);
    end
  end

  // Tap n holds the request of n + 1 cycles ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_line <= '0;
    end else begin
      request_line <= {request_line[7:0], apd_rd_req};
    end
  end

  // CHANNEL WORDS
  // A word holds two steps and is read for the even one, three cycles before the input stage.
  assign channel_read = request_line[4] && !channel_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_odd <= 1'b0;
      channel_address <= '0;
      capture_line <= '0;
    end else begin
      if (start) begin
        channel_odd <= 1'b0;
        channel_address <= '0;
      end else if (request_line[4]) begin
        channel_odd <= !channel_odd;
        if (!channel_odd) begin
          channel_address <= channel_address + 9'd1;
        end
      end
      capture_line <= {capture_line[1:0], channel_read};
    end
  end

  assign channel_capture = capture_line[2];

  // INPUT STAGE
  // The a priori data of step t arrives AP_RD_LATENCY cycles after its request.
  assign in_valid = request_line[AP_RD_LATENCY];
  assign in_odd = in_step[0];
  assign in_bank = in_window[0];
  assign in_last = (in_step == steps - 10'd1);
  assign in_window_end = in_valid && ((in_index == LAST_INDEX) || in_last);
  assign in_save_next = (11'(in_step) + 11'(WINDOW + 1) < 11'(steps));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_step <= '0;
      in_index <= '0;
      in_window <= '0;
    end else if (start) begin
      in_step <= '0;
      in_index <= '0;
      in_window <= '0;
    end else if (in_valid) begin
      in_step <= in_step + 10'd1;
      if (in_index == LAST_INDEX) begin
        in_index <= '0;
        in_window <= in_window + 6'd1;
      end else begin
        in_index <= in_index + 6'd1;
      end
    end
  end

  // FORWARD STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_bank <= 1'b0;
      step_index <= '0;
      step_last <= 1'b0;
      forward_valid <= 1'b0;
      forward_bank <= 1'b0;
      forward_index <= '0;
      forward_last <= 1'b0;
      forward_end <= 1'b0;
    end else begin
      step_valid <= in_valid;
      step_first <= in_valid && (in_step == '0);
      step_bank <= in_bank;
      step_index <= in_index;
      step_last <= in_valid && in_last;
      forward_valid <= step_valid;
      forward_bank <= step_bank;
      forward_index <= step_index;
      forward_last <= step_last;
      forward_end <= forward_last;
    end
  end

  assign forward_load = step_first;
  assign forward_advance = forward_valid;
  assign fm_write = forward_valid;
  assign fm_write_bank = forward_bank;
  assign fm_write_address = forward_index;

  // BACKWARD JOBS
  // A window becomes a job when its last step is in the input stage. Jobs run back to back; only
  // a short last window waits, and the cycles it waited (up to 3) decide where its forward
  // metrics come from.
  assign continuing = job_active && (job_position != job_length);
  assign take_pending = !continuing && pending;
  assign take_new = !continuing && !pending && in_window_end;
  assign issue = continuing || take_pending || take_new;

  always_comb begin
    if (continuing) begin
      issue_position = job_position + 6'd1;
      issue_length = job_length;
      issue_window = job_window;
      issue_last = job_last;
      issue_save_next = job_save_next;
      issue_delay = job_delay;
    end else if (take_pending) begin
      issue_position = 6'd1;
      issue_length = pending_length;
      issue_window = pending_window;
      issue_last = pending_last;
      issue_save_next = pending_save_next;
      issue_delay = pending_wait;
    end else begin
      issue_position = 6'd1;
      issue_length = in_index + 6'd1;
      issue_window = in_window;
      issue_last = in_last;
      issue_save_next = in_save_next;
      issue_delay = 2'd0;
    end
  end

  // SOURCE OF THE FORWARD METRIC
  // Step j of a window (j = 1 at its end) delayed by d cycles finds its metric in FM when
  // j + d >= 4; otherwise it is the one written 2 j + d - 2 cycles ago.
  assign issue_index = issue_length - issue_position;
  assign issue_from_memory = (7'(issue_position) + 7'(issue_delay) >= 7'd4);
  assign issue_recent = 3'({issue_position, 1'b0} + 7'(issue_delay) - 7'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      job_position <= '0;
      job_length <= '0;
      job_window <= '0;
      job_last <= 1'b0;
      job_save_next <= 1'b0;
      job_delay <= '0;
      pending <= 1'b0;
      pending_length <= '0;
      pending_window <= '0;
      pending_last <= 1'b0;
      pending_save_next <= 1'b0;
      pending_wait <= '0;
    end else if (start) begin
      job_active <= 1'b0;
      pending <= 1'b0;
    end else begin
      job_active <= issue;
      if (issue) begin
        job_position <= issue_position;
        job_length <= issue_length;
        job_window <= issue_window;
        job_last <= issue_last;
        job_save_next <= issue_save_next;
        job_delay <= issue_delay;
      end
      if (in_window_end && !take_new) begin
        pending <= 1'b1;
        pending_length <= in_index + 6'd1;
        pending_window <= in_window;
        pending_last <= in_last;
        pending_save_next <= in_save_next;
        pending_wait <= 2'd1;
      end else if (take_pending) begin
        pending <= 1'b0;
      end else if (pending && (pending_wait != 2'd3)) begin
        pending_wait <= pending_wait + 2'd1;
      end
    end
  end

  assign fm_read = issue && issue_from_memory;
  assign fm_read_bank = issue_window[0];
  assign fm_read_address = issue_index;

  // BACKWARD STAGES
  // FM is read in the cycle after issue, the window buffer one cycle later, and the recursion
  // runs in the next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      q_bank <= 1'b0;
      q_index <= '0;
      q_window <= '0;
      q_first <= 1'b0;
      q_end <= 1'b0;
      q_last_window <= 1'b0;
      q_save_next <= 1'b0;
      q_from_memory <= 1'b0;
      q_recent <= '0;
      r_valid <= 1'b0;
      r_bank <= 1'b0;
      r_index <= '0;
      r_window <= '0;
      r_first <= 1'b0;
      r_end <= 1'b0;
      r_last_window <= 1'b0;
      r_save_next <= 1'b0;
      r_from_memory <= 1'b0;
      r_recent <= '0;
      b_valid <= 1'b0;
      b_end <= 1'b0;
      b_last_window <= 1'b0;
      back_window <= '0;
      back_bank <= 1'b0;
      alpha_from_memory <= 1'b0;
      alpha_recent <= '0;
    end else begin
      q_valid <= issue;
      q_bank <= issue_window[0];
      q_index <= issue_index;
      q_window <= issue_window;
      q_first <= (issue_position == 6'd1);
      q_end <= (issue_position == issue_length);
      q_last_window <= issue_last;
      q_save_next <= issue_save_next;
      q_from_memory <= issue_from_memory;
      q_recent <= issue_recent;
      r_valid <= q_valid;
      r_bank <= q_bank;
      r_index <= q_index;
      r_window <= q_window;
      r_first <= q_first;
      r_end <= q_end;
      r_last_window <= q_last_window;
      r_save_next <= q_save_next;
      r_from_memory <= q_from_memory;
      r_recent <= q_recent;
      b_valid <= r_valid;
      b_end <= r_end;
      b_last_window <= r_last_window;
      back_window <= r_window;
      back_bank <= r_bank;
      alpha_from_memory <= r_from_memory;
      alpha_recent <= r_recent;
    end
  end

  assign back_read_bank = r_bank;
  assign back_read_index = r_index;
  assign back_load = r_valid && r_first;
  assign back_load_last = r_last_window;
  assign saved_read = r_valid && r_first && r_save_next;
  assign saved_read_window = r_window + 6'd2;
  assign back_advance = b_valid;
  assign back_end = b_valid && b_end;
  assign back_last = b_valid && b_end && b_last_window;

endmodule
