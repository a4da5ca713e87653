// March C- memory BIST controller for the SRAMs of all four cores.
module chdec_mbist (
  input  logic        clk,
  input  logic        rst_n,

  // COMMANDS AND STATUS
  input  logic        start,
  input  logic        clear,
  output logic [23:0] status,         // {memory_fail, busy, fail, done, running}

  // DECODER
  input  logic        decoder_idle,
  output logic        mbist_active,
  output logic        mbist_clear,

  // BROADCAST TO THE CORES
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic [9:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_port_b,
  output logic        bist_cmp,
  output logic        bist_clear,
  input  logic [19:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ARM,
    SETUP,
    MARCH,
    DRAIN,
    DISABLE,
    EXIT
  } phase_t;

  // The decoder must stay idle for ARM_LAST + 1 cycles with the streams held, which covers a beat that
  // was taken in the cycle of the start. DRAIN_LAST + 1 cycles cover the round trip of the last read
  // through the cores' port registers, the collar and the SRAM.
  localparam logic [4:0] ARM_LAST = 5'd15;
  localparam logic [4:0] CLEAR_AT = 5'd3;
  localparam logic [4:0] SETUP_LAST = 5'd7;
  localparam logic [4:0] DRAIN_LAST = 5'd31;
  localparam logic [4:0] DISABLE_LAST = 5'd7;

  phase_t      phase;
  logic [4:0]  count;
  logic        count_last;
  logic        decoder_idle_q;
  logic [19:0] bist_fail_q;
  logic        running;
  logic        done;
  logic        fail;
  logic        busy;
  logic [19:0] memory_fail;
  logic        collect;

  logic        port_b;
  logic [2:0]  element;
  logic        second_op;
  logic [9:0]  address;
  logic        two_ops;
  logic        descending;
  logic        op_read;
  logic        expected;
  logic        write_value;
  logic        address_done;
  logic        element_done;
  logic        march_done;
  logic        next_descending;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_idle_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      decoder_idle_q <= decoder_idle;
      bist_fail_q <= bist_fail;
    end
  end

  // MARCH ELEMENTS
  // w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down, r0 up
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign op_read = (element != 3'd0) && !second_op;
  assign expected = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign address_done = !two_ops || second_op;
  assign element_done = address_done && (address == (descending ? 10'd0 : 10'd1023));
  assign march_done = element_done && (element == 3'd5) && port_b;

  // SEQUENCE
  assign count_last = (phase == ARM && count == ARM_LAST)
                   || (phase == SETUP && count == SETUP_LAST)
                   || (phase == DRAIN && count == DRAIN_LAST)
                   || (phase == DISABLE && count == DISABLE_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      count <= '0;
    end else begin
      count <= count_last ? 5'd0 : count + 5'd1;
      case (phase)
        IDLE: begin
          count <= '0;
          if (start && decoder_idle_q) begin
            phase <= ARM;
          end
        end
        ARM: begin
          if (!decoder_idle_q) begin
            phase <= IDLE;
          end else if (count_last) begin
            phase <= SETUP;
          end
        end
        SETUP: begin
          if (count_last) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          count <= '0;
          if (march_done) begin
            phase <= DRAIN;
          end
        end
        DRAIN: begin
          if (count_last) begin
            phase <= DISABLE;
          end
        end
        DISABLE: begin
          if (count_last) begin
            phase <= EXIT;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND ELEMENT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else if (phase != MARCH) begin
      port_b <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      second_op <= two_ops && !second_op;
      if (element_done) begin
        address <= next_descending ? 10'd1023 : 10'd0;
        element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
        if (element == 3'd5) begin
          port_b <= 1'b1;
        end
      end else if (address_done) begin
        address <= descending ? address - 10'd1 : address + 10'd1;
      end
    end
  end

  // BROADCAST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_port_b <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (phase == SETUP) || (phase == MARCH) || (phase == DRAIN);
      bist_men <= (phase == MARCH);
      bist_we <= (phase == MARCH) && !op_read;
      bist_addr <= address;
      bist_data <= op_read ? expected : write_value;
      bist_port_b <= port_b;
      bist_cmp <= (phase == MARCH) && op_read;
      bist_clear <= (phase == SETUP) && (count == CLEAR_AT);
    end
  end

  // DECODER HOLD AND CLEAR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_active <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_active <= (phase == IDLE) ? (start && decoder_idle_q) : !(phase == EXIT || (phase == ARM && !decoder_idle_q));
      mbist_clear <= (phase == DISABLE) && count_last;
    end
  end

  // FAIL FLAGS
  // Flags are taken from the second element on, long after bist_clear has reached every collar.
  assign collect = ((phase == MARCH) && (port_b || element != 3'd0)) || (phase == DRAIN);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      busy <= 1'b0;
      memory_fail <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (clear) begin
            done <= 1'b0;
            fail <= 1'b0;
            busy <= 1'b0;
            memory_fail <= '0;
          end
          if (start) begin
            running <= decoder_idle_q;
            busy <= !decoder_idle_q;
          end
        end
        ARM: begin
          if (!decoder_idle_q) begin
            running <= 1'b0;
            busy <= 1'b1;
          end else if (count_last) begin
            done <= 1'b0;
            fail <= 1'b0;
            memory_fail <= '0;
          end
        end
        EXIT: begin
          running <= 1'b0;
          done <= 1'b1;
          fail <= |memory_fail;
        end
        default: begin
          if (collect) begin
            memory_fail <= memory_fail | bist_fail_q;
          end
        end
      endcase
    end
  end

  assign status = {memory_fail, busy, fail, done, running};

endmodule
