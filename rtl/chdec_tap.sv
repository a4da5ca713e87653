// IEEE 1149.1 TAP controller with the IDCODE, BYPASS and MBIST registers.
module chdec_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [24:0] status,      // MBIST_STATUS, taken in Capture-DR
  output logic        ctrl_write,  // one tck cycle after Update-DR of MBIST_CTRL
  output logic [1:0]  ctrl_data    // bit 0 start, bit 1 clear
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1D3C_0001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic [31:0] dr_shifted;
  logic        bypass;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_bypass;
  logic        tdo_next;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  assign select_idcode = (ir == IR_IDCODE);
  assign select_ctrl = (ir == IR_MBIST_CTRL);
  assign select_status = (ir == IR_MBIST_STATUS);
  assign select_bypass = !select_idcode && !select_ctrl && !select_status;

  // DATA REGISTERS
  // IDCODE, MBIST_STATUS and MBIST_CTRL share one shift register, entered at bit 31, 24 or 1.
  always_comb begin
    dr_shifted = {1'b0, dr[31:1]};
    if (select_idcode) begin
      dr_shifted[31] = tdi;
    end
    if (select_status) begin
      dr_shifted[24] = tdi;
    end
    if (select_ctrl) begin
      dr_shifted[1] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      dr <= select_idcode ? IDCODE : {7'd0, status & {25{select_status}}};
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
      bypass <= tdi;
    end
  end

  // MBIST CONTROL WRITE
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ctrl_write <= 1'b0;
      ctrl_data <= 2'b00;
    end else begin
      ctrl_write <= (state == UPDATE_DR) && select_ctrl;
      if ((state == UPDATE_DR) && select_ctrl) begin
        ctrl_data <= dr[1:0];
      end
    end
  end

  // TDO
  // Launched on the falling edge of tck, as IEEE 1149.1 requires.
  always_comb begin
    if (state == SHIFT_IR) begin
      tdo_next = ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_next = select_bypass ? bypass : dr[0];
    end else begin
      tdo_next = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
