// Shared sizes and field layouts of the decoder cluster.
package chdec_pkg;

  // SIZING
  localparam int WINDOW = 24;              // radix-4 steps a window, 24 to 48
  localparam int CORES = 4;
  localparam int K_MAX = 6144;
  localparam int SEG_MAX = K_MAX / CORES;  // trellis steps in one segment
  localparam int VIT_LEN_MAX = 128;

  // WIDTHS
  localparam int LLR_W = 5;                // channel LLR
  localparam int EXT_W = 6;                // a priori and extrinsic value
  localparam int MET_W = 9;                // metric difference to state 0
  localparam int METRIC_BITS = 7 * MET_W;  // one boundary metric, states 1 to 7

  // LLR MEMORY MAP
  localparam int LLR_WORDS = 512;
  localparam int SAVED_BASE_NATURAL = 384;
  localparam int SAVED_BASE_INTERLEAVED = 448;

  // A PRIORI WORD
  localparam int AP_BITS = 12;
  localparam int AP_EXT_LSB = 0;
  localparam int AP_SYS_LSB = 6;
  localparam int AP_HD_BIT = 11;

  // PARTITION TIMING CONTRACT
  localparam int AP_RD_LATENCY = 8;        // apd_rd_req out of the core to apd_rd_valid into it
  localparam int APM_RD_LATENCY = 3;       // apm_ request into the core to its read data out

endpackage
