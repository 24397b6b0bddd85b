// Elnath-RCU shared sizes
package rcu_pkg;

  // hypothesis lanes and what follows from them
  localparam int N_LANES     = 7;
  localparam int QUEUE_DEPTH = 2 * N_LANES;

  // least emission spacing in cycles: ceil(2048 ns / N_LANES / (80/11 ns))
  localparam int EMIT_MIN_CYCLES = (2048 * 11 + 80 * N_LANES - 1) / (80 * N_LANES);

  // worst wait of a photon between acceptance and the hypothesis stage
  localparam int WAIT_CYCLES = 4 * N_LANES + 2;

  // An emission's time is its trigger cycle's timebase plus EMIT_OFFSET (below 200 ns), and a
  // photon is accepted up to 250 ns after its own time. By the time it reaches stage 1, emissions
  // triggered in a window of OFFSET + DELIVERY + WAIT_CYCLES cycles can be later than the photon,
  // at most LATER_MAX of them at the least spacing. Stage 1 passes over up to that many.
  localparam int OFFSET_CYCLES   = (200 * 11 + 79) / 80;
  localparam int DELIVERY_CYCLES = (250 * 11 + 79) / 80;
  localparam int LATER_MAX       = (OFFSET_CYCLES + DELIVERY_CYCLES + WAIT_CYCLES + EMIT_MIN_CYCLES - 1)
                                   / EMIT_MIN_CYCLES;
  localparam int HIST_DEPTH      = N_LANES + LATER_MAX;

  // frame tail after the last emission's trigger: EMIT_OFFSET, 2048 ns for the farthest echo,
  // the 250 ns delivery limit, the worst wait, then queue and pipeline drain
  localparam int TAIL_CYCLES = ((200 + 2048 + 250) * 11 + 79) / 80 + WAIT_CYCLES + QUEUE_DEPTH + 6;

  // histogram geometry
  localparam int BIN_W   = 11;
  localparam int WORD_W  = 8;
  localparam int COUNT_W = 16;
  localparam int SUM_W   = 18;
  localparam int TIME_W  = 24;

endpackage
