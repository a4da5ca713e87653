// QPP address generators for the a priori read and write streams.
module chdec_qpp
  import chdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // BLOCK SETUP
  input  logic        setup,
  input  logic [10:0] segment,        // S = K / 4
  input  logic [12:0] f1,
  input  logic [12:0] f2,
  output logic        ready,

  // HALF-ITERATION
  input  logic        hi_init,
  input  logic        order,            // 0 natural, 1 interleaved

  // CORE 0 STROBES
  input  logic        core_rd_req,
  input  logic        core_wr_valid,

  // READS, FOR THE REQUEST IN THE CYCLE OF RD_STEP
  output logic        rd_step,
  output logic [9:0]  rd_addr_even,
  output logic [9:0]  rd_addr_odd,
  output logic [7:0]  rd_index_even,    // memory of core c in bits 2c+1:2c
  output logic [7:0]  rd_index_odd,

  // WRITES, FOR THE WRITE IN THE CYCLE OF CORE_WR_VALID
  output logic [9:0]  wr_addr_even,
  output logic [9:0]  wr_addr_odd,
  output logic [7:0]  wr_index_even,
  output logic [7:0]  wr_index_odd
);

  // Values modulo K are kept as {quadrant, remainder} = {floor(v / S), v mod S}, so that the memory
  // index and the local address need no division.
  localparam int VALUE_W = 13;

  // The core's request waits here so that the answer reaches it AP_RD_LATENCY cycles later: one cycle
  // in the address register, APM_RD_LATENCY in the core, one in the destination mux.
  localparam int RD_DELAY = AP_RD_LATENCY - APM_RD_LATENCY - 2;

  localparam logic [5:0] WINDOW_STEPS = 6'(WINDOW);

  // NATURAL ORDER CONSTANTS
  localparam logic [12:0] NATURAL_START_EVEN = 13'd0;
  localparam logic [12:0] NATURAL_START_ODD = 13'd1;
  localparam logic [12:0] NATURAL_DELTA = 13'd2;
  localparam logic [7:0] NATURAL_OFFSET = {2'd3, 2'd2, 2'd1, 2'd0};

  function automatic logic [VALUE_W-1:0] value_add(
    input logic [VALUE_W-1:0] a,
    input logic [VALUE_W-1:0] b,
    input logic               carry_in,
    input logic [10:0]        seg
  );
    logic [11:0] sum;
    logic [10:0] wrapped;
    logic        over;
    logic [1:0]  quadrant;
    sum = {1'b0, a[10:0]} + {1'b0, b[10:0]} + {11'd0, carry_in};
    wrapped = sum[10:0] - seg;
    over = sum >= {1'b0, seg};
    quadrant = a[12:11] + b[12:11] + {1'b0, over};
    return {quadrant, over ? wrapped[10:0] : sum[10:0]};
  endfunction

  function automatic logic [VALUE_W-1:0] value_sub(
    input logic [VALUE_W-1:0] a,
    input logic [VALUE_W-1:0] b,
    input logic [10:0]        seg
  );
    logic [11:0] difference;
    logic [10:0] wrapped;
    logic        under;
    logic [1:0]  quadrant;
    difference = {1'b0, a[10:0]} - {1'b0, b[10:0]};
    wrapped = difference[10:0] + seg;
    under = difference[11];
    quadrant = a[12:11] - b[12:11] - {1'b0, under};
    return {quadrant, under ? wrapped[10:0] : difference[10:0]};
  endfunction

  // BLOCK CONSTANTS
  logic [10:0]        seg_len;
  logic [9:0]         half_len;
  logic [12:0]        f1_shift;
  logic [12:0]        f2_shift;
  logic [5:0]         setup_step;
  logic               setup_busy;
  logic [VALUE_W-1:0] start_odd;
  logic [VALUE_W-1:0] delta_even;
  logic [VALUE_W-1:0] delta_odd;
  logic [VALUE_W-1:0] step2c;
  logic [7:0]         offset_interleaved;
  logic [1:0]         f2_seg;

  // SETUP ADDER
  logic               op_a_step2c;
  logic               op_b_step2c;
  logic               op_carry;
  logic [1:0]         op_dest;
  logic [VALUE_W-1:0] op_a;
  logic [VALUE_W-1:0] op_b;
  logic [VALUE_W-1:0] op_sum;

  // HALF-ITERATION CONSTANTS
  logic [VALUE_W-1:0] walk_step2c;
  logic [7:0]         offset;
  logic [VALUE_W-1:0] init_even;
  logic [VALUE_W-1:0] init_odd;
  logic [VALUE_W-1:0] init_delta_even;
  logic [VALUE_W-1:0] init_delta_odd;
  logic [5:0]         first_len;

  // READ WALKERS
  logic [RD_DELAY-1:0] rd_delay;
  logic [VALUE_W-1:0] rd_even;
  logic [VALUE_W-1:0] rd_delta_even;
  logic [VALUE_W-1:0] rd_odd;
  logic [VALUE_W-1:0] rd_delta_odd;

  // UP WALKERS, ONE POSITION A CYCLE TO THE TOP OF THE NEXT WINDOW
  logic [VALUE_W-1:0] up_even;
  logic [VALUE_W-1:0] up_delta_even;
  logic [VALUE_W-1:0] up_back_even;
  logic [VALUE_W-1:0] up_odd;
  logic [VALUE_W-1:0] up_delta_odd;
  logic [VALUE_W-1:0] up_back_odd;
  logic [9:0]         up_count;
  logic [9:0]         up_target;
  logic [9:0]         remaining;
  logic [5:0]         advance;
  logic [5:0]         next_len;
  logic               pending;
  logic               at_target;
  logic               up_step;

  // DOWN WALKERS, ONE POSITION A WRITE INSIDE THE WINDOW
  logic [VALUE_W-1:0] wr_even;
  logic [VALUE_W-1:0] wr_back_even;
  logic [VALUE_W-1:0] wr_odd;
  logic [VALUE_W-1:0] wr_back_odd;
  logic [5:0]         wr_left;
  logic               loaded;
  logic               last_write;
  logic               transfer;

  // SETUP SEQUENCE
  // Steps 0 to 25 convert f1 and f2 by doubling (MSB first), then the step sums follow.
  always_comb begin
    op_a_step2c = 1'b0;
    op_b_step2c = 1'b0;
    op_carry = 1'b0;
    op_dest = 2'd0;
    if (setup_step < 6'd13) begin
      op_carry = f1_shift[12];
      op_dest = 2'd0;
    end else if (setup_step < 6'd26) begin
      op_a_step2c = 1'b1;
      op_b_step2c = 1'b1;
      op_carry = f2_shift[12];
      op_dest = 2'd1;
    end else begin
      case (setup_step)
        // f1 + f2
        6'd26: begin
          op_b_step2c = 1'b1;
          op_dest = 2'd2;
        end
        // 2 f1
        6'd27: begin
          op_dest = 2'd0;
        end
        // 2 f2, 4 f2
        6'd28, 6'd29: begin
          op_a_step2c = 1'b1;
          op_b_step2c = 1'b1;
          op_dest = 2'd1;
        end
        // 2 f1 + 4 f2
        6'd30: begin
          op_b_step2c = 1'b1;
          op_dest = 2'd3;
        end
        // 8 f2
        6'd31: begin
          op_a_step2c = 1'b1;
          op_b_step2c = 1'b1;
          op_dest = 2'd1;
        end
        // 2 f1 + 8 f2
        default: begin
          op_b_step2c = 1'b1;
          op_dest = 2'd0;
        end
      endcase
    end
  end

  assign op_a = op_a_step2c ? step2c : delta_odd;
  assign op_b = op_b_step2c ? step2c : delta_odd;
  assign op_sum = value_add(op_a, op_b, op_carry, seg_len);

  // Core c addresses memory (floor(pi(x) / S) + n_c) mod 4 with n_c = (f1 c + f2 c^2 S) mod 4,
  // because pi(x + cS) - pi(x) = S (f1 c + f2 c^2 S + 2 f2 c x) and f2 is even.
  assign f2_seg = f2_shift[1:0] * seg_len[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_len <= 11'd0;
      half_len <= 10'd0;
      f1_shift <= 13'd0;
      f2_shift <= 13'd0;
      setup_step <= 6'd0;
      setup_busy <= 1'b0;
      ready <= 1'b0;
      start_odd <= '0;
      delta_even <= '0;
      delta_odd <= '0;
      step2c <= '0;
      offset_interleaved <= 8'd0;
    end else if (setup) begin
      seg_len <= segment;
      half_len <= segment[10:1];
      f1_shift <= f1;
      f2_shift <= f2;
      setup_step <= 6'd0;
      setup_busy <= 1'b1;
      ready <= 1'b0;
      delta_odd <= '0;
      step2c <= '0;
    end else if (setup_busy) begin
      case (op_dest)
        2'd0: delta_odd <= op_sum;
        2'd1: step2c <= op_sum;
        2'd2: start_odd <= op_sum;
        default: delta_even <= op_sum;
      endcase
      if (setup_step < 6'd13) begin
        f1_shift <= {f1_shift[11:0], 1'b0};
      end
      if (setup_step >= 6'd13 && setup_step < 6'd26) begin
        f2_shift <= {f2_shift[11:0], 1'b0};
      end
      if (setup_step == 6'd0) begin
        offset_interleaved[1:0] <= 2'd0;
        offset_interleaved[3:2] <= f1_shift[1:0] + f2_seg;
        offset_interleaved[5:4] <= {f1_shift[0], 1'b0};
        offset_interleaved[7:6] <= f1_shift[1:0] + {f1_shift[0], 1'b0} + f2_seg;
      end
      setup_step <= setup_step + 6'd1;
      if (setup_step == 6'd32) begin
        setup_busy <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // HALF-ITERATION START VALUES
  assign init_even = NATURAL_START_EVEN;
  assign init_odd = order ? start_odd : NATURAL_START_ODD;
  assign init_delta_even = order ? delta_even : NATURAL_DELTA;
  assign init_delta_odd = order ? delta_odd : NATURAL_DELTA;
  assign first_len = (half_len > 10'(WINDOW)) ? WINDOW_STEPS : half_len[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_step2c <= '0;
      offset <= NATURAL_OFFSET;
    end else if (hi_init) begin
      walk_step2c <= order ? step2c : '0;
      offset <= order ? offset_interleaved : NATURAL_OFFSET;
    end
  end

  // READ WALKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_delay <= '0;
    end else begin
      rd_delay <= {rd_delay[RD_DELAY-2:0], core_rd_req};
    end
  end

  assign rd_step = rd_delay[RD_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_even <= '0;
      rd_delta_even <= '0;
      rd_odd <= '0;
      rd_delta_odd <= '0;
    end else if (hi_init) begin
      rd_even <= init_even;
      rd_delta_even <= init_delta_even;
      rd_odd <= init_odd;
      rd_delta_odd <= init_delta_odd;
    end else if (rd_step) begin
      rd_even <= value_add(rd_even, rd_delta_even, 1'b0, seg_len);
      rd_delta_even <= value_add(rd_delta_even, walk_step2c, 1'b0, seg_len);
      rd_odd <= value_add(rd_odd, rd_delta_odd, 1'b0, seg_len);
      rd_delta_odd <= value_add(rd_delta_odd, walk_step2c, 1'b0, seg_len);
    end
  end

  // WINDOW SEQUENCE
  // The up walkers stand at the top of the next window while the down walkers emit the current one.
  // They need at most WINDOW steps, one a cycle, and the current window has WINDOW writes.
  assign remaining = half_len - 10'd1 - up_target;
  assign advance = (remaining > 10'(WINDOW)) ? WINDOW_STEPS : remaining[5:0];
  assign at_target = up_count == up_target;
  assign last_write = core_wr_valid & (wr_left == 6'd1);
  assign transfer = pending & at_target & (~loaded | last_write);
  assign up_step = ~at_target | (transfer & (remaining != 10'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_count <= 10'd0;
      up_target <= 10'd0;
      next_len <= 6'd0;
      pending <= 1'b0;
    end else if (hi_init) begin
      up_count <= 10'd0;
      up_target <= 10'(first_len) - 10'd1;
      next_len <= first_len;
      pending <= 1'b1;
    end else begin
      if (up_step) begin
        up_count <= up_count + 10'd1;
      end
      if (transfer) begin
        up_target <= up_target + 10'(advance);
        next_len <= advance;
        pending <= remaining != 10'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_even <= '0;
      up_delta_even <= '0;
      up_back_even <= '0;
      up_odd <= '0;
      up_delta_odd <= '0;
      up_back_odd <= '0;
    end else if (hi_init) begin
      up_even <= init_even;
      up_delta_even <= init_delta_even;
      up_back_even <= init_delta_even;
      up_odd <= init_odd;
      up_delta_odd <= init_delta_odd;
      up_back_odd <= init_delta_odd;
    end else if (up_step) begin
      up_even <= value_add(up_even, up_delta_even, 1'b0, seg_len);
      up_delta_even <= value_add(up_delta_even, walk_step2c, 1'b0, seg_len);
      up_back_even <= up_delta_even;
      up_odd <= value_add(up_odd, up_delta_odd, 1'b0, seg_len);
      up_delta_odd <= value_add(up_delta_odd, walk_step2c, 1'b0, seg_len);
      up_back_odd <= up_delta_odd;
    end
  end

  // DOWN WALKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_even <= '0;
      wr_back_even <= '0;
      wr_odd <= '0;
      wr_back_odd <= '0;
      wr_left <= 6'd0;
      loaded <= 1'b0;
    end else if (hi_init) begin
      wr_left <= 6'd0;
      loaded <= 1'b0;
    end else if (transfer) begin
      wr_even <= up_even;
      wr_back_even <= up_back_even;
      wr_odd <= up_odd;
      wr_back_odd <= up_back_odd;
      wr_left <= next_len;
      loaded <= 1'b1;
    end else if (core_wr_valid) begin
      wr_even <= value_sub(wr_even, wr_back_even, seg_len);
      wr_back_even <= value_sub(wr_back_even, walk_step2c, seg_len);
      wr_odd <= value_sub(wr_odd, wr_back_odd, seg_len);
      wr_back_odd <= value_sub(wr_back_odd, walk_step2c, seg_len);
      wr_left <= wr_left - 6'd1;
      if (last_write) begin
        loaded <= 1'b0;
      end
    end
  end

  // OUTPUTS
  assign rd_addr_even = rd_even[10:1];
  assign rd_addr_odd = rd_odd[10:1];
  assign wr_addr_even = wr_even[10:1];
  assign wr_addr_odd = wr_odd[10:1];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      rd_index_even[2*c +: 2] = rd_even[12:11] + offset[2*c +: 2];
      rd_index_odd[2*c +: 2] = rd_odd[12:11] + offset[2*c +: 2];
      wr_index_even[2*c +: 2] = wr_even[12:11] + offset[2*c +: 2];
      wr_index_odd[2*c +: 2] = wr_odd[12:11] + offset[2*c +: 2];
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (core_wr_valid) begin
        assert (loaded) else $error("chdec_qpp: write with no window prepared");
      end
      if (last_write && pending) begin
        assert (at_target) else $error("chdec_qpp: next window not prepared in time");
      end
    end
  end

endmodule
