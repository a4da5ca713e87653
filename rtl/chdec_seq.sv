// Sequencer: block queue, load grants, half-iterations, Viterbi starts and output descriptors.
module chdec_seq
  import chdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // TEST LOGIC
  input  logic        mbist_active,
  input  logic        mbist_clear,
  output logic        decoder_idle,

  // LOADER
  input  logic        blk_valid,
  output logic        blk_ready,
  input  logic [63:0] blk_config,
  input  logic [2:0]  blk_error,
  output logic        ld_grant,
  output logic [1:0]  ld_core,
  input  logic        end_valid,
  input  logic [2:0]  end_error,

  // BLOCK SETUP OF THE TOP UNITS
  output logic        unit_setup,
  output logic [12:0] f1,
  output logic [12:0] f2,
  output logic        crc_b,
  input  logic        qpp_ready,
  input  logic        stop_ready,
  input  logic        term_ready,

  // HALF-ITERATION CONTROL OF THE TOP UNITS
  output logic        hi_init,
  output logic        hi_order,
  output logic        hi_first,
  output logic        stop_clear,
  input  logic        stop_pass,
  input  logic        conflict,
  output logic        inhibit,

  // CORES
  output logic [10:0] cfg_seg_len,        // S, also for the top units
  output logic [3:0]  cfg_vit_tail_biting,
  output logic [31:0] cfg_vit_len,        // core c in bits 8c+7:8c
  output logic        seq_block,
  output logic        seq_hi_start,
  input  logic        hi_done,            // core 0
  output logic [3:0]  vit_start,
  output logic [3:0]  tb_allow,
  input  logic [3:0]  vit_done,

  // OUTPUT
  output logic        desc_valid,
  input  logic        desc_ready,
  output logic [63:0] desc_config,
  output logic [2:0]  desc_error,
  output logic        desc_stopped,
  output logic [4:0]  desc_half_iterations,
  output logic [1:0]  desc_core,
  input  logic        rd_done,
  input  logic        out_idle
);

  localparam int DEPTH = 4;
  localparam logic [2:0] ERR_CONFLICT = 3'd7;

  typedef enum logic [1:0] {
    L_IDLE,
    L_WAIT,
    L_LOAD
  } load_state_t;

  typedef enum logic [2:0] {
    T_IDLE,
    T_LOAD,
    T_PREP,
    T_INIT,
    T_START,
    T_RUN,
    T_LAND
  } turbo_state_t;

  // BLOCK QUEUE, IN ARRIVAL ORDER
  logic [63:0] entry_config [DEPTH];
  logic [2:0]  entry_error [DEPTH];
  logic        entry_done [DEPTH];
  logic        entry_stopped [DEPTH];
  logic [4:0]  entry_hi [DEPTH];
  logic [1:0]  entry_core [DEPTH];
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  // LOAD
  load_state_t load_state;
  logic [1:0]  load_entry;
  logic        load_turbo;
  logic [1:0]  load_core;
  logic        blk_turbo;
  logic        grant;
  logic        load_end;
  logic        load_fail;

  // VITERBI
  logic [3:0]  vit_busy;
  logic [1:0]  vit_entry [CORES];
  logic [1:0]  vit_next;
  logic [3:0]  vit_done_q;

  // TURBO
  turbo_state_t turbo_state;
  logic [1:0]  turbo_entry;
  logic [4:0]  hi_count;
  logic [4:0]  hi_cap;
  logic        early_stop;
  logic        conflict_seen;
  logic        hi_done_q;
  logic        stop_now;
  logic        turbo_last;
  logic        turbo_end;

  // OUTPUT TRACKING
  // Cores whose decisions the output has still to read, and the cores of the descriptors handed over
  // whose last read has not been issued yet.
  logic [3:0]  unread;
  logic [3:0]  read_mask [2];
  logic [1:0]  read_count;
  logic [3:0]  pop_mask;
  logic        mask_push;
  logic        mask_pop;
  logic        mask_slot;

  // HANDSHAKES
  assign blk_ready = (load_state == L_IDLE) && (count != 3'(DEPTH)) && !mbist_active && !mbist_clear;
  assign push = blk_valid && blk_ready;
  assign blk_turbo = blk_config[1:0] == 2'd0;
  assign desc_valid = (count != 3'd0) && entry_done[head];
  assign pop = desc_valid && desc_ready;

  // LOAD GRANT
  // Turbo needs every core free of decoding, and Viterbi the next core in turn.
  assign grant = (load_state == L_WAIT) && !mbist_active && (turbo_state == T_IDLE)
              && (load_turbo ? (vit_busy == 4'd0) : !vit_busy[vit_next]);
  assign load_end = (load_state == L_LOAD) && end_valid;
  assign load_fail = load_end && (end_error != 3'd0);

  // HALF-ITERATION END
  // Early stopping is armed in natural half-iterations from the third on, which read this block's own
  // decisions, and takes effect here, after the last write of the half-iteration has landed.
  assign stop_now = early_stop && hi_count[0] && (hi_count >= 5'd3) && stop_pass;
  assign turbo_last = (hi_count == hi_cap) || stop_now || conflict_seen;
  assign turbo_end = (turbo_state == T_LAND) && turbo_last;

  assign inhibit = conflict_seen || conflict;

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else if (mbist_clear) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // QUEUE ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_config[i] <= 64'd0;
        entry_error[i] <= 3'd0;
        entry_done[i] <= 1'b0;
        entry_stopped[i] <= 1'b0;
        entry_hi[i] <= 5'd0;
        entry_core[i] <= 2'd0;
      end
    end else if (mbist_clear) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_done[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && tail == 2'(i)) begin
          entry_config[i] <= blk_config;
          entry_error[i] <= blk_error;
          entry_done[i] <= blk_error != 3'd0;
          entry_stopped[i] <= 1'b0;
          entry_hi[i] <= 5'd0;
          entry_core[i] <= 2'd0;
        end
        if (grant && !load_turbo && load_entry == 2'(i)) begin
          entry_core[i] <= vit_next;
        end
        if (load_fail && load_entry == 2'(i)) begin
          entry_error[i] <= end_error;
          entry_done[i] <= 1'b1;
        end
        if (turbo_end && turbo_entry == 2'(i)) begin
          entry_error[i] <= conflict_seen ? ERR_CONFLICT : 3'd0;
          entry_done[i] <= 1'b1;
          entry_stopped[i] <= stop_now && !conflict_seen;
          entry_hi[i] <= hi_count;
        end
        for (int c = 0; c < CORES; c++) begin
          if (vit_done_q[c] && vit_busy[c] && vit_entry[c] == 2'(i)) begin
            entry_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  // DESCRIPTOR
  assign desc_config = entry_config[head];
  assign desc_error = entry_error[head];
  assign desc_stopped = entry_stopped[head];
  assign desc_half_iterations = entry_hi[head];
  assign desc_core = entry_core[head];

  // LOAD SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_state <= L_IDLE;
      load_entry <= 2'd0;
      load_turbo <= 1'b0;
      load_core <= 2'd0;
      ld_grant <= 1'b0;
      ld_core <= 2'd0;
    end else if (mbist_clear) begin
      load_state <= L_IDLE;
      ld_grant <= 1'b0;
    end else begin
      ld_grant <= grant;
      case (load_state)
        L_IDLE: begin
          if (push && blk_error == 3'd0) begin
            load_state <= L_WAIT;
            load_entry <= tail;
            load_turbo <= blk_turbo;
          end
        end
        L_WAIT: begin
          if (grant) begin
            load_state <= L_LOAD;
            load_core <= vit_next;
            ld_core <= vit_next;
          end
        end
        default: begin
          if (end_valid) begin
            load_state <= L_IDLE;
          end
        end
      endcase
    end
  end

  // CORE CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_seg_len <= 11'd0;
      cfg_vit_tail_biting <= 4'd0;
      cfg_vit_len <= 32'd0;
    end else if (grant) begin
      if (load_turbo) begin
        cfg_seg_len <= entry_config[load_entry][14:4];
      end else begin
        // Write each core's field at a constant position. A part-select at a variable offset is read
        // by Yosys as a shift by a negative amount, which its written netlist simulates as zero.
        for (int c = 0; c < CORES; c++) begin
          if (vit_next == 2'(c)) begin
            cfg_vit_tail_biting[c] <= entry_config[load_entry][1:0] == 2'd1;
            cfg_vit_len[8 * c +: 8] <= entry_config[load_entry][9:2];
          end
        end
      end
    end
  end

  // VITERBI BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vit_busy <= 4'd0;
      vit_next <= 2'd0;
      vit_start <= 4'd0;
      vit_done_q <= 4'd0;
      for (int c = 0; c < CORES; c++) begin
        vit_entry[c] <= 2'd0;
      end
    end else if (mbist_clear) begin
      vit_busy <= 4'd0;
      vit_next <= 2'd0;
      vit_start <= 4'd0;
      vit_done_q <= 4'd0;
    end else begin
      vit_done_q <= vit_done;
      vit_start <= 4'd0;
      if (grant && !load_turbo) begin
        vit_busy[vit_next] <= 1'b1;
        vit_entry[vit_next] <= load_entry;
        vit_next <= vit_next + 2'd1;
      end
      if (load_end && !load_turbo) begin
        if (load_fail) begin
          vit_busy[load_core] <= 1'b0;
        end else begin
          vit_start[load_core] <= 1'b1;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        if (vit_done_q[c]) begin
          vit_busy[c] <= 1'b0;
        end
      end
    end
  end

  // TURBO BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turbo_state <= T_IDLE;
      turbo_entry <= 2'd0;
      hi_count <= 5'd0;
      hi_cap <= 5'd0;
      early_stop <= 1'b0;
      crc_b <= 1'b0;
      f1 <= 13'd0;
      f2 <= 13'd0;
      conflict_seen <= 1'b0;
      hi_done_q <= 1'b0;
      unit_setup <= 1'b0;
      seq_block <= 1'b0;
      hi_init <= 1'b0;
      hi_order <= 1'b0;
      hi_first <= 1'b0;
      stop_clear <= 1'b0;
      seq_hi_start <= 1'b0;
    end else if (mbist_clear) begin
      turbo_state <= T_IDLE;
      conflict_seen <= 1'b0;
      hi_done_q <= 1'b0;
      unit_setup <= 1'b0;
      seq_block <= 1'b0;
      hi_init <= 1'b0;
      stop_clear <= 1'b0;
      seq_hi_start <= 1'b0;
    end else begin
      hi_done_q <= hi_done;
      unit_setup <= 1'b0;
      seq_block <= 1'b0;
      hi_init <= 1'b0;
      stop_clear <= 1'b0;
      seq_hi_start <= 1'b0;
      if (conflict) begin
        conflict_seen <= 1'b1;
      end
      case (turbo_state)
        T_IDLE: begin
          if (grant && load_turbo) begin
            turbo_state <= T_LOAD;
            turbo_entry <= load_entry;
            f1 <= entry_config[load_entry][27:15];
            f2 <= entry_config[load_entry][40:28];
            hi_cap <= {entry_config[load_entry][44:41], 1'b0};
            early_stop <= entry_config[load_entry][45];
            crc_b <= entry_config[load_entry][46];
            unit_setup <= 1'b1;
          end
        end
        T_LOAD: begin
          if (load_end) begin
            turbo_state <= load_fail ? T_IDLE : T_PREP;
          end
        end
        // The first half-iteration writes port B, so every earlier block's decisions must have been
        // read by then.
        T_PREP: begin
          if (qpp_ready && stop_ready && term_ready && unread == 4'd0 && !mbist_active) begin
            turbo_state <= T_INIT;
            hi_count <= 5'd1;
            conflict_seen <= 1'b0;
            seq_block <= 1'b1;
          end
        end
        T_INIT: begin
          turbo_state <= T_START;
          hi_order <= !hi_count[0];
          hi_first <= hi_count == 5'd1;
          hi_init <= 1'b1;
          stop_clear <= 1'b1;
        end
        T_START: begin
          turbo_state <= T_RUN;
          seq_hi_start <= 1'b1;
        end
        T_RUN: begin
          if (hi_done_q) begin
            turbo_state <= T_LAND;
          end
        end
        default: begin
          if (turbo_last) begin
            turbo_state <= T_IDLE;
          end else begin
            turbo_state <= T_INIT;
            hi_count <= hi_count + 5'd1;
          end
        end
      endcase
    end
  end

  // DECISIONS AWAITING THE OUTPUT
  assign pop_mask = (entry_error[head] != 3'd0) ? 4'd0
                  : (entry_config[head][1:0] == 2'd0) ? 4'b1111
                  : 4'(1 << entry_core[head]);
  assign mask_push = pop && (pop_mask != 4'd0);
  assign mask_pop = rd_done && (read_count != 2'd0);
  assign mask_slot = read_count[0] ^ mask_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unread <= 4'd0;
      read_mask[0] <= 4'd0;
      read_mask[1] <= 4'd0;
      read_count <= 2'd0;
      tb_allow <= 4'd0;
    end else if (mbist_clear) begin
      unread <= 4'd0;
      read_count <= 2'd0;
      tb_allow <= 4'd0;
    end else begin
      if (mask_pop) begin
        unread <= unread & ~read_mask[0];
        read_mask[0] <= read_mask[1];
      end
      if (mask_push) begin
        read_mask[mask_slot] <= pop_mask;
      end
      read_count <= read_count + 2'(mask_push) - 2'(mask_pop);
      if (turbo_end && !conflict_seen) begin
        unread <= 4'b1111;
      end
      for (int c = 0; c < CORES; c++) begin
        if (vit_done_q[c] && vit_busy[c]) begin
          unread[c] <= 1'b1;
        end
      end
      tb_allow <= ~unread;
    end
  end

  // IDLE FOR MBIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_idle <= 1'b0;
    end else begin
      decoder_idle <= (count == 3'd0) && (read_count == 2'd0) && out_idle && !blk_valid;
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      if (rd_done) begin
        assert (read_count != 2'd0) else $error("chdec_seq: rd_done with no descriptor reading");
      end
      if (mask_push) begin
        assert (read_count != 2'd2 || mask_pop) else $error("chdec_seq: more than two descriptors reading");
      end
    end
  end

endmodule
