// Unit bench of the Viterbi decoder against the reference model's decisions and survivors.
module chdec_vit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RECORD_WORDS = 256;
  localparam int MAX_CASES = 128;
  localparam int LLR_BASE = 1;
  localparam int DECISION_BASE = 64;
  localparam int SURVIVOR_BASE = 128;
  localparam int WATCHDOG = 4000;

  localparam int ALLOW_ALWAYS = 0;
  localparam int ALLOW_LATE = 1;
  localparam int ALLOW_RANDOM = 2;
  localparam int ALLOW_RESET = 3;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             start = 1'b0;
  logic             tail_biting = 1'b0;
  logic [7:0]       len = 8'd0;
  logic             busy;
  logic             done;
  logic             llr_re;
  logic [8:0]       llr_addr;
  logic [63:0]      llr_rdata;
  logic [32*11-1:0] add_a;
  logic [32*11-1:0] add_b;
  logic [32*11-1:0] add_sum;
  logic             fm_we;
  logic             fm_re;
  logic             fm_sel;
  logic [5:0]       fm_addr;
  logic [63:0]      fm_wdata;
  logic [63:0]      fm_rdata;
  logic             tb_allow = 1'b0;
  logic             hd_we;
  logic             hd_odd;
  logic [9:0]       hd_addr;
  logic             hd_bit;

  always #5 clk = !clk;

  chdec_vit dut (.*);

  // NOISE
  // Every read port shows junk outside its one valid cycle.
  logic [63:0]      junk;
  logic [32*11-1:0] junk_sum;

  always @(posedge clk) begin
    junk <= {$urandom, $urandom};
    for (int i = 0; i < 11; i++) begin
      junk_sum[32 * i +: 32] <= $urandom;
    end
  end

  // ADDER BANK
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      add_sum[11 * lane +: 11] = busy ? add_a[11 * lane +: 11] + add_b[11 * lane +: 11] : junk_sum[11 * lane +: 11];
    end
  end

  // LLR MEMORY
  // Core register, SRAM, then the wrapper's output register: data 3 cycles after llr_re.
  logic [63:0] llr_mem [512];
  logic        llr_re_q;
  logic [8:0]  llr_addr_q;
  logic        llr_read_1;
  logic        llr_read_2;
  logic [63:0] llr_dout;
  logic [63:0] llr_dout_q;

  always @(posedge clk) begin
    llr_re_q <= llr_re;
    llr_addr_q <= llr_addr;
    llr_read_1 <= llr_re_q;
    llr_read_2 <= llr_read_1;
    if (llr_re_q) begin
      llr_dout <= llr_mem[llr_addr_q];
    end
    llr_dout_q <= llr_dout;
  end

  assign llr_rdata = llr_read_2 ? llr_dout_q : junk;

  // SURVIVOR MEMORIES
  logic [63:0] fm_mem [2][64];
  logic        fm_we_q;
  logic        fm_re_q;
  logic        fm_sel_q;
  logic [5:0]  fm_addr_q;
  logic [63:0] fm_wdata_q;
  logic        fm_read_1;
  logic        fm_read_2;
  logic [63:0] fm_dout;
  logic [63:0] fm_dout_q;

  always @(posedge clk) begin
    fm_we_q <= fm_we;
    fm_re_q <= fm_re;
    fm_sel_q <= fm_sel;
    fm_addr_q <= fm_addr;
    fm_wdata_q <= fm_wdata;
    fm_read_1 <= fm_re_q;
    fm_read_2 <= fm_read_1;
    if (fm_we_q) begin
      fm_mem[fm_sel_q][fm_addr_q] <= fm_wdata_q;
    end
    if (fm_re_q) begin
      fm_dout <= fm_mem[fm_sel_q][fm_addr_q];
    end
    fm_dout_q <= fm_dout;
  end

  assign fm_rdata = fm_read_2 ? fm_dout_q : junk;

  // PORT CHECKS
  int          errors = 0;
  int          port_errors = 0;
  int          cycle = 0;
  int          start_seen = 0;
  int          done_seen = 0;
  int          allow_mode = ALLOW_ALWAYS;
  int          allow_at = 0;
  logic        allow_last = 1'b0;
  logic        decision [256];
  int          written [256];
  int          writes = 0;
  int          done_count = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    allow_last <= tb_allow;
    if (rst_n) begin
      if (!busy && (llr_re || fm_we || fm_re || hd_we || done)) begin
        $display("ERROR cycle %0d: port active while idle", cycle);
        port_errors <= port_errors + 1;
      end
      if (busy && fm_we && fm_re) begin
        $display("ERROR cycle %0d: survivor write and read together", cycle);
        port_errors <= port_errors + 1;
      end
      if (hd_we) begin
        if (!allow_last) begin
          $display("ERROR cycle %0d: decision write without tb_allow", cycle);
          port_errors <= port_errors + 1;
        end
        if (hd_addr >= 10'd128) begin
          $display("ERROR cycle %0d: decision address %0d", cycle, hd_addr);
          port_errors <= port_errors + 1;
        end else begin
          decision[2 * hd_addr + hd_odd] <= hd_bit;
          written[2 * hd_addr + hd_odd] <= written[2 * hd_addr + hd_odd] + 1;
        end
        writes <= writes + 1;
      end
      if (start && !busy) begin
        start_seen <= cycle;
      end
      if (done) begin
        done_count <= done_count + 1;
        done_seen <= cycle;
      end
    end
  end

  // DECISION PERMISSION
  int start_cycle = 0;

  always @(posedge clk) begin
    case (allow_mode)
      ALLOW_LATE: tb_allow <= cycle - start_cycle >= allow_at;
      ALLOW_RANDOM: tb_allow <= $urandom_range(0, 2) != 0 && cycle - start_cycle >= allow_at;
      default: tb_allow <= 1'b1;
    endcase
  end

  // CASES
  logic [63:0] cases [1 + MAX_CASES * RECORD_WORDS];
  string       path;
  int          case_count;

  task automatic load_case(input int base, input int length);
    for (int w = 0; w < 512; w++) begin
      llr_mem[w] = {$urandom, $urandom};
    end
    for (int w = 0; w < (length + 3) / 4; w++) begin
      llr_mem[w] = cases[base + LLR_BASE + w];
    end
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 64; a++) begin
        fm_mem[m][a] = {$urandom, $urandom};
      end
    end
    for (int k = 0; k < 256; k++) begin
      written[k] = 0;
    end
    writes = 0;
    done_count = 0;
  endtask

  task automatic start_block(input int mode, input int length);
    @(posedge clk);
    start <= 1'b1;
    tail_biting <= mode == 1;
    len <= 8'(length);
    start_cycle <= cycle;
    @(posedge clk);
    start <= 1'b0;
    tail_biting <= 1'($urandom);
    len <= 8'($urandom);
  endtask

  task automatic check_case(input int number, input int base, input int length, input int outputs);
    int cycles = done_seen - start_seen;
    int bad = 0;
    for (int k = 0; k < length; k++) begin
      if (fm_mem[k / 64][k % 64] !== cases[base + SURVIVOR_BASE + k]) begin
        if (bad < 4) begin
          $display("ERROR case %0d: survivors of step %0d %016h, model %016h", number, k,
                   fm_mem[k / 64][k % 64], cases[base + SURVIVOR_BASE + k]);
        end
        bad++;
      end
    end
    for (int k = 0; k < 256; k++) begin
      if (k < outputs && (written[k] != 1 || decision[k] !== cases[base + DECISION_BASE + k / 64][k % 64])) begin
        if (bad < 8) begin
          $display("ERROR case %0d: decision %0d written %0d times, value %b, model %b", number, k,
                   written[k], decision[k], cases[base + DECISION_BASE + k / 64][k % 64]);
        end
        bad++;
      end
      if (k >= outputs && written[k] != 0) begin
        $display("ERROR case %0d: decision %0d beyond the block written", number, k);
        bad++;
      end
    end
    if (writes != outputs || done_count != 1) begin
      $display("ERROR case %0d: %0d writes, %0d done pulses", number, writes, done_count);
      bad++;
    end
    errors += bad;
    $display("CASE %0d %s L %0d allow %0d cycles %0d %s", number,
             cases[base][1:0] == 2'd1 ? "tail_biting" : "terminated", length, allow_mode, cycles,
             bad == 0 ? "ok" : "MISMATCH");
  endtask

  task automatic run_case(input int number);
    int base = 1 + number * RECORD_WORDS;
    logic [63:0] header = cases[base];
    int mode = int'(header[1:0]);
    int length = int'(header[15:8]);
    int outputs = int'(header[39:32]);
    int cycles = 0;

    allow_mode = int'(header[23:16]);
    allow_at = allow_mode == ALLOW_ALWAYS ? 0 : $urandom_range(0, 8 * length + 100);
    load_case(base, length);

    // An abort run is reset at a random cycle, then decodes the block again.
    if (allow_mode == ALLOW_RESET) begin
      int abort_at = $urandom_range(1, 8 * length + 60);
      start_block(mode, length);
      repeat (abort_at) @(posedge clk);
      rst_n <= 1'b0;
      repeat (3) @(negedge clk);
      if (busy || llr_re || fm_we || fm_re || hd_we || done) begin
        $display("ERROR case %0d: outputs active in reset", number);
        errors++;
      end
      rst_n <= 1'b1;
      repeat (2) @(posedge clk);
      load_case(base, length);
    end

    start_block(mode, length);
    while (!done && cycles < WATCHDOG) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $display("ERROR case %0d: no done within %0d cycles", number, WATCHDOG);
      errors++;
    end
    @(negedge clk);
    @(negedge clk);
    if (busy) begin
      $display("ERROR case %0d: busy after done", number);
      errors++;
    end
    check_case(number, base, length, outputs);
    repeat ($urandom_range(0, 5)) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", path)) begin
      $display("BENCH FAIL: no +cases=FILE");
    end else begin
      $readmemh(path, cases);
      case_count = int'(cases[0]);
      if (case_count < 1 || case_count > MAX_CASES || $isunknown(cases[0])) begin
        $display("BENCH FAIL: %s holds no cases", path);
      end else begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        repeat (2) @(posedge clk);
        for (int n = 0; n < case_count; n++) begin
          run_case(n);
        end

        errors += port_errors;
        $display("%0d cases, %0d errors", case_count, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
      end
    end
    $finish;
  end

endmodule
