// Transform schedule figures shared by the sequencer and the table broadcast.
package top_sched_pkg;

  import prach_pkg::*;

  localparam int C = CYC_PER_PAIR;
  localparam int D = DRAIN;

  // 839-POINT TRANSFORM, M = 2048
  localparam int PAIRS_CHIRP_LONG = 420;         // (N + 1) / 2
  localparam int PAIRS_FILT_LONG = 1024;         // M / 2
  localparam int STAGE_LONG = 512 * C + D;       // Q + D
  localparam int S_PRE = 1;
  localparam int S_FILT_LONG = S_PRE + PAIRS_CHIRP_LONG * C + D + 10 * STAGE_LONG;
  localparam int S_POST_LONG = S_FILT_LONG + PAIRS_FILT_LONG * C + D + 11 * STAGE_LONG;
  localparam int T_LONG = S_POST_LONG + PAIRS_CHIRP_LONG * C + D;

  // 139-POINT TRANSFORM, M = 512
  localparam int PAIRS_CHIRP_SHORT = 70;
  localparam int PAIRS_FILT_SHORT = 256;
  localparam int STAGE_SHORT = 128 * C + D;
  localparam int S_FILT_SHORT = S_PRE + PAIRS_CHIRP_SHORT * C + D + 8 * STAGE_SHORT;
  localparam int S_POST_SHORT = S_FILT_SHORT + PAIRS_FILT_SHORT * C + D + 9 * STAGE_SHORT;
  localparam int T_SHORT = S_POST_SHORT + PAIRS_CHIRP_SHORT * C + D;

  // Table pair k of a phase that starts at S reaches the partition input
  // register at S + 4 + kC, which is BC_LATENCY cycles after the address register.
  localparam int PAIR_OFFSET = 4;

endpackage
