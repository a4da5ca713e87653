// Boundary metrics: saved window starts in the LLR memory, neighbour exchange, start values.
module chdec_boundary
  import chdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // HALF-ITERATION
  input  logic                   block,              // new turbo block: no metric is valid
  input  logic                   start,              // seq_hi_start, registered
  input  logic                   order,              // order of the running half-iteration
  input  logic [9:0]             steps,
  input  logic                   finish,             // last write of the half-iteration
  input  logic                   west_end,
  input  logic                   east_end,

  // FORWARD
  output logic [METRIC_BITS-1:0] alpha_start,
  input  logic                   forward_end,
  input  logic [METRIC_BITS-1:0] alpha,

  // BACKWARD
  input  logic                   load_last,          // the window being loaded is the segment's last
  output logic [METRIC_BITS-1:0] beta_start,
  input  logic                   saved_read,
  input  logic [5:0]             saved_read_window,
  input  logic                   back_end,
  input  logic [5:0]             back_window,
  input  logic [METRIC_BITS-1:0] end_metric,

  // LLR MEMORY
  input  logic                   channel_read,       // the coming cycle belongs to a channel word
  output logic                   access,             // boundary access in the coming cycle
  output logic                   access_write,
  output logic [8:0]             access_address,
  input  logic [METRIC_BITS-1:0] llr_rdata,

  // NEIGHBOURS
  input  logic                   nbw_alpha_valid,
  input  logic [METRIC_BITS-1:0] nbw_alpha,
  output logic                   nbw_beta_valid,
  output logic [METRIC_BITS-1:0] nbw_beta,
  input  logic                   nbe_beta_valid,
  input  logic [METRIC_BITS-1:0] nbe_beta,
  output logic                   nbe_alpha_valid,
  output logic [METRIC_BITS-1:0] nbe_alpha
);

  // Known state 0: 0 for state 0 and -128 for the others.
  localparam logic [METRIC_BITS-1:0] KNOWN = {7{9'h180}};

  logic [1:0]             valid;               // by order
  logic [METRIC_BITS-1:0] west_hold;
  logic [METRIC_BITS-1:0] east_hold;
  logic [METRIC_BITS-1:0] west_commit [2];
  logic [METRIC_BITS-1:0] east_commit [2];
  logic [METRIC_BITS-1:0] saved_q;
  logic                   read_pending;
  logic [5:0]             read_window;
  logic                   write_pending;
  logic [5:0]             write_window;
  logic                   send_west;
  logic [2:0]             read_line;
  logic [8:0]             base;

  // VALID FLAGS AND COMMIT
  // Received metrics wait in the hold registers and are committed at the end of the
  // half-iteration, so they serve the next one of the same order whatever the block size.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (block) begin
      valid <= '0;
    end else if (finish) begin
      valid[order] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (nbw_alpha_valid) begin
      west_hold <= nbw_alpha;
    end
    if (nbe_beta_valid || east_end) begin
      east_hold <= nbe_beta;
    end
    if (finish) begin
      west_commit[order] <= west_hold;
      east_commit[order] <= east_hold;
    end
  end

  // START VALUES
  // Core 3 sees the termination metric on nbe_beta for the whole half-iteration and keeps it in
  // the east hold register.
  always_comb begin
    if (west_end) begin
      alpha_start = KNOWN;
    end else if (valid[order]) begin
      alpha_start = west_commit[order];
    end else begin
      alpha_start = '0;
    end
  end

  always_comb begin
    if (load_last && east_end) begin
      beta_start = east_hold;
    end else if (!valid[order]) begin
      beta_start = '0;
    end else if (load_last) begin
      beta_start = east_commit[order];
    end else begin
      beta_start = saved_q;
    end
  end

  // SAVED METRICS IN THE LLR MEMORY
  // Window w's start is fetched while window w - 1 runs, so it is read before this
  // half-iteration overwrites it. Accesses take the cycles that channel words leave free.
  assign base = order ? 9'(SAVED_BASE_INTERLEAVED) : 9'(SAVED_BASE_NATURAL);
  assign access = !channel_read && (write_pending || read_pending);
  assign access_write = write_pending;
  assign access_address = base + 9'(write_pending ? write_window : read_window);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_window <= '0;
      write_pending <= 1'b0;
      write_window <= '0;
      read_line <= '0;
    end else begin
      if (start) begin
        read_pending <= (steps > 10'(WINDOW));
        read_window <= 6'd1;
      end else if (saved_read) begin
        read_pending <= 1'b1;
        read_window <= saved_read_window;
      end else if (access && !write_pending) begin
        read_pending <= 1'b0;
      end
      if (back_end && (back_window != '0)) begin
        write_pending <= 1'b1;
        write_window <= back_window;
      end else if (access) begin
        write_pending <= 1'b0;
      end
      read_line <= {read_line[1:0], access && !write_pending};
    end
  end

  always_ff @(posedge clk) begin
    if (read_line[2]) begin
      saved_q <= llr_rdata;
    end
  end

  // NEIGHBOUR OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_west <= 1'b0;
      nbw_beta_valid <= 1'b0;
      nbe_alpha_valid <= 1'b0;
    end else begin
      send_west <= back_end && (back_window == '0);
      nbw_beta_valid <= send_west;
      nbe_alpha_valid <= forward_end;
    end
  end

  always_ff @(posedge clk) begin
    if (send_west) begin
      nbw_beta <= end_metric;
    end
    if (forward_end) begin
      nbe_alpha <= alpha;
    end
  end

endmodule
