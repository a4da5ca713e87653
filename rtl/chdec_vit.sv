// Viterbi decoder for the constraint-length 7 codes, one trellis step every four cycles.
module chdec_vit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             tail_biting,
  input  logic [7:0]       len,
  output logic             busy,
  output logic             done,

  // LLR MEMORY
  output logic             llr_re,
  output logic [8:0]       llr_addr,
  input  logic [63:0]      llr_rdata,

  // FORWARD UNIT ADDERS
  output logic [32*11-1:0] add_a,
  output logic [32*11-1:0] add_b,
  input  logic [32*11-1:0] add_sum,

  // SURVIVOR MEMORIES
  output logic             fm_we,
  output logic             fm_re,
  output logic             fm_sel,
  output logic [5:0]       fm_addr,
  output logic [63:0]      fm_wdata,
  input  logic [63:0]      fm_rdata,

  // DECISIONS
  input  logic             tb_allow,
  output logic             hd_we,
  output logic             hd_odd,
  output logic [9:0]       hd_addr,
  output logic             hd_bit
);

  typedef enum logic [1:0] {
    IDLE,
    FORWARD,
    TRACE,
    FINISH
  } state_t;

  state_t      state;
  logic        tail_biting_q;
  logic [6:0]  last_step;
  logic [6:0]  last_written;

  logic        begin_block;
  logic [1:0]  phase;
  logic        fetch_run;
  logic        fetch_advance;
  logic [6:0]  fetch_step;
  logic        fetch_search;
  logic        fetch_final;
  logic [6:0]  run;
  logic        llr_zero;
  logic [1:0]  llr_slot;
  logic        bm_load;

  logic [1:0]  add_phase_next;
  logic [1:0]  select_phase_next;
  logic [1:0]  select_phase;
  logic [2:0]  read_select;
  logic [3:0]  decision_group;

  logic        select_advance;
  logic [6:0]  select_step;
  logic        select_second;
  logic        select_search;
  logic [2:0]  select_search_step;
  logic        select_final;
  logic        pass_done;

  logic        trace_read;
  logic [6:0]  trace_read_step;
  logic        trace_finished;

  // CONTROL
  assign begin_block = state == IDLE && start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      tail_biting_q <= 1'b0;
      last_step <= '0;
      last_written <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FORWARD;
            busy <= 1'b1;
            tail_biting_q <= tail_biting;
            last_step <= 7'(len - 8'd1);
            last_written <= tail_biting ? 7'(len - 8'd1) : 7'(len - 8'd7);
          end
        end
        FORWARD: begin
          if (pass_done) begin
            state <= TRACE;
          end
        end
        TRACE: begin
          if (trace_finished) begin
            state <= FINISH;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b0;
        end
      endcase
    end
  end

  // STEP FETCH
  // Stage offsets from the fetch cycle: LLR word 4, branch metrics 5, adders 6, compare-select 7.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      fetch_run <= 1'b0;
      run <= '0;
    end else begin
      if (begin_block) begin
        phase <= '0;
      end else if (state == FORWARD) begin
        phase <= phase + 2'd1;
      end
      if (begin_block) begin
        fetch_run <= 1'b1;
      end else if (fetch_advance && fetch_final) begin
        fetch_run <= 1'b0;
      end
      run <= {run[5:0], fetch_run};
    end
  end

  assign fetch_advance = fetch_run && phase == 2'd3;

  chdec_vit_step u_fetch_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (begin_block),
    .advance     (fetch_advance),
    .tail_biting (tail_biting_q),
    .last_step   (last_step),
    .step        (fetch_step),
    .second_pass (),
    .search      (fetch_search),
    .search_step (),
    .final_step  (fetch_final)
  );

  // LLR READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_re <= 1'b0;
      llr_addr <= '0;
      llr_slot <= '0;
      llr_zero <= 1'b0;
    end else begin
      llr_re <= fetch_run && phase == 2'd0 && !fetch_search;
      if (fetch_run && phase == 2'd0) begin
        llr_addr <= {4'd0, fetch_step[6:2]};
        llr_slot <= fetch_step[1:0];
        llr_zero <= fetch_search;
      end
    end
  end

  // BRANCH METRICS
  assign bm_load = run[3] && phase == 2'd0;

  chdec_vit_bm u_bm (
    .clk        (clk),
    .load       (bm_load),
    .zero       (llr_zero),
    .rate_third (tail_biting_q),
    .slot       (llr_slot),
    .llr_word   (llr_rdata),
    .group      ({add_phase_next[0], add_phase_next[1]}),
    .add_b      (add_b)
  );

  // METRIC SCHEDULE
  // Phases 0 to 3 of a step take state groups 0, 2, 1, 3. The start metrics enter the metric slots
  // in the four cycles before the first compare-select, as the results of a step before step 0.
  assign add_phase_next = phase + 2'd3;
  assign select_phase_next = phase + 2'd2;
  assign select_phase = phase + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
      decision_group <= '0;
    end else begin
      read_select <= '0;
      if (run[4]) begin
        read_select[0] <= add_phase_next == 2'd0;
        read_select[1] <= add_phase_next == 2'd1 || add_phase_next == 2'd2;
        read_select[2] <= add_phase_next == 2'd3;
      end
      decision_group <= '0;
      if (run[5]) begin
        decision_group[{select_phase_next[0], select_phase_next[1]}] <= 1'b1;
      end
    end
  end

  // PATH METRICS
  chdec_vit_acs u_acs (
    .clk            (clk),
    .init           (run[2] && !run[6]),
    .init_first     (select_phase == 2'd0),
    .known_start    (!tail_biting_q),
    .read_select    (read_select),
    .add_a          (add_a),
    .add_sum        (add_sum),
    .decision_group (decision_group),
    .decisions      (fm_wdata)
  );

  // SURVIVOR WRITE
  assign select_advance = run[6] && select_phase == 2'd3;
  assign pass_done = select_advance && select_final;

  chdec_vit_step u_select_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (begin_block),
    .advance     (select_advance),
    .tail_biting (tail_biting_q),
    .last_step   (last_step),
    .step        (select_step),
    .second_pass (select_second),
    .search      (select_search),
    .search_step (select_search_step),
    .final_step  (select_final)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_we <= 1'b0;
      fm_re <= 1'b0;
      fm_sel <= 1'b0;
      fm_addr <= '0;
    end else begin
      fm_we <= select_advance && !select_search && (select_second || !tail_biting_q);
      fm_re <= trace_read;
      if (select_advance) begin
        fm_sel <= select_step[6];
        fm_addr <= select_step[5:0];
      end else if (trace_read) begin
        fm_sel <= trace_read_step[6];
        fm_addr <= trace_read_step[5:0];
      end
    end
  end

  // TRACEBACK
  chdec_vit_trace u_trace (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (pass_done),
    .tail_biting  (tail_biting_q),
    .last_step    (last_step),
    .last_written (last_written),
    .capture      (select_advance && select_search),
    .capture_step (select_search_step),
    .decisions    (fm_wdata[31:0]),
    .read         (trace_read),
    .read_step    (trace_read_step),
    .read_issued  (fm_re),
    .survivors    (fm_rdata),
    .allow        (tb_allow),
    .hd_we        (hd_we),
    .hd_odd       (hd_odd),
    .hd_addr      (hd_addr),
    .hd_bit       (hd_bit),
    .finished     (trace_finished)
  );

endmodule
