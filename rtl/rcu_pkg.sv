// Elnath-RCU shared sizes
package rcu_pkg;

  // hypothesis lanes and what follows from them
  localparam int N_LANES     = 7;
  localparam int HIST_DEPTH  = N_LANES + 2;
  localparam int QUEUE_DEPTH = 2 * N_LANES;

  // least emission spacing in cycles: ceil(2048 ns / N_LANES / (80/11 ns))
  localparam int EMIT_MIN_CYCLES = (2048 * 11 + 80 * N_LANES - 1) / (80 * N_LANES);

  // worst wait of a photon between acceptance and the hypothesis stage
  localparam int WAIT_CYCLES = 4 * N_LANES + 2;

  // frame tail: 2048 ns + 250 ns delivery limit, the worst wait, then queue and pipeline drain
  localparam int TAIL_CYCLES = ((2048 + 250) * 11 + 79) / 80 + WAIT_CYCLES + QUEUE_DEPTH + 6;

  // histogram geometry
  localparam int BIN_W   = 11;
  localparam int WORD_W  = 8;
  localparam int COUNT_W = 16;
  localparam int SUM_W   = 18;
  localparam int TIME_W  = 24;

endpackage
