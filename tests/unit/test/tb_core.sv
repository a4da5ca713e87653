// Stand-in for the MBIST side of one core: port registers, collar clock gate, three collars and wrappers.
module tb_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_port_b,
  input  logic        bist_cmp,
  input  logic        bist_clear,
  output logic [4:0]  bist_fail
);

  logic       en_q;
  logic       men_q;
  logic       we_q;
  logic [9:0] addr_q;
  logic       data_q;
  logic       port_b_q;
  logic       cmp_q;
  logic       clear_q;
  logic       collar_clk;
  logic       collar_enable;
  logic       llr_fail;
  logic       ap_fail;
  logic       fm_fail;
  logic        llr_bist_en;
  logic        llr_a_men;
  logic        llr_a_we;
  logic        llr_a_re;
  logic [8:0]  llr_a_addr;
  logic [63:0] llr_a_din;
  logic [63:0] llr_a_dout_q;
  logic        llr_b_men;
  logic        llr_b_we;
  logic        llr_b_re;
  logic [8:0]  llr_b_addr;
  logic [63:0] llr_b_din;
  logic        ap_bist_en;
  logic        ap_a_men;
  logic        ap_a_we;
  logic        ap_a_re;
  logic [9:0]  ap_a_addr;
  logic [31:0] ap_a_din;
  logic [31:0] ap_a_dout_q;
  logic        ap_b_men;
  logic        ap_b_we;
  logic        ap_b_re;
  logic [9:0]  ap_b_addr;
  logic [31:0] ap_b_din;
  logic [31:0] ap_b_dout_q;
  logic        fm_bist_en;
  logic        fm_a_men;
  logic        fm_a_we;
  logic        fm_a_re;
  logic [5:0]  fm_a_addr;
  logic [63:0] fm_a_din;
  logic [63:0] fm_a_dout_q;
  logic        fm_b_men;
  logic        fm_b_we;
  logic        fm_b_re;
  logic [5:0]  fm_b_addr;
  logic [63:0] fm_b_din;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q <= 1'b0;
      men_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      data_q <= 1'b0;
      port_b_q <= 1'b0;
      cmp_q <= 1'b0;
      clear_q <= 1'b0;
      bist_fail <= '0;
    end else begin
      en_q <= bist_en;
      men_q <= bist_men;
      we_q <= bist_we;
      addr_q <= bist_addr;
      data_q <= bist_data;
      port_b_q <= bist_port_b;
      cmp_q <= bist_cmp;
      clear_q <= bist_clear;
      bist_fail <= {1'b0, fm_fail, 1'b0, ap_fail, llr_fail};
    end
  end

  // COLLAR CLOCK GATE
  // The gate stays open until the collars have taken the fall of bist_en.
  assign collar_enable = en_q || llr_bist_en || ap_bist_en || fm_bist_en;

  chdec_clock_gate u_gate (
    .clk         (clk),
    .enable      (collar_enable),
    .test_enable (test_mode),
    .gclk        (collar_clk)
  );

  // LLR, 512x64 SINGLE PORT
  chdec_bist_collar #(.ADDR_W(9), .DATA_W(64), .DEPTH(512), .TWO_PORT(1'b0)) u_llr_collar (
    .clk          (collar_clk),
    .rst_n        (rst_n),
    .bist_en      (en_q),
    .bist_men     (men_q),
    .bist_we      (we_q),
    .bist_addr    (addr_q),
    .bist_data    (data_q),
    .bist_port_b  (port_b_q),
    .bist_cmp     (cmp_q),
    .bist_clear   (clear_q),
    .ram_bist_en  (llr_bist_en),
    .ram_a_men    (llr_a_men),
    .ram_a_we     (llr_a_we),
    .ram_a_re     (llr_a_re),
    .ram_a_addr   (llr_a_addr),
    .ram_a_din    (llr_a_din),
    .ram_b_men    (llr_b_men),
    .ram_b_we     (llr_b_we),
    .ram_b_re     (llr_b_re),
    .ram_b_addr   (llr_b_addr),
    .ram_b_din    (llr_b_din),
    .ram_a_dout_q (llr_a_dout_q),
    .ram_b_dout_q ('0),
    .fail         (llr_fail)
  );

  chdec_ram_512x64 u_llr (
    .clk       (clk),
    .men       (1'b0),
    .we        (1'b0),
    .re        (1'b0),
    .addr      ('0),
    .din       ('0),
    .bmask     ('0),
    .dout_q    (llr_a_dout_q),
    .bist_en   (llr_bist_en),
    .bist_men  (llr_a_men),
    .bist_we   (llr_a_we),
    .bist_re   (llr_a_re),
    .bist_addr (llr_a_addr),
    .bist_din  (llr_a_din)
  );

  // AP_EVEN, 1024x32 TWO PORT
  chdec_bist_collar #(.ADDR_W(10), .DATA_W(32), .DEPTH(1024), .TWO_PORT(1'b1)) u_ap_collar (
    .clk          (collar_clk),
    .rst_n        (rst_n),
    .bist_en      (en_q),
    .bist_men     (men_q),
    .bist_we      (we_q),
    .bist_addr    (addr_q),
    .bist_data    (data_q),
    .bist_port_b  (port_b_q),
    .bist_cmp     (cmp_q),
    .bist_clear   (clear_q),
    .ram_bist_en  (ap_bist_en),
    .ram_a_men    (ap_a_men),
    .ram_a_we     (ap_a_we),
    .ram_a_re     (ap_a_re),
    .ram_a_addr   (ap_a_addr),
    .ram_a_din    (ap_a_din),
    .ram_b_men    (ap_b_men),
    .ram_b_we     (ap_b_we),
    .ram_b_re     (ap_b_re),
    .ram_b_addr   (ap_b_addr),
    .ram_b_din    (ap_b_din),
    .ram_a_dout_q (ap_a_dout_q),
    .ram_b_dout_q (ap_b_dout_q),
    .fail         (ap_fail)
  );

  chdec_ram_1024x32_2p u_ap_even (
    .clk         (clk),
    .a_men       (1'b0),
    .a_we        (1'b0),
    .a_re        (1'b0),
    .a_addr      ('0),
    .a_din       ('0),
    .a_bmask     ('0),
    .a_dout_q    (ap_a_dout_q),
    .b_men       (1'b0),
    .b_we        (1'b0),
    .b_re        (1'b0),
    .b_addr      ('0),
    .b_din       ('0),
    .b_bmask     ('0),
    .b_dout_q    (ap_b_dout_q),
    .bist_en     (ap_bist_en),
    .bist_a_men  (ap_a_men),
    .bist_a_we   (ap_a_we),
    .bist_a_re   (ap_a_re),
    .bist_a_addr (ap_a_addr),
    .bist_a_din  (ap_a_din),
    .bist_b_men  (ap_b_men),
    .bist_b_we   (ap_b_we),
    .bist_b_re   (ap_b_re),
    .bist_b_addr (ap_b_addr),
    .bist_b_din  (ap_b_din)
  );

  // FM0, 64x64 SINGLE PORT
  chdec_bist_collar #(.ADDR_W(6), .DATA_W(64), .DEPTH(64), .TWO_PORT(1'b0)) u_fm_collar (
    .clk          (collar_clk),
    .rst_n        (rst_n),
    .bist_en      (en_q),
    .bist_men     (men_q),
    .bist_we      (we_q),
    .bist_addr    (addr_q),
    .bist_data    (data_q),
    .bist_port_b  (port_b_q),
    .bist_cmp     (cmp_q),
    .bist_clear   (clear_q),
    .ram_bist_en  (fm_bist_en),
    .ram_a_men    (fm_a_men),
    .ram_a_we     (fm_a_we),
    .ram_a_re     (fm_a_re),
    .ram_a_addr   (fm_a_addr),
    .ram_a_din    (fm_a_din),
    .ram_b_men    (fm_b_men),
    .ram_b_we     (fm_b_we),
    .ram_b_re     (fm_b_re),
    .ram_b_addr   (fm_b_addr),
    .ram_b_din    (fm_b_din),
    .ram_a_dout_q (fm_a_dout_q),
    .ram_b_dout_q ('0),
    .fail         (fm_fail)
  );

  chdec_ram_64x64 u_fm0 (
    .clk       (clk),
    .men       (1'b0),
    .we        (1'b0),
    .re        (1'b0),
    .addr      ('0),
    .din       ('0),
    .bmask     ('0),
    .dout_q    (fm_a_dout_q),
    .bist_en   (fm_bist_en),
    .bist_men  (fm_a_men),
    .bist_we   (fm_a_we),
    .bist_re   (fm_a_re),
    .bist_addr (fm_a_addr),
    .bist_din  (fm_a_din)
  );

endmodule
