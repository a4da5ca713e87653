// Decoder core: one quarter of a turbo block, or one Viterbi block.
module chdec_core
  import chdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out,

  // LOADER
  input  logic                   ld_we,
  input  logic [8:0]             ld_addr,
  input  logic [63:0]            ld_wdata,

  // CONFIGURATION
  input  logic                   cfg_west_end,       // core 0: segment starts in state 0
  input  logic                   cfg_east_end,       // core 3: nbe_beta is the termination metric
  input  logic [10:0]            cfg_seg_len,        // S, trellis steps of the segment
  input  logic                   cfg_vit_tail_biting,
  input  logic [7:0]             cfg_vit_len,        // Viterbi steps, tail included

  // SEQUENCING
  input  logic                   seq_block,          // new turbo block: clear metric valid flags
  input  logic                   seq_hi_start,
  input  logic                   seq_hi_order,       // 0 natural, 1 interleaved
  input  logic                   seq_vit_start,
  input  logic                   seq_tb_allow,       // output has read this core's decisions
  output logic                   seq_hi_done,
  output logic                   seq_vit_done,

  // A PRIORI MEMORY REQUESTS
  input  logic                   apm_even_a_en,
  input  logic [9:0]             apm_even_a_addr,
  output logic [AP_BITS-1:0]     apm_even_a_rdata,
  input  logic                   apm_even_b_en,
  input  logic                   apm_even_b_we,
  input  logic [9:0]             apm_even_b_addr,
  input  logic [AP_BITS-1:0]     apm_even_b_wdata,
  input  logic [AP_BITS-1:0]     apm_even_b_wmask,
  output logic [AP_BITS-1:0]     apm_even_b_rdata,
  input  logic                   apm_odd_a_en,
  input  logic [9:0]             apm_odd_a_addr,
  output logic [AP_BITS-1:0]     apm_odd_a_rdata,
  input  logic                   apm_odd_b_en,
  input  logic                   apm_odd_b_we,
  input  logic [9:0]             apm_odd_b_addr,
  input  logic [AP_BITS-1:0]     apm_odd_b_wdata,
  input  logic [AP_BITS-1:0]     apm_odd_b_wmask,
  output logic [AP_BITS-1:0]     apm_odd_b_rdata,

  // A PRIORI DATA
  output logic                   apd_rd_req,
  input  logic                   apd_rd_valid,
  input  logic [EXT_W-1:0]       apd_rd_ext_even,
  input  logic [LLR_W-1:0]       apd_rd_sys_even,
  input  logic [EXT_W-1:0]       apd_rd_ext_odd,
  input  logic [LLR_W-1:0]       apd_rd_sys_odd,
  output logic                   apd_wr_valid,
  output logic [EXT_W-1:0]       apd_wr_ext_even,
  output logic [LLR_W-1:0]       apd_wr_sys_even,
  output logic                   apd_wr_hd_even,
  output logic [EXT_W-1:0]       apd_wr_ext_odd,
  output logic [LLR_W-1:0]       apd_wr_sys_odd,
  output logic                   apd_wr_hd_odd,

  // NEIGHBOUR METRICS
  input  logic                   nbw_alpha_valid,
  input  logic [METRIC_BITS-1:0] nbw_alpha,
  output logic                   nbw_beta_valid,
  output logic [METRIC_BITS-1:0] nbw_beta,
  input  logic                   nbe_beta_valid,
  input  logic [METRIC_BITS-1:0] nbe_beta,
  output logic                   nbe_alpha_valid,
  output logic [METRIC_BITS-1:0] nbe_alpha,

  // MBIST
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_we,
  input  logic [9:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_port_b,
  input  logic                   bist_cmp,
  input  logic                   bist_clear,
  output logic [4:0]             bist_fail
);

endmodule
