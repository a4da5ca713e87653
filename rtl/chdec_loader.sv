// Input stream loader: configuration checks, framing and LLR memory writes.
module chdec_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // LLR STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // BLOCK DESCRIPTOR
  output logic        blk_valid,
  input  logic        blk_ready,
  output logic [63:0] blk_config,
  output logic [2:0]  blk_error,

  // LOAD GRANT
  input  logic        ld_grant,
  input  logic [1:0]  ld_core,

  // LLR MEMORY WRITES
  output logic [3:0]  ld_we,
  output logic [8:0]  ld_addr,
  output logic [63:0] ld_wdata,

  // BLOCK END
  output logic        end_valid,
  output logic [2:0]  end_error,
  output logic [59:0] end_tail
);

  // ERROR CODES
  localparam logic [2:0] ERR_NONE = 3'd0;
  localparam logic [2:0] ERR_MODE = 3'd1;
  localparam logic [2:0] ERR_LENGTH = 3'd2;
  localparam logic [2:0] ERR_FIELD = 3'd3;
  localparam logic [2:0] ERR_CONFIG_INSIDE = 3'd4;
  localparam logic [2:0] ERR_EARLY_LAST = 3'd5;
  localparam logic [2:0] ERR_MISSING_LAST = 3'd6;

  // FILLER LLR, SYSTEMATIC AND PARITY 1
  localparam logic [9:0] FILLER_PAIR = {5'sd15, 5'sd15};

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    OFFER,
    GRANT,
    LOAD
  } state_t;

  state_t      state;
  state_t      state_next;

  // INPUT REGISTER
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        accept;
  logic        consume;

  // CONFIGURATION FIELDS
  logic [1:0]  cfg_mode;
  logic [12:0] cfg_length;
  logic [12:0] cfg_f1;
  logic [12:0] cfg_f2;
  logic [3:0]  cfg_iterations;
  logic [5:0]  cfg_filler;
  logic        config_last;
  logic        turbo_length_ok;
  logic        viterbi_length_ok;
  logic        field_ok;
  logic [2:0]  check_error;

  // BLOCK STATE
  logic        viterbi;
  logic [1:0]  target;
  logic [10:0] beats_left;
  logic        last_beat;
  logic [8:0]  seg_last;
  logic        half;
  logic [5:0]  fill_left;

  // REALIGNMENT STATE
  logic [1:0]  core;
  logic        phase;
  logic [8:0]  word;
  logic        split;
  logic        flush;
  logic        flush_next;
  logic [29:0] carry;
  logic        word_last;
  logic [59:0] forced;

  // BEAT CLASSES
  logic        take_config;
  logic        take_llr;
  logic        block_end;
  logic [2:0]  block_end_error;
  logic        stall_beat;
  logic        end_event;

  // INPUT HANDSHAKE
  assign accept = s_axis_tvalid & s_axis_tready;
  assign consume = beat_valid & ((state == IDLE) | ((state == LOAD) & ~flush));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept | (beat_valid & ~consume);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_user <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

  // A configuration beat drops tready at once, taken now or held through a flush cycle, so that no
  // beat of its block is taken before the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~hold & ~(accept & s_axis_tuser) & ~(beat_valid & ~consume & beat_user)
                     & ((state_next == IDLE) | ((state_next == LOAD) & ~flush_next));
    end
  end

  // CONFIGURATION CHECKS
  assign cfg_mode = blk_config[1:0];
  assign cfg_length = blk_config[14:2];
  assign cfg_f1 = blk_config[27:15];
  assign cfg_f2 = blk_config[40:28];
  assign cfg_iterations = blk_config[44:41];
  assign cfg_filler = blk_config[52:47];

  assign turbo_length_ok = (cfg_length >= 13'd40) & (cfg_length <= 13'd6144) & (cfg_length[2:0] == 3'd0)
                         & ((cfg_length <= 13'd512) | ~cfg_length[3])
                         & ((cfg_length <= 13'd1024) | ~cfg_length[4])
                         & ((cfg_length <= 13'd2048) | ~cfg_length[5]);
  assign viterbi_length_ok = (cfg_length >= 13'd16) & (cfg_length <= 13'd128);
  assign field_ok = cfg_f1[0] & (cfg_f1 < cfg_length) & ~cfg_f2[0] & (cfg_f2 < cfg_length)
                  & (cfg_iterations != 4'd0) & (cfg_iterations <= 4'd8) & ({7'd0, cfg_filler} < cfg_length);

  always_comb begin
    if (cfg_mode == 2'd3) begin
      check_error = ERR_MODE;
    end else if ((cfg_mode == 2'd0) & ~turbo_length_ok) begin
      check_error = ERR_LENGTH;
    end else if ((cfg_mode != 2'd0) & ~viterbi_length_ok) begin
      check_error = ERR_LENGTH;
    end else if ((cfg_mode == 2'd0) & ~field_ok) begin
      check_error = ERR_FIELD;
    end else if (config_last) begin
      check_error = ERR_EARLY_LAST;
    end else begin
      check_error = ERR_NONE;
    end
  end

  // BEAT CLASSES
  assign take_config = consume & beat_user;
  assign take_llr = consume & ~beat_user & (state == LOAD);
  assign last_beat = (beats_left == 11'd1);
  assign word_last = (word == seg_last);
  assign block_end = take_llr & (last_beat | beat_last);
  assign stall_beat = take_llr & ~viterbi & phase & word_last & ~block_end;
  assign end_event = block_end | (take_config & (state == LOAD));

  always_comb begin
    if (take_config) begin
      block_end_error = ERR_CONFIG_INSIDE;
    end else if (last_beat) begin
      block_end_error = beat_last ? ERR_NONE : ERR_MISSING_LAST;
    end else begin
      block_end_error = ERR_EARLY_LAST;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_config) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = OFFER;
      end
      OFFER: begin
        if (blk_ready) begin
          if (blk_error != ERR_NONE) begin
            state_next = IDLE;
          end else if (ld_grant) begin
            state_next = LOAD;
          end else begin
            state_next = GRANT;
          end
        end
      end
      GRANT: begin
        if (ld_grant) begin
          state_next = LOAD;
        end
      end
      LOAD: begin
        if (take_config) begin
          state_next = CHECK;
        end else if (block_end) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign flush_next = stall_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // DESCRIPTOR
  always_ff @(posedge clk) begin
    if (take_config) begin
      blk_config <= beat_data;
      config_last <= beat_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_error <= ERR_NONE;
    end else begin
      if (state == CHECK) begin
        blk_valid <= 1'b1;
        blk_error <= check_error;
      end else if (blk_ready) begin
        blk_valid <= 1'b0;
      end
    end
  end

  // BLOCK SETUP AND COUNTING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      viterbi <= 1'b0;
      target <= 2'd0;
      beats_left <= 11'd0;
      seg_last <= 9'd0;
      half <= 1'b0;
      fill_left <= 6'd0;
    end else begin
      if (state == CHECK) begin
        viterbi <= (cfg_mode != 2'd0);
        seg_last <= cfg_length[12:4] - 9'd1;
        half <= cfg_length[3];
        fill_left <= cfg_filler;
        if (cfg_mode == 2'd0) begin
          beats_left <= cfg_length[12:2] + 11'd1;
        end else begin
          beats_left <= (cfg_length[12:2] + {10'd0, cfg_length[1:0] != 2'd0});
        end
      end else if (take_llr) begin
        beats_left <= beats_left - 11'd1;
        fill_left <= (fill_left > 6'd4) ? (fill_left - 6'd4) : 6'd0;
      end
      if ((state_next == LOAD) & (state != LOAD)) begin
        target <= ld_core;
      end
    end
  end

  // FILLER POSITIONS
  always_comb begin
    forced = beat_data[59:0];
    for (int j = 0; j < 4; j++) begin
      if (fill_left > 6'(j)) begin
        forced[15*j +: 10] = FILLER_PAIR;
      end
    end
  end

  // REALIGNMENT
  // When S mod 4 = 2, cores 1 and 3 start two positions into a beat and their last beat completes two
  // words. The cores take one write word a cycle between them, so the second goes out in a flush cycle
  // with tready low for that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core <= 2'd0;
      phase <= 1'b0;
      word <= 9'd0;
      split <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= flush_next;
      if (state == CHECK) begin
        core <= 2'd0;
        phase <= 1'b0;
        word <= 9'd0;
        split <= 1'b0;
      end else if (flush) begin
        core <= core + 2'd1;
        phase <= 1'b0;
        word <= 9'd0;
      end else if (take_llr & viterbi) begin
        word <= word + 9'd1;
      end else if (take_llr & ~last_beat) begin
        if (phase) begin
          word <= word + 9'd1;
        end else if (split) begin
          core <= core + 2'd1;
          phase <= 1'b1;
          word <= 9'd0;
          split <= 1'b0;
        end else if (word_last & ~half) begin
          core <= core + 2'd1;
          word <= 9'd0;
        end else begin
          split <= word_last;
          word <= word + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_llr & (phase | split)) begin
      carry <= forced[59:30];
    end
  end

  // MEMORY WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_we <= 4'd0;
      ld_addr <= 9'd0;
    end else begin
      ld_we <= 4'd0;
      if (flush) begin
        ld_we[core] <= 1'b1;
        ld_addr <= word;
      end else if (take_llr & viterbi) begin
        ld_we[target] <= 1'b1;
        ld_addr <= word;
      end else if (take_llr & ~last_beat) begin
        ld_we[core] <= 1'b1;
        ld_addr <= word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      ld_wdata <= {34'd0, carry};
    end else if (take_llr & viterbi) begin
      ld_wdata <= beat_data;
    end else if (take_llr & phase) begin
      ld_wdata <= {4'd0, forced[29:0], carry};
    end else if (take_llr & split) begin
      ld_wdata <= {34'd0, forced[29:0]};
    end else if (take_llr) begin
      ld_wdata <= {4'd0, forced};
    end
  end

  // BLOCK END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_error <= ERR_NONE;
    end else begin
      end_valid <= end_event;
      if (end_event) begin
        end_error <= block_end_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_llr & ~viterbi & last_beat) begin
      end_tail <= beat_data[59:0];
    end
  end

endmodule
