// Unit bench of one a priori crossbar: steering, latencies, write masks, conflicts and output reads.
`timescale 1ns / 1ps
module chdec_xbar_tb;
  import chdec_pkg::*;

  localparam int XBAR_RD_LATENCY = APM_RD_LATENCY + 2;   // rd_step to rd_valid
  localparam int OUT_LATENCY = 5;                        // output request to its decision bit

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 first = 1'b0;
  logic                 order = 1'b0;
  logic                 inhibit;
  logic                 rd_step = 1'b0;
  logic [9:0]           rd_addr = '0;
  logic [7:0]           rd_index = '0;
  logic                 rd_conflict;
  logic                 rd_valid;
  logic [4*AP_BITS-1:0] rd_data;
  logic                 wr_valid = 1'b0;
  logic [9:0]           wr_addr = '0;
  logic [7:0]           wr_index = '0;
  logic [4*AP_BITS-1:0] wr_data = '0;
  logic                 wr_conflict;
  logic [1:0]           out_core = '0;
  logic                 out_a_en = 1'b0;
  logic                 out_b_en = 1'b0;
  logic [9:0]           out_addr_a = '0;
  logic [9:0]           out_addr_b = '0;
  logic                 out_a_hd;
  logic                 out_b_hd;
  logic [3:0]           a_en;
  logic [9:0]           a_addr;
  logic [4*AP_BITS-1:0] a_rdata;
  logic [3:0]           b_en;
  logic                 b_we;
  logic [9:0]           b_addr;
  logic [4*AP_BITS-1:0] b_wdata;
  logic [AP_BITS-1:0]   b_wmask;
  logic [4*AP_BITS-1:0] b_rdata;

  chdec_xbar dut (.*);

  always #5 clk = ~clk;

  // SEQUENCER STAND-IN
  logic sticky = 1'b0;
  logic clear_sticky = 1'b0;
  assign inhibit = sticky | rd_conflict | wr_conflict;

  always @(posedge clk) begin
    if (clear_sticky) begin
      sticky <= 1'b0;
    end else if (rd_conflict || wr_conflict) begin
      sticky <= 1'b1;
    end
  end

  // CORE MEMORY MODELS
  // Core input register, then the wrapper: dout_q two cycles after the wrapper's inputs.
  logic [AP_BITS-1:0] memory [CORES][1024];
  logic [AP_BITS-1:0] model [CORES][1024];
  logic [3:0]         a_en_q;
  logic [9:0]         a_addr_q;
  logic [3:0]         b_en_q;
  logic               b_we_q;
  logic [9:0]         b_addr_q;
  logic [4*AP_BITS-1:0] b_wdata_q;
  logic [AP_BITS-1:0] b_wmask_q;
  logic [AP_BITS-1:0] a_raw [CORES];
  logic [AP_BITS-1:0] b_raw [CORES];
  int                 port_writes = 0;

  always @(posedge clk) begin
    a_en_q <= a_en;
    a_addr_q <= a_addr;
    b_en_q <= b_en;
    b_we_q <= b_we;
    b_addr_q <= b_addr;
    b_wdata_q <= b_wdata;
    b_wmask_q <= b_wmask;
    for (int c = 0; c < CORES; c++) begin
      if (a_en_q[c]) begin
        a_raw[c] <= memory[c][a_addr_q];
      end
      if (b_en_q[c]) begin
        if (b_we_q) begin
          memory[c][b_addr_q] <= (memory[c][b_addr_q] & ~b_wmask_q) | (b_wdata_q[AP_BITS*c +: AP_BITS] & b_wmask_q);
          port_writes <= port_writes + 1;
        end else begin
          b_raw[c] <= memory[c][b_addr_q];
        end
      end
      a_rdata[AP_BITS*c +: AP_BITS] <= a_raw[c];
      b_rdata[AP_BITS*c +: AP_BITS] <= b_raw[c];
    end
  end

  int errors = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // EXPECTED READ ANSWERS
  typedef struct {
    int                   due;
    logic [4*AP_BITS-1:0] data;
  } answer_t;

  answer_t rd_expected [$];
  answer_t out_expected [$];

  always @(negedge clk) begin
    if (rst_n) begin
      if (rd_valid) begin
        checks++;
        if (rd_expected.size() == 0) begin
          errors++;
          $display("MISMATCH cycle %0d: rd_valid with no request", cycle);
        end else begin
          if (rd_expected[0].due != cycle || rd_expected[0].data != rd_data) begin
            errors++;
            if (errors < 20) begin
              $display("MISMATCH cycle %0d: read answer %h due %0d, expected %h", cycle, rd_data,
                       rd_expected[0].due, rd_expected[0].data);
            end
          end
          void'(rd_expected.pop_front());
        end
      end else if (rd_expected.size() != 0 && rd_expected[0].due <= cycle) begin
        errors++;
        $display("MISMATCH cycle %0d: read answer due %0d missing", cycle, rd_expected[0].due);
        void'(rd_expected.pop_front());
      end
      if (out_expected.size() != 0 && out_expected[0].due == cycle) begin
        checks++;
        if ({out_a_hd, out_b_hd} != out_expected[0].data[1:0]) begin
          errors++;
          $display("MISMATCH cycle %0d: output read %b%b, expected %b", cycle, out_a_hd, out_b_hd,
                   out_expected[0].data[1:0]);
        end
        void'(out_expected.pop_front());
      end
    end
  end

  function automatic logic [7:0] random_permutation();
    int values [4] = '{0, 1, 2, 3};
    logic [7:0] index;
    values.shuffle();
    for (int c = 0; c < CORES; c++) begin
      index[2*c +: 2] = 2'(values[c]);
    end
    return index;
  endfunction

  function automatic logic [AP_BITS-1:0] mask_of(logic interleaved);
    return interleaved ? AP_BITS'(12'h83F) : AP_BITS'(12'h7FF);
  endfunction

  // One turbo read: sampled at the negative edge before the request's clock edge.
  task automatic turbo_read(input logic [9:0] addr, input logic [7:0] index, input logic zero);
    answer_t answer;
    rd_step = 1'b1;
    rd_addr = addr;
    rd_index = index;
    first = zero;
    answer.due = cycle + XBAR_RD_LATENCY;
    for (int c = 0; c < CORES; c++) begin
      answer.data[AP_BITS*c +: AP_BITS] = zero ? '0 : model[index[2*c +: 2]][addr];
    end
    rd_expected.push_back(answer);
  endtask

  task automatic turbo_write(input logic [9:0] addr, input logic [7:0] index, input logic interleaved);
    wr_valid = 1'b1;
    wr_addr = addr;
    wr_index = index;
    order = interleaved;
    wr_data = {$urandom, $urandom};
    for (int c = 0; c < CORES; c++) begin
      model[index[2*c +: 2]][addr] = (model[index[2*c +: 2]][addr] & ~mask_of(interleaved))
                                   | (wr_data[AP_BITS*c +: AP_BITS] & mask_of(interleaved));
    end
  endtask

  task automatic idle_ports();
    rd_step = 1'b0;
    wr_valid = 1'b0;
    out_a_en = 1'b0;
    out_b_en = 1'b0;
  endtask

  task automatic compare_memories(input string when);
    for (int c = 0; c < CORES; c++) begin
      for (int a = 0; a < 1024; a++) begin
        checks++;
        if (memory[c][a] !== model[c][a]) begin
          errors++;
          if (errors < 20) begin
            $display("MISMATCH %s: memory %0d word %0d holds %h, expected %h", when, c, a, memory[c][a],
                     model[c][a]);
          end
        end
      end
    end
  endtask

  initial begin
    int writes_before;
    for (int c = 0; c < CORES; c++) begin
      for (int a = 0; a < 1024; a++) begin
        memory[c][a] = AP_BITS'($urandom);
        model[c][a] = memory[c][a];
      end
    end
    idle_ports();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // STEERED READS AND WRITES, MIXED, BOTH ORDERS
    // A write and a read of one word stay apart by more than the pipeline, as in a half-iteration.
    for (int i = 0; i < 3000; i++) begin
      logic [9:0] read_word;
      logic [9:0] write_word;
      idle_ports();
      read_word = 10'($urandom_range(0, 511));
      write_word = 10'($urandom_range(512, 1023));
      if ($urandom_range(0, 3) != 0) begin
        turbo_read(read_word, random_permutation(), $urandom_range(0, 7) == 0);
      end
      if ($urandom_range(0, 2) != 0) begin
        turbo_write(write_word, random_permutation(), i[0]);
      end
      @(negedge clk);
    end
    idle_ports();
    repeat (10) @(negedge clk);
    compare_memories("steered writes");

    // NATURAL ORDER READS BACK WHAT WAS WRITTEN
    for (int a = 512; a < 600; a++) begin
      idle_ports();
      turbo_read(10'(a), 8'b11_10_01_00, 1'b0);
      @(negedge clk);
    end
    idle_ports();
    repeat (10) @(negedge clk);

    // OUTPUT READS ON BOTH PORTS, FIVE CYCLES
    for (int i = 0; i < 500; i++) begin
      answer_t answer;
      idle_ports();
      out_core = 2'($urandom);
      out_a_en = 1'b1;
      out_b_en = 1'b1;
      out_addr_a = 10'($urandom);
      out_addr_b = 10'($urandom);
      answer.due = cycle + OUT_LATENCY;
      answer.data = '0;
      answer.data[1] = model[out_core][out_addr_a][AP_HD_BIT];
      answer.data[0] = model[out_core][out_addr_b][AP_HD_BIT];
      out_expected.push_back(answer);
      @(negedge clk);
    end
    idle_ports();
    repeat (10) @(negedge clk);

    // CONFLICT: FLAGGED, AND NO WRITE THAT CYCLE OR AFTER
    writes_before = port_writes;
    turbo_write(10'd700, 8'b00_10_01_00, 1'b1);
    for (int c = 0; c < CORES; c++) begin
      for (int a = 0; a < 1024; a++) begin
        model[c][a] = memory[c][a];
      end
    end
    #1;
    checks++;
    if (!wr_conflict) begin
      errors++;
      $display("MISMATCH: write conflict not flagged");
    end
    @(negedge clk);
    idle_ports();
    turbo_read(10'd3, 8'b01_01_10_00, 1'b0);
    #1;
    checks++;
    if (!rd_conflict) begin
      errors++;
      $display("MISMATCH: read conflict not flagged");
    end
    @(negedge clk);
    idle_ports();
    for (int i = 0; i < 50; i++) begin
      turbo_write(10'($urandom), random_permutation(), 1'b0);
      @(negedge clk);
    end
    for (int c = 0; c < CORES; c++) begin
      for (int a = 0; a < 1024; a++) begin
        model[c][a] = memory[c][a];
      end
    end
    idle_ports();
    repeat (10) @(negedge clk);
    checks++;
    if (port_writes != writes_before) begin
      errors++;
      $display("MISMATCH: %0d writes reached a memory after a conflict", port_writes - writes_before);
    end
    rd_expected.delete();

    // NO FLAG FOR VALID PERMUTATIONS OR THE FIRST HALF-ITERATION
    clear_sticky = 1'b1;
    @(negedge clk);
    clear_sticky = 1'b0;
    for (int i = 0; i < 200; i++) begin
      idle_ports();
      turbo_write(10'($urandom), random_permutation(), 1'b1);
      turbo_read(10'($urandom), $urandom_range(0, 1) ? random_permutation() : 8'h00, 1'b1);
      #1;
      checks++;
      if (wr_conflict || rd_conflict) begin
        errors++;
        $display("MISMATCH: conflict flagged without one");
      end
      @(negedge clk);
    end
    idle_ports();
    repeat (10) @(negedge clk);
    compare_memories("writes after the conflict was cleared");
    checks++;
    if (rd_expected.size() != 0 || out_expected.size() != 0) begin
      errors++;
      $display("MISMATCH: %0d answers never came", rd_expected.size() + out_expected.size());
    end

    $display("FIGURE xbar_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
