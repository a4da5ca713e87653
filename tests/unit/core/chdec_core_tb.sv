// Unit bench of four neighbouring cores against the reference model's partition trace.
module chdec_core_tb;

  import chdec_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = SEG_MAX / 2;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_WORDS = 512;

  localparam int OP_BLOCK = 1;
  localparam int OP_LLR = 2;
  localparam int OP_HI = 3;
  localparam int OP_READ = 5;
  localparam int OP_WRITE = 6;
  localparam int OP_EAST = 7;
  localparam int OP_WEST = 8;
  localparam int OP_SAVED = 9;
  localparam int OP_RUN = 10;
  localparam int OP_VIT_BLOCK = 11;
  localparam int OP_DECISION = 12;
  localparam int OP_VIT_RUN = 13;
  localparam int OP_BIST_CHECK = 14;
  localparam int OP_END = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // STIMULUS AND EXPECTED VALUES
  logic [3:0]             ld_we = '0;
  logic [8:0]             ld_addr = '0;
  logic [63:0]            ld_wdata = '0;
  logic [10:0]            seg_len = '0;
  logic                   seq_block = 1'b0;
  logic                   seq_hi_start = 1'b0;
  logic                   seq_hi_order = 1'b0;
  logic [METRIC_BITS-1:0] termination = '0;
  logic                   vit_tail_biting = 1'b0;
  logic [7:0]             vit_len = '0;
  logic [3:0]             vit_start = '0;
  logic                   tb_allow = 1'b0;

  // A PRIORI MEMORY PORTS: enables per core, shared address and data
  logic [3:0]             apm_a_en [2] = '{default: '0};   // even, odd
  logic [3:0]             apm_b_en [2] = '{default: '0};
  logic                   apm_b_we = 1'b0;
  logic [9:0]             apm_addr = '0;
  logic [AP_BITS-1:0]     apm_wdata = '0;
  logic [AP_BITS-1:0]     apm_wmask = '0;

  // MBIST BROADCAST
  logic                   bist_en = 1'b0;
  logic                   bist_men = 1'b0;
  logic                   bist_we = 1'b0;
  logic [9:0]             bist_addr = '0;
  logic                   bist_data = 1'b0;
  logic                   bist_port_b = 1'b0;
  logic                   bist_cmp = 1'b0;
  logic                   bist_clear = 1'b0;
  logic [4:0]             bist_expected [4] = '{default: '0};

  // VITERBI EXPECTED DECISIONS
  logic                   decision [256];
  int                     decisions = 0;
  int                     vit_core = 0;
  int                     vit_allow_delay = 0;
  int                     decision_writes = 0;
  logic                   vit_running = 1'b0;

  logic [21:0]            read_data [4][MAX_STEPS];
  logic [23:0]            write_data [4][MAX_STEPS];
  int                     write_step [4][MAX_STEPS];
  logic [METRIC_BITS-1:0] east_metric [4];
  logic [METRIC_BITS-1:0] west_metric [4];
  logic [METRIC_BITS-1:0] saved_metric [4][MAX_WINDOWS];
  int                     steps = 0;
  int                     windows = 0;
  int                     half_iteration = 0;
  logic                   running = 1'b0;

  // PER-CORE RESULTS
  int                     start_cycle;
  int                     compared = 0;
  int                     done_cycle [4];
  int                     writes [4];
  int                     last_write_cycle [4];
  int                     saved_writes [4];
  int                     east_seen [4];
  int                     west_seen [4];

  // NEIGHBOUR WIRING
  logic                   alpha_valid [5];
  logic [METRIC_BITS-1:0] alpha_link [5];
  logic                   beta_valid [5];
  logic [METRIC_BITS-1:0] beta_link [5];

  assign alpha_valid[0] = 1'b0;
  assign alpha_link[0] = '0;
  assign beta_valid[4] = 1'b0;
  assign beta_link[4] = termination;

  // A metric between cores is defined only in its strobe cycle, so the receivers see noise in every other
  // cycle. Core 3's termination metric is held for the whole half-iteration and stays as it is.
  logic [METRIC_BITS-1:0] link_noise;
  logic [METRIC_BITS-1:0] alpha_received [5];
  logic [METRIC_BITS-1:0] beta_received [5];

  always @(posedge clk)
    link_noise <= {$urandom, $urandom};

  for (genvar c = 0; c < 5; c++) begin : g_link
    assign alpha_received[c] = alpha_valid[c] ? alpha_link[c] : link_noise;
    assign beta_received[c] = (beta_valid[c] || c == 4) ? beta_link[c] : link_noise;
  end

  // CORES
  for (genvar c = 0; c < 4; c++) begin : g_core
    logic                   apd_rd_req;
    logic                   apd_rd_valid;
    logic [EXT_W-1:0]       apd_rd_ext_even;
    logic [LLR_W-1:0]       apd_rd_sys_even;
    logic [EXT_W-1:0]       apd_rd_ext_odd;
    logic [LLR_W-1:0]       apd_rd_sys_odd;
    logic                   apd_wr_valid;
    logic [EXT_W-1:0]       apd_wr_ext_even;
    logic [LLR_W-1:0]       apd_wr_sys_even;
    logic                   apd_wr_hd_even;
    logic [EXT_W-1:0]       apd_wr_ext_odd;
    logic [LLR_W-1:0]       apd_wr_sys_odd;
    logic                   apd_wr_hd_odd;
    logic                   seq_hi_done;
    logic                   seq_vit_done;
    logic [3:0]             scan_out;
    logic [AP_BITS-1:0]     apm_rdata [4];
    logic [4:0]             bist_fail;
    logic [7:0]             request_line = '0;
    int                     request_step [8];
    int                     requests = 0;

    chdec_core u_core (
      .clk                 (clk),
      .rst_n               (rst_n),
      .test_mode           (1'b0),
      .scan_en             (1'b0),
      .scan_in             (4'b0),
      .scan_out            (scan_out),
      .ld_we               (ld_we[c]),
      .ld_addr             (ld_addr),
      .ld_wdata            (ld_wdata),
      .cfg_west_end        (1'(c == 0)),
      .cfg_east_end        (1'(c == 3)),
      .cfg_seg_len         (seg_len),
      .cfg_vit_tail_biting (vit_tail_biting),
      .cfg_vit_len         (vit_len),
      .seq_block           (seq_block),
      .seq_hi_start        (seq_hi_start),
      .seq_hi_order        (seq_hi_order),
      .seq_vit_start       (vit_start[c]),
      .seq_tb_allow        (tb_allow),
      .seq_hi_done         (seq_hi_done),
      .seq_vit_done        (seq_vit_done),
      .apm_even_a_en       (apm_a_en[0][c]),
      .apm_even_a_addr     (apm_addr),
      .apm_even_a_rdata    (apm_rdata[0]),
      .apm_even_b_en       (apm_b_en[0][c]),
      .apm_even_b_we       (apm_b_we),
      .apm_even_b_addr     (apm_addr),
      .apm_even_b_wdata    (apm_wdata),
      .apm_even_b_wmask    (apm_wmask),
      .apm_even_b_rdata    (apm_rdata[1]),
      .apm_odd_a_en        (apm_a_en[1][c]),
      .apm_odd_a_addr      (apm_addr),
      .apm_odd_a_rdata     (apm_rdata[2]),
      .apm_odd_b_en        (apm_b_en[1][c]),
      .apm_odd_b_we        (apm_b_we),
      .apm_odd_b_addr      (apm_addr),
      .apm_odd_b_wdata     (apm_wdata),
      .apm_odd_b_wmask     (apm_wmask),
      .apm_odd_b_rdata     (apm_rdata[3]),
      .apd_rd_req          (apd_rd_req),
      .apd_rd_valid        (apd_rd_valid),
      .apd_rd_ext_even     (apd_rd_ext_even),
      .apd_rd_sys_even     (apd_rd_sys_even),
      .apd_rd_ext_odd      (apd_rd_ext_odd),
      .apd_rd_sys_odd      (apd_rd_sys_odd),
      .apd_wr_valid        (apd_wr_valid),
      .apd_wr_ext_even     (apd_wr_ext_even),
      .apd_wr_sys_even     (apd_wr_sys_even),
      .apd_wr_hd_even      (apd_wr_hd_even),
      .apd_wr_ext_odd      (apd_wr_ext_odd),
      .apd_wr_sys_odd      (apd_wr_sys_odd),
      .apd_wr_hd_odd       (apd_wr_hd_odd),
      .nbw_alpha_valid     (alpha_valid[c]),
      .nbw_alpha           (alpha_received[c]),
      .nbw_beta_valid      (beta_valid[c]),
      .nbw_beta            (beta_link[c]),
      .nbe_beta_valid      (beta_valid[c + 1]),
      .nbe_beta            (beta_received[c + 1]),
      .nbe_alpha_valid     (alpha_valid[c + 1]),
      .nbe_alpha           (alpha_link[c + 1]),
      .bist_en             (bist_en),
      .bist_men            (bist_men),
      .bist_we             (bist_we),
      .bist_addr           (bist_addr),
      .bist_data           (bist_data),
      .bist_port_b         (bist_port_b),
      .bist_cmp            (bist_cmp),
      .bist_clear          (bist_clear),
      .bist_fail           (bist_fail)
    );

    // A PRIORI READS
    // The top answers every request exactly AP_RD_LATENCY cycles later.
    always @(posedge clk) begin
      request_line <= {request_line[6:0], apd_rd_req};
      request_step[0] <= requests;
      for (int k = 1; k < 8; k++) begin
        request_step[k] <= request_step[k - 1];
      end
      if (seq_hi_start) begin
        requests <= 0;
      end else if (apd_rd_req) begin
        requests <= requests + 1;
        if (requests >= steps) begin
          $display("ERROR core %0d HI %0d: request %0d beyond T = %0d", c, half_iteration, requests, steps);
          errors++;
        end
      end
    end

    assign apd_rd_valid = request_line[AP_RD_LATENCY - 1];
    assign {apd_rd_sys_odd, apd_rd_ext_odd, apd_rd_sys_even, apd_rd_ext_even} =
        apd_rd_valid ? read_data[c][request_step[AP_RD_LATENCY - 1]] : '0;

    // WRITE STREAM
    always @(posedge clk) begin
      if (seq_hi_start) begin
        start_cycle = cycle;
        writes[c] = 0;
        saved_writes[c] = 0;
        east_seen[c] = 0;
        west_seen[c] = 0;
        done_cycle[c] = -1;
      end
      if (apd_wr_valid) begin
        logic [23:0] got;
        got = {apd_wr_ext_odd, apd_wr_sys_odd, apd_wr_hd_odd, apd_wr_ext_even, apd_wr_sys_even,
               apd_wr_hd_even};
        if (!running || writes[c] >= steps) begin
          $display("ERROR core %0d HI %0d: write beyond T = %0d", c, half_iteration, steps);
          errors++;
        end else if (got !== write_data[c][writes[c]]) begin
          $display("ERROR core %0d HI %0d: write %0d (step %0d) got %06h expected %06h", c,
                   half_iteration, writes[c], write_step[c][writes[c]], got, write_data[c][writes[c]]);
          errors++;
        end
        writes[c] = writes[c] + 1;
        compared++;
        last_write_cycle[c] = cycle;
      end
      if (seq_hi_done) begin
        if (done_cycle[c] != -1 || writes[c] != steps || last_write_cycle[c] != cycle - 1) begin
          $display("ERROR core %0d HI %0d: seq_hi_done after %0d writes, last write %0d cycles before",
                   c, half_iteration, writes[c], cycle - last_write_cycle[c]);
          errors++;
        end
        done_cycle[c] = cycle;
      end
    end

    // BOUNDARY METRICS
    always @(posedge clk) begin
      if (alpha_valid[c + 1] && running) begin
        if (alpha_link[c + 1] !== east_metric[c]) begin
          $display("ERROR core %0d HI %0d: nbe_alpha %016h expected %016h", c, half_iteration,
                   alpha_link[c + 1], east_metric[c]);
          errors++;
        end
        east_seen[c] = east_seen[c] + 1;
      end
      if (beta_valid[c] && running) begin
        if (beta_link[c] !== west_metric[c]) begin
          $display("ERROR core %0d HI %0d: nbw_beta %016h expected %016h", c, half_iteration,
                   beta_link[c], west_metric[c]);
          errors++;
        end
        west_seen[c] = west_seen[c] + 1;
      end
    end

    // VITERBI DECISIONS
    // Checked where they enter the a priori memories: port B, hard-decision bit only.
    always @(posedge clk) begin
      for (int odd = 0; odd < 2; odd++) begin
        logic       men;
        logic       we;
        logic [9:0] addr;
        logic [AP_BITS-1:0] din;
        logic [AP_BITS-1:0] bmask;
        men = odd ? u_core.odd_b_men : u_core.even_b_men;
        we = odd ? u_core.odd_b_we : u_core.even_b_we;
        addr = odd ? u_core.odd_b_addr : u_core.even_b_addr;
        din = odd ? u_core.odd_b_din : u_core.even_b_din;
        bmask = odd ? u_core.odd_b_bmask : u_core.even_b_bmask;
        if (vit_running && men && we && bmask == AP_BITS'(1 << AP_HD_BIT)) begin
          int step;
          step = 2 * int'(addr) + odd;
          if (c != vit_core || !tb_allow || step >= decisions) begin
            $display("ERROR core %0d: decision write to step %0d outside the Viterbi block", c, step);
            errors++;
          end else if (din[AP_HD_BIT] !== decision[step]) begin
            $display("ERROR core %0d: decision %0d got %0b expected %0b", c, step, din[AP_HD_BIT],
                     decision[step]);
            errors++;
          end
          decision_writes++;
        end
      end
    end

    // CLOCK GATES
    // Viterbi unit off in turbo, backward and LLR units off in Viterbi and MBIST, decoder off in
    // MBIST, collars off outside MBIST once their tail has run out.
    int quiet = 0;

    always @(posedge clk) begin
      quiet <= (bist_en || bist_clear) ? 0 : quiet + 1;
      if (running && u_core.vit_enable) begin
        $display("ERROR core %0d: Viterbi clock on during a turbo half-iteration", c);
        errors++;
      end
      if (u_core.vit_busy && !u_core.vit_start_q && u_core.back_enable) begin
        $display("ERROR core %0d: backward clock on during a Viterbi block", c);
        errors++;
      end
      if (bist_en && u_core.collar_en && (u_core.back_enable || u_core.decoder_enable)) begin
        $display("ERROR core %0d: decoder clock on during MBIST", c);
        errors++;
      end
      if (quiet > 10 && u_core.collar_enable) begin
        $display("ERROR core %0d: collar clock on outside MBIST", c);
        errors++;
      end
    end

    // SAVED METRICS
    always @(posedge clk) begin
      if (u_core.llr_men && u_core.llr_we && u_core.llr_addr >= 9'(SAVED_BASE_NATURAL)) begin
        int window;
        window = int'(u_core.llr_addr) - (seq_hi_order ? SAVED_BASE_INTERLEAVED : SAVED_BASE_NATURAL);
        if (!running || window < 1 || window >= windows) begin
          $display("ERROR core %0d HI %0d: saved metric write to %0d", c, half_iteration, u_core.llr_addr);
          errors++;
        end else if (u_core.llr_din[METRIC_BITS-1:0] !== saved_metric[c][window]) begin
          $display("ERROR core %0d HI %0d: saved metric %0d got %016h expected %016h", c,
                   half_iteration, window, u_core.llr_din[METRIC_BITS-1:0], saved_metric[c][window]);
          errors++;
        end
        saved_writes[c] = saved_writes[c] + 1;
      end
    end
  end

  // HALF-ITERATION
  task automatic run_half_iteration();
    int watchdog;
    @(posedge clk);
    seq_hi_start <= 1'b1;
    running <= 1'b1;
    @(posedge clk);
    seq_hi_start <= 1'b0;
    watchdog = 0;
    while (!(done_cycle[0] >= 0 && done_cycle[1] >= 0 && done_cycle[2] >= 0 && done_cycle[3] >= 0)) begin
      @(posedge clk);
      watchdog++;
      if (watchdog > steps + WINDOW + 200) begin
        $display("ERROR HI %0d: no seq_hi_done within %0d cycles", half_iteration, watchdog);
        errors++;
        break;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (done_cycle[c] != done_cycle[0]) begin
        $display("ERROR HI %0d: cores out of lockstep", half_iteration);
        errors++;
      end
      if (east_seen[c] != 1 || west_seen[c] != 1 || saved_writes[c] != windows - 1) begin
        $display("ERROR core %0d HI %0d: %0d east, %0d west, %0d saved metrics", c, half_iteration,
                 east_seen[c], west_seen[c], saved_writes[c]);
        errors++;
      end
    end
    $display("HI %0d T %0d windows %0d: seq_hi_start to seq_hi_done %0d cycles", half_iteration,
             steps, windows, done_cycle[0] - start_cycle);
    @(posedge clk);
    running <= 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // A PRIORI MEMORY ACCESS
  // Reads return APM_RD_LATENCY cycles after the request is at the core.
  task automatic apm_read(int core, int odd, bit port_b, logic [9:0] address,
                          output logic [AP_BITS-1:0] value);
    @(posedge clk);
    apm_addr <= address;
    apm_b_we <= 1'b0;
    if (port_b) begin
      apm_b_en[odd] <= 4'(1 << core);
    end else begin
      apm_a_en[odd] <= 4'(1 << core);
    end
    @(posedge clk);
    apm_a_en[odd] <= '0;
    apm_b_en[odd] <= '0;
    repeat (APM_RD_LATENCY - 1) @(posedge clk);
    #1;
    value = g_read_data(core, 2 * odd + int'(port_b));
  endtask

  function automatic logic [AP_BITS-1:0] g_read_data(int core, int port);
    case (core)
      0: return g_core[0].apm_rdata[port];
      1: return g_core[1].apm_rdata[port];
      2: return g_core[2].apm_rdata[port];
      default: return g_core[3].apm_rdata[port];
    endcase
  endfunction

  task automatic apm_write(int core, int odd, logic [9:0] address, logic [AP_BITS-1:0] data,
                           logic [AP_BITS-1:0] mask);
    @(posedge clk);
    apm_addr <= address;
    apm_b_we <= 1'b1;
    apm_wdata <= data;
    apm_wmask <= mask;
    apm_b_en[odd] <= 4'(1 << core);
    @(posedge clk);
    apm_b_en[odd] <= '0;
    apm_b_we <= 1'b0;
  endtask

  // MBIST
  // One broadcast access a cycle; BIST_EN moves with MEN low a cycle either side.
  task automatic bist_enter();
    @(posedge clk);
    bist_en <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  task automatic bist_leave();
    @(posedge clk);
    bist_men <= 1'b0;
    bist_cmp <= 1'b0;
    repeat (2) @(posedge clk);
    bist_en <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic bist_sweep(bit write, bit data, bit port_b);
    for (int address = 0; address < 1024; address++) begin
      @(posedge clk);
      bist_men <= 1'b1;
      bist_we <= write;
      bist_cmp <= !write;
      bist_data <= data;
      bist_port_b <= port_b;
      bist_addr <= 10'(address);
    end
    @(posedge clk);
    bist_men <= 1'b0;
    bist_cmp <= 1'b0;
    repeat (6) @(posedge clk);
  endtask

  task automatic bist_check(string what);
    for (int c = 0; c < 4; c++) begin
      logic [4:0] fail;
      case (c)
        0: fail = g_core[0].bist_fail;
        1: fail = g_core[1].bist_fail;
        2: fail = g_core[2].bist_fail;
        default: fail = g_core[3].bist_fail;
      endcase
      if (fail !== bist_expected[c]) begin
        $display("ERROR core %0d MBIST %s: bist_fail %05b expected %05b", c, what, fail, bist_expected[c]);
        errors++;
      end
    end
  endtask

  task automatic bist_clear_flags();
    @(posedge clk);
    bist_clear <= 1'b1;
    @(posedge clk);
    bist_clear <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // VITERBI BLOCK
  task automatic run_viterbi();
    int watchdog;
    int done_seen;
    logic [AP_BITS-1:0] value;
    decision_writes = 0;
    vit_running = 1'b1;
    @(posedge clk);
    tb_allow <= (vit_allow_delay == 0);
    vit_start <= 4'(1 << vit_core);
    @(posedge clk);
    vit_start <= '0;
    watchdog = 0;
    done_seen = 0;
    while (done_seen == 0) begin
      @(posedge clk);
      watchdog++;
      if (watchdog == vit_allow_delay) begin
        tb_allow <= 1'b1;
      end
      case (vit_core)
        0: done_seen = g_core[0].seq_vit_done;
        1: done_seen = g_core[1].seq_vit_done;
        2: done_seen = g_core[2].seq_vit_done;
        default: done_seen = g_core[3].seq_vit_done;
      endcase
      if (watchdog > 4 * 256 + 2000) begin
        $display("ERROR Viterbi core %0d: no seq_vit_done", vit_core);
        errors++;
        break;
      end
    end
    if (decision_writes != decisions) begin
      $display("ERROR Viterbi core %0d: %0d decision writes, expected %0d", vit_core, decision_writes,
               decisions);
      errors++;
    end
    $display("VITERBI core %0d L %0d: %0d decisions, seq_vit_done after %0d cycles", vit_core, vit_len,
             decisions, watchdog);
    vit_running = 1'b0;

    // read back through both ports
    for (int step = 0; step < decisions; step++) begin
      for (int port = 0; port < 2; port++) begin
        apm_read(vit_core, step % 2, port[0], 10'(step / 2), value);
        if (value[AP_HD_BIT] !== decision[step]) begin
          $display("ERROR Viterbi core %0d: port %s read of step %0d gives %0b", vit_core,
                   port ? "B" : "A", step, value[AP_HD_BIT]);
          errors++;
        end
      end
    end

    // masked writes keep the decision bit
    for (int step = 0; step < 8; step++) begin
      logic [AP_BITS-1:0] data;
      data = AP_BITS'($urandom);
      apm_write(vit_core, step % 2, 10'(step / 2), data, 12'h7FF);
      apm_read(vit_core, step % 2, 1'b0, 10'(step / 2), value);
      if (value !== {decision[step], data[10:0]}) begin
        $display("ERROR core %0d: masked write of step %0d reads %03h, expected %03h", vit_core, step,
                 value, {decision[step], data[10:0]});
        errors++;
      end
    end
    tb_allow <= 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // VECTORS
  initial begin
    string       path;
    int          fd;
    int          count;
    logic [63:0] field [8];
    int          blocks;
    int          half_iterations;
    int          viterbi_blocks;
    int          bist_checks;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors=FILE");
      $display("BENCH FAIL");
      $finish;
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end

    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // MBIST: background 0 everywhere, then one difference per memory kind. The first Viterbi
    // block (core 3, at most 64 steps) adds its LLR words, FM0 and its decisions.
    bist_enter();
    bist_sweep(1'b1, 1'b0, 1'b0);
    bist_sweep(1'b0, 1'b0, 1'b0);
    bist_sweep(1'b0, 1'b0, 1'b1);
    bist_leave();
    bist_check("after writing 0");
    @(posedge clk);
    ld_we <= 4'b0010;
    ld_addr <= 9'd5;
    ld_wdata <= '1;
    @(posedge clk);
    ld_we <= '0;
    apm_write(0, 0, 10'd7, 12'h001, 12'h001);
    apm_write(2, 1, 10'd9, 12'h800, 12'h800);
    bist_expected[0] = 5'b00010;
    bist_expected[1] = 5'b00001;
    bist_expected[2] = 5'b00100;

    blocks = 0;
    half_iterations = 0;
    viterbi_blocks = 0;
    bist_checks = 0;
    forever begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h %h\n", field[0], field[1], field[2], field[3],
                      field[4], field[5], field[6], field[7]);
      if (count != 8) begin
        $display("ERROR %s: unreadable record after %0d half-iterations", path, half_iterations);
        errors++;
        break;
      end
      case (int'(field[0]))
        OP_BLOCK: begin
          @(posedge clk);
          seg_len <= 11'(field[1]);
          steps = int'(field[1]) / 2;
          windows = (steps + WINDOW - 1) / WINDOW;
          seq_block <= 1'b1;
          @(posedge clk);
          seq_block <= 1'b0;
          blocks++;
        end
        OP_LLR: begin
          @(posedge clk);
          ld_we <= 4'(1 << field[1]);
          ld_addr <= 9'(field[2]);
          ld_wdata <= field[3];
          @(posedge clk);
          ld_we <= '0;
        end
        OP_HI: begin
          half_iteration = int'(field[1]);
          seq_hi_order <= field[2][0];
          termination <= field[3][METRIC_BITS-1:0];
        end
        OP_READ: read_data[field[1]][field[2]] = {field[6][4:0], field[5][5:0], field[4][4:0], field[3][5:0]};
        OP_WRITE: begin
          write_data[field[1]][field[2]] = field[4][23:0];
          write_step[field[1]][field[2]] = int'(field[3]);
        end
        OP_EAST: east_metric[field[1]] = field[2][METRIC_BITS-1:0];
        OP_WEST: west_metric[field[1]] = field[2][METRIC_BITS-1:0];
        OP_SAVED: saved_metric[field[1]][field[2]] = field[3][METRIC_BITS-1:0];
        OP_RUN: begin
          run_half_iteration();
          half_iterations++;
        end
        OP_VIT_BLOCK: begin
          vit_core = int'(field[1]);
          vit_tail_biting <= field[2][0];
          vit_len <= 8'(field[3]);
          vit_allow_delay = int'(field[4]);
          decisions = 0;
        end
        OP_DECISION: begin
          decision[field[1]] = field[2][0];
          decisions++;
        end
        OP_VIT_RUN: begin
          if (vit_core == 3 && vit_len <= 64) begin
            bist_expected[3] = 5'b01001;
            for (int step = 0; step < decisions; step++) begin
              if (decision[step]) begin
                bist_expected[3][1 + step % 2] = 1'b1;
              end
            end
          end
          run_viterbi();
          viterbi_blocks++;
        end
        OP_BIST_CHECK: begin
          bist_enter();
          bist_sweep(1'b0, 1'b0, 1'b0);
          bist_leave();
          bist_check("after functional writes");
          bist_clear_flags();
          bist_expected = '{default: '0};
          bist_check("after clear");
          bist_checks++;
        end
        OP_END: break;
        default: begin
          $display("ERROR %s: unknown record %0h", path, field[0]);
          errors++;
          break;
        end
      endcase
    end

    $display("%0d turbo blocks, %0d half-iterations, %0d writes compared, %0d Viterbi blocks, %0d MBIST checks, %0d errors",
             blocks, half_iterations, compared, viterbi_blocks, bist_checks, errors);
    if (errors == 0 && half_iterations > 0 && viterbi_blocks > 0 && bist_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
