// Photon input buffer, emission history and hypothesis stage 1.
// Timestamps that pass the pixel filter wait in a four-entry buffer whose head is
// visible in the cycle after the transfer. Stage 1 subtracts every recorded emission
// from the head photon, starts at the newest of the LATER_MAX + 1 newest emissions
// that is not later than the photon, and registers one range bin per lane. It holds
// its photon until the dispatcher accepts it.
module rcu_history
  import rcu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          ts_valid,
  input  logic [31:0]                   ts_data,
  output logic                          ts_ready,

  input  logic                          em_valid,
  input  logic [TIME_W-1:0]             em_time,
  input  logic                          hist_clear,

  input  logic [6:0]                    pixel_match,
  input  logic [6:0]                    pixel_mask,

  output logic                          hyp_valid,
  output logic [N_LANES-1:0]            hyp_lane_valid,
  output logic [N_LANES-1:0][BIN_W-1:0] hyp_bin,
  input  logic                          hyp_accept,

  output logic                          ev_photon,
  output logic                          ev_late,
  output logic                          ev_filtered,
  output logic                          ev_lost,
  output logic                          idle
);

  localparam int BUFFER_DEPTH = 4;
  localparam int POINTER_W    = $clog2(BUFFER_DEPTH);
  localparam int LEVEL_W      = $clog2(BUFFER_DEPTH + 1);
  localparam int STARTS       = HIST_DEPTH - N_LANES + 1;

  // link transfer and pixel filter
  logic transfer;
  logic pixel_pass;
  logic push;

  assign transfer   = ts_valid & ts_ready;
  assign pixel_pass = ((ts_data[30:24] ^ pixel_match) & pixel_mask) == 7'd0;
  assign push       = transfer & pixel_pass;

  // input buffer
  logic [TIME_W-1:0]  buffer [BUFFER_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [LEVEL_W-1:0]   count;
  logic [LEVEL_W-1:0]   count_next;
  logic                 stage_free;
  logic                 pop;

  assign stage_free = ~hyp_valid | hyp_accept;
  assign pop        = (count != '0) & stage_free;
  assign count_next = count + LEVEL_W'(push) - LEVEL_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      ts_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count    <= count_next;
      ts_ready <= count_next != LEVEL_W'(BUFFER_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= ts_data[TIME_W-1:0];
    end
  end

  // emission history, entry 0 newest
  logic [HIST_DEPTH-1:0] hist_valid;
  logic [TIME_W-1:0]     hist_time [HIST_DEPTH];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= '0;
    end else if (em_valid) begin
      hist_valid <= {hist_valid[HIST_DEPTH-2:0] & {(HIST_DEPTH-1){~hist_clear}}, 1'b1};
    end else if (hist_clear) begin
      hist_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (em_valid) begin
      hist_time[0] <= em_time;
      for (int i = 1; i < HIST_DEPTH; i++) begin
        hist_time[i] <= hist_time[i-1];
      end
    end
  end

  // photon minus every emission
  logic [TIME_W-1:0]     photon_time;
  logic [TIME_W-1:0]     offset [HIST_DEPTH];
  logic [HIST_DEPTH-1:0] in_range;
  logic [STARTS-1:0]     not_later;

  assign photon_time = buffer[read_pointer];

  always_comb begin
    for (int j = 0; j < HIST_DEPTH; j++) begin
      offset[j]   = photon_time - hist_time[j];
      in_range[j] = hist_valid[j] & (offset[j][TIME_W-1:BIN_W] == '0);
    end
    for (int s = 0; s < STARTS; s++) begin
      not_later[s] = hist_valid[s] & ~offset[s][TIME_W-1];
    end
  end

  // first emission not later than the photon
  logic [STARTS-1:0] start;
  logic              late;

  always_comb begin
    for (int s = 0; s < STARTS; s++) begin
      start[s] = not_later[s];
      for (int t = 0; t < s; t++) begin
        start[s] = start[s] & ~not_later[t];
      end
    end
  end

  assign late = not_later == '0;

  // lanes from the start entry on
  logic [N_LANES-1:0]            lane_valid;
  logic [N_LANES-1:0][BIN_W-1:0] lane_bin;

  always_comb begin
    for (int i = 0; i < N_LANES; i++) begin
      lane_valid[i] = 1'b0;
      lane_bin[i]   = '0;
      for (int s = 0; s < STARTS; s++) begin
        lane_valid[i] = lane_valid[i] | (start[s] & in_range[s+i]);
        lane_bin[i]   = lane_bin[i] | ({BIN_W{start[s]}} & offset[s+i][BIN_W-1:0]);
      end
    end
  end

  // stage 1 registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid      <= 1'b0;
      hyp_lane_valid <= '0;
    end else if (stage_free) begin
      hyp_valid      <= pop & (lane_valid != '0);
      hyp_lane_valid <= lane_valid & {N_LANES{pop}};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N_LANES; i++) begin
      if (pop & lane_valid[i]) begin
        hyp_bin[i] <= lane_bin[i];
      end
    end
  end

  // counter events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_photon   <= 1'b0;
      ev_filtered <= 1'b0;
      ev_lost     <= 1'b0;
      ev_late     <= 1'b0;
    end else begin
      ev_photon   <= transfer;
      ev_filtered <= transfer & ~pixel_pass;
      ev_lost     <= transfer & ts_data[31];
      ev_late     <= pop & late;
    end
  end

  assign idle = (count == '0) & ~hyp_valid;

  // the registered ready must never admit a photon into a full buffer
  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    push |-> count != LEVEL_W'(BUFFER_DEPTH));

endmodule
