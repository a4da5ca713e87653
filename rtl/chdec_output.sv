// Output packer: decision reads, 32-bit packing, CRC-24 and status words.
module chdec_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,

  // BLOCK DESCRIPTOR
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_config,
  input  logic [2:0]  desc_error,
  input  logic        desc_stopped,
  input  logic [4:0]  desc_half_iterations,
  input  logic [1:0]  desc_core,

  // DECISION READS
  output logic [1:0]  rd_core,
  output logic        rd_even_a_en,
  output logic        rd_even_b_en,
  output logic        rd_odd_a_en,
  output logic        rd_odd_b_en,
  output logic [9:0]  rd_addr_a,
  output logic [9:0]  rd_addr_b,
  input  logic        rd_even_a_hd,
  input  logic        rd_even_b_hd,
  input  logic        rd_odd_a_hd,
  input  logic        rd_odd_b_hd,
  output logic        rd_done,

  // DECODED STREAM
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // FLAGS
  output logic        ctl_done,
  output logic        ctl_error,
  output logic        idle
);

  // Request register to rd_*_hd at this module's inputs.
  localparam int READ_LATENCY = 5;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    WAIT,
    FLUSH,
    STATUS
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        take_desc;

  // BLOCK
  logic [7:0]  tag;
  logic [1:0]  mode;
  logic [2:0]  error;
  logic        stopped;
  logic [4:0]  half_iterations;
  logic [1:0]  core;
  logic        crc_b;
  logic        viterbi;
  logic [10:0] positions_last;
  logic [8:0]  last_group;
  logic [2:0]  last_count;

  // READ SEQUENCE
  logic [8:0]  group;
  logic [1:0]  read_core;
  logic [5:0]  skip_left;
  logic        issue;
  logic        group_last;
  logic        final_read;
  logic [2:0]  group_size;
  logic [2:0]  group_count;
  logic [1:0]  group_shift;

  // READ METADATA, STAGE 0 BESIDE THE REQUEST
  logic        meta_valid [READ_LATENCY+1];
  logic [1:0]  meta_shift [READ_LATENCY+1];
  logic [2:0]  meta_count [READ_LATENCY+1];
  logic        meta_last [READ_LATENCY+1];

  // RETURNED DECISIONS
  logic [3:0]  returned;
  logic [3:0]  compact;
  logic [3:0]  count_mask;
  logic        pack_valid;
  logic [3:0]  pack_bits;
  logic [2:0]  pack_count;
  logic        pack_last;

  // PACKING AND CRC
  logic [31:0] accumulator;
  logic [4:0]  fill;
  logic [35:0] merged;
  logic [5:0]  fill_total;
  logic        pack_push;
  logic [23:0] crc;
  logic [23:0] crc_step [5];

  // WORD BUFFER
  logic        push;
  logic [31:0] push_data;
  logic        push_status;
  logic        pop;
  logic        spare_valid;
  logic [31:0] spare_data;
  logic        spare_status;
  logic        head_valid_next;
  logic        spare_valid_next;
  logic [31:0] status_word;

  // DESCRIPTOR
  assign take_desc = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= ~hold & (state_next == IDLE);
    end
  end

  always_ff @(posedge clk) begin
    if (take_desc) begin
      tag <= desc_config[60:53];
      mode <= desc_config[1:0];
      error <= desc_error;
      stopped <= desc_stopped & (desc_config[1:0] == 2'd0);
      half_iterations <= (desc_config[1:0] == 2'd0) ? desc_half_iterations : 5'd0;
      core <= (desc_config[1:0] == 2'd0) ? 2'd0 : desc_core;
      crc_b <= desc_config[46];
      viterbi <= (desc_config[1:0] != 2'd0);
    end
  end

  // Last position read in a core: S - 1 for turbo, L - 1 or L - 7 for Viterbi.
  always_comb begin
    if (desc_config[1:0] == 2'd0) begin
      positions_last = desc_config[14:4] - 11'd1;
    end else if (desc_config[1:0] == 2'd2) begin
      positions_last = desc_config[12:2] - 11'd7;
    end else begin
      positions_last = desc_config[12:2] - 11'd1;
    end
  end

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (take_desc & (desc_error == 3'd0)) begin
          state_next = READ;
        end else if (take_desc) begin
          state_next = STATUS;
        end
      end
      READ: begin
        if (issue & final_read) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (pack_valid & pack_last) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if ((fill == 5'd0) | ~spare_valid) begin
          state_next = STATUS;
        end
      end
      STATUS: begin
        if (~spare_valid) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // READ SEQUENCE
  // Reads stop while the buffer is full. With at most eight reads between the request and the packing
  // register and fewer than 32 bits held, the reads in flight can complete at most one more word, which
  // the second buffer entry takes.
  assign issue = (state == READ) & ~hold & ~spare_valid;
  assign group_last = (group == last_group);
  assign final_read = group_last & (viterbi | (read_core == 2'd3));
  assign group_size = group_last ? last_count : 3'd4;

  always_comb begin
    if ({3'd0, group_size} > skip_left) begin
      group_count = group_size - skip_left[2:0];
      group_shift = skip_left[1:0];
    end else begin
      group_count = 3'd0;
      group_shift = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= 9'd0;
      last_count <= 3'd0;
      group <= 9'd0;
      read_core <= 2'd0;
      skip_left <= 6'd0;
    end else begin
      if (take_desc) begin
        last_group <= positions_last[10:2];
        last_count <= {1'b0, positions_last[1:0]} + 3'd1;
        group <= 9'd0;
        read_core <= (desc_config[1:0] == 2'd0) ? 2'd0 : desc_core;
        skip_left <= (desc_config[1:0] == 2'd0) ? desc_config[52:47] : 6'd0;
      end else if (issue) begin
        group <= group_last ? 9'd0 : (group + 9'd1);
        read_core <= read_core + {1'b0, group_last};
        skip_left <= ({3'd0, group_size} > skip_left) ? 6'd0 : (skip_left - {3'd0, group_size});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_core <= 2'd0;
      rd_even_a_en <= 1'b0;
      rd_odd_a_en <= 1'b0;
      rd_even_b_en <= 1'b0;
      rd_odd_b_en <= 1'b0;
      rd_addr_a <= 10'd0;
      rd_addr_b <= 10'd0;
      rd_done <= 1'b0;
    end else begin
      rd_even_a_en <= issue;
      rd_odd_a_en <= issue & (group_size >= 3'd2);
      rd_even_b_en <= issue & (group_size >= 3'd3);
      rd_odd_b_en <= issue & (group_size >= 3'd4);
      if (issue) begin
        rd_core <= read_core;
        rd_addr_a <= {group, 1'b0};
        rd_addr_b <= {group, 1'b1};
      end
      rd_done <= issue & final_read;
    end
  end

  // METADATA PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= READ_LATENCY; i++) begin
        meta_valid[i] <= 1'b0;
      end
    end else begin
      meta_valid[0] <= issue;
      for (int i = 1; i <= READ_LATENCY; i++) begin
        meta_valid[i] <= meta_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    meta_shift[0] <= group_shift;
    meta_count[0] <= group_count;
    meta_last[0] <= final_read;
    for (int i = 1; i <= READ_LATENCY; i++) begin
      meta_shift[i] <= meta_shift[i-1];
      meta_count[i] <= meta_count[i-1];
      meta_last[i] <= meta_last[i-1];
    end
  end

  // COMPACTION
  assign returned = {rd_odd_b_hd, rd_even_b_hd, rd_odd_a_hd, rd_even_a_hd};
  assign compact = returned >> meta_shift[READ_LATENCY];

  always_comb begin
    case (meta_count[READ_LATENCY])
      3'd0: count_mask = 4'b0000;
      3'd1: count_mask = 4'b0001;
      3'd2: count_mask = 4'b0011;
      3'd3: count_mask = 4'b0111;
      default: count_mask = 4'b1111;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
    end else begin
      pack_valid <= meta_valid[READ_LATENCY];
    end
  end

  always_ff @(posedge clk) begin
    pack_bits <= compact & count_mask;
    pack_count <= meta_count[READ_LATENCY];
    pack_last <= meta_last[READ_LATENCY];
  end

  // PACKING
  assign merged = {4'd0, accumulator} | ({32'd0, pack_bits} << fill);
  assign fill_total = {1'b0, fill} + {3'd0, pack_count};
  assign pack_push = pack_valid & fill_total[5];

  always_ff @(posedge clk) begin
    if (take_desc) begin
      accumulator <= 32'd0;
      fill <= 5'd0;
    end else if (pack_valid) begin
      accumulator <= fill_total[5] ? {28'd0, merged[35:32]} : merged[31:0];
      fill <= fill_total[4:0];
    end
  end

  // CRC OF THE SENT BITS
  assign crc_step[0] = crc;

  for (genvar j = 0; j < 4; j++) begin : g_crc
    logic [23:0] advanced;

    chdec_crc24 #(
      .BITS(1)
    ) u_crc24 (
      .state(crc_step[j]),
      .data(pack_bits[j]),
      .poly_b(crc_b),
      .next(advanced)
    );

    assign crc_step[j+1] = (pack_count > 3'(j)) ? advanced : crc_step[j];
  end

  always_ff @(posedge clk) begin
    if (take_desc) begin
      crc <= 24'd0;
    end else if (pack_valid) begin
      crc <= crc_step[4];
    end
  end

  // STATUS WORD
  always_comb begin
    status_word = 32'd0;
    status_word[7:0] = tag;
    status_word[8] = (error != 3'd0);
    status_word[11:9] = error;
    status_word[20:19] = mode;
    if (error == 3'd0) begin
      status_word[12] = (crc == 24'd0);
      status_word[13] = stopped;
      status_word[18:14] = half_iterations;
      status_word[22:21] = core;
    end
  end

  // WORD BUFFER
  always_comb begin
    push = 1'b0;
    push_data = merged[31:0];
    push_status = 1'b0;
    if (pack_push) begin
      push = 1'b1;
    end else if ((state == FLUSH) & (fill != 5'd0) & ~spare_valid) begin
      push = 1'b1;
      push_data = accumulator;
    end else if ((state == STATUS) & ~spare_valid) begin
      push = 1'b1;
      push_data = status_word;
      push_status = 1'b1;
    end
  end

  assign pop = m_axis_tvalid & m_axis_tready;
  assign head_valid_next = spare_valid | push | (m_axis_tvalid & ~pop);
  assign spare_valid_next = m_axis_tvalid & ((~pop & (spare_valid | push)) | (pop & spare_valid & push));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= 32'd0;
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      m_axis_tvalid <= head_valid_next;
      spare_valid <= spare_valid_next;
      if (~m_axis_tvalid | pop) begin
        if (spare_valid) begin
          m_axis_tdata <= spare_data;
          m_axis_tuser <= spare_status;
          m_axis_tlast <= spare_status;
        end else if (push) begin
          m_axis_tdata <= push_data;
          m_axis_tuser <= push_status;
          m_axis_tlast <= push_status;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push & m_axis_tvalid & (~pop | spare_valid)) begin
      spare_data <= push_data;
      spare_status <= push_status;
    end
  end

  // FLAGS
  // The flags come from registers one cycle after the status word passes, because the path from
  // m_axis_tready to a flag pin would have to fit both port budgets into one clock period.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_done <= 1'b0;
      ctl_error <= 1'b0;
      idle <= 1'b0;
    end else begin
      ctl_done <= pop & m_axis_tuser;
      ctl_error <= pop & m_axis_tuser & m_axis_tdata[8];
      idle <= (state_next == IDLE) & ~head_valid_next;
    end
  end

endmodule
