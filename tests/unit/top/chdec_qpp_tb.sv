// Unit bench of the QPP address generators against a direct computation of pi(x).
`timescale 1ns / 1ps
module chdec_qpp_tb;
  import chdec_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        setup = 1'b0;
  logic [10:0] segment = '0;
  logic [12:0] f1 = '0;
  logic [12:0] f2 = '0;
  logic        ready;
  logic        hi_init = 1'b0;
  logic        order = 1'b0;
  logic        core_rd_req = 1'b0;
  logic        core_wr_valid = 1'b0;
  logic        rd_step;
  logic [9:0]  rd_addr_even;
  logic [9:0]  rd_addr_odd;
  logic [7:0]  rd_index_even;
  logic [7:0]  rd_index_odd;
  logic [9:0]  wr_addr_even;
  logic [9:0]  wr_addr_odd;
  logic [7:0]  wr_index_even;
  logic [7:0]  wr_index_odd;

  int errors = 0;
  int checks = 0;
  int k_len;
  int seg;
  int half;
  int rd_count;
  int wr_order [$];

  chdec_qpp dut (.*);

  always #5 clk = ~clk;

  function automatic longint pi(longint x);
    return (longint'(f1) * x + longint'(f2) * x * x) % longint'(k_len);
  endfunction

  // Memory and local address of core c at radix-4 step t, parity p.
  function automatic void expected(input int c, input int t, input int p, output int memory, output int address);
    longint position;
    if (order) begin
      position = pi(longint'(c * seg + 2 * t + p));
      memory = int'(position / seg);
      address = int'((position % seg) / 2);
    end else begin
      memory = c;
      address = t;
    end
  endfunction

  task automatic check_side(input string side, input int t, input logic [9:0] addr_even,
                            input logic [9:0] addr_odd, input logic [7:0] index_even,
                            input logic [7:0] index_odd);
    int memory;
    int address;
    for (int c = 0; c < CORES; c++) begin
      expected(c, t, 0, memory, address);
      checks++;
      if (int'(addr_even) != address || int'(index_even[2*c +: 2]) != memory) begin
        errors++;
        if (errors < 20) begin
          $display("MISMATCH %s K=%0d order=%0d t=%0d core %0d even: got %0d/%0d expected %0d/%0d", side,
                   k_len, order, t, c, index_even[2*c +: 2], addr_even, memory, address);
        end
      end
      expected(c, t, 1, memory, address);
      if (int'(addr_odd) != address || int'(index_odd[2*c +: 2]) != memory) begin
        errors++;
        if (errors < 20) begin
          $display("MISMATCH %s K=%0d order=%0d t=%0d core %0d odd: got %0d/%0d expected %0d/%0d", side,
                   k_len, order, t, c, index_odd[2*c +: 2], addr_odd, memory, address);
        end
      end
    end
  endtask

  // READ CHECK, IN THE CYCLE OF RD_STEP
  // The address register, the core's APM_RD_LATENCY and the destination mux take the rest of
  // AP_RD_LATENCY.
  localparam int RD_DELAY = AP_RD_LATENCY - APM_RD_LATENCY - 2;
  logic [RD_DELAY-1:0] request_line = '0;

  always @(posedge clk) begin
    request_line <= {request_line[RD_DELAY-2:0], core_rd_req};
    if (rst_n && rd_step != request_line[RD_DELAY-1]) begin
      errors++;
      $display("MISMATCH read step not %0d cycles after the core's request", RD_DELAY);
    end
    if (rst_n && rd_step) begin
      check_side("read", rd_count, rd_addr_even, rd_addr_odd, rd_index_even, rd_index_odd);
      rd_count <= rd_count + 1;
    end
  end

  task automatic block_setup(input int k, input int c1, input int c2);
    k_len = k;
    seg = k / 4;
    half = seg / 2;
    @(negedge clk);
    segment = 11'(seg);
    f1 = 13'(c1);
    f2 = 13'(c2);
    setup = 1'b1;
    @(negedge clk);
    setup = 1'b0;
    wait (ready);
  endtask

  // One half-iteration as core 0 runs it: T reads, then T writes in window-reversed order after a lag,
  // back to back when gaps is 0.
  task automatic half_iteration(input logic interleaved, input int lag, input int gaps);
    int written;
    int top;
    @(negedge clk);
    order = interleaved;
    hi_init = 1'b1;
    @(negedge clk);
    hi_init = 1'b0;
    rd_count = 0;
    wr_order.delete();
    for (int w = 0; w * WINDOW < half; w++) begin
      top = ((w + 1) * WINDOW < half) ? (w + 1) * WINDOW : half;
      for (int t = top - 1; t >= w * WINDOW; t--) begin
        wr_order.push_back(t);
      end
    end
    repeat (2) @(negedge clk);
    fork
      begin
        for (int t = 0; t < half; t++) begin
          core_rd_req = 1'b1;
          @(negedge clk);
        end
        core_rd_req = 1'b0;
      end
      begin
        repeat (lag) @(negedge clk);
        written = 0;
        while (written < half) begin
          if (gaps != 0 && $urandom_range(0, 3) == 0) begin
            core_wr_valid = 1'b0;
            @(negedge clk);
          end else begin
            core_wr_valid = 1'b1;
            #1;
            check_side("write", wr_order[written], wr_addr_even, wr_addr_odd, wr_index_even, wr_index_odd);
            @(negedge clk);
            written++;
          end
        end
        core_wr_valid = 1'b0;
      end
    join
    repeat (8) @(negedge clk);
    if (rd_count != half) begin
      errors++;
      $display("MISMATCH K=%0d order=%0d: %0d read steps, expected %0d", k_len, order, rd_count, half);
    end
  endtask

  initial begin
    int sizes [4] = '{40, 56, 1024, 6144};
    int coef1 [4] = '{3, 19, 31, 263};
    int coef2 [4] = '{10, 42, 64, 480};
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 4; i++) begin
      block_setup(sizes[i], coef1[i], coef2[i]);
      // The shortest lag that causality allows: the window's top is read WINDOW steps after its start,
      // and its data returns AP_RD_LATENCY cycles later.
      half_iteration(1'b0, WINDOW + AP_RD_LATENCY + 2, 0);
      half_iteration(1'b1, WINDOW + AP_RD_LATENCY + 2, 0);
      half_iteration(1'b0, WINDOW + 17, 1);
      half_iteration(1'b1, WINDOW + 17, 1);
      half_iteration(1'b1, 2 * WINDOW + 40, 1);
    end
    $display("FIGURE qpp_checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
