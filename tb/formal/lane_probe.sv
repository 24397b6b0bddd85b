// Stage 1 with its emission history brought out, for the lane prefix proof
module lane_probe
  import rcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ts_valid,
  input  logic [31:0]                         ts_data,
  input  logic                                em_valid,
  input  logic [TIME_W-1:0]                   em_time,
  input  logic                                hist_clear,
  input  logic [6:0]                          pixel_match,
  input  logic [6:0]                          pixel_mask,
  input  logic                                hyp_accept,
  output logic                                hyp_valid,
  output logic [N_LANES-1:0]                  hyp_lane_valid,
  output logic [HIST_DEPTH-1:0]               hist_valid,
  output logic [HIST_DEPTH-1:0][TIME_W-1:0]   hist_time
);

  rcu_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_valid       (ts_valid),
    .ts_data        (ts_data),
    .ts_ready       (),
    .em_valid       (em_valid),
    .em_time        (em_time),
    .hist_clear     (hist_clear),
    .pixel_match    (pixel_match),
    .pixel_mask     (pixel_mask),
    .hyp_valid      (hyp_valid),
    .hyp_lane_valid (hyp_lane_valid),
    .hyp_bin        (),
    .hyp_accept     (hyp_accept),
    .ev_photon      (),
    .ev_late        (),
    .ev_filtered    (),
    .ev_lost        (),
    .idle           ()
  );

  assign hist_valid = u_history.hist_valid;

  for (genvar i = 0; i < HIST_DEPTH; i++) begin : g_time
    assign hist_time[i] = u_history.hist_time[i];
  end

endmodule
