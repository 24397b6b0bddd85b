// Elnath-RCU: four-channel lidar range correlator
module elnath_rcu
  import rcu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // timestamp links
  input  logic        ts0_valid,
  input  logic [31:0] ts0_data,
  output logic        ts0_ready,
  input  logic        ts1_valid,
  input  logic [31:0] ts1_data,
  output logic        ts1_ready,
  input  logic        ts2_valid,
  input  logic [31:0] ts2_data,
  output logic        ts2_ready,
  input  logic        ts3_valid,
  input  logic [31:0] ts3_data,
  output logic        ts3_ready,

  // point link
  output logic        pt_valid,
  output logic [63:0] pt_data,
  input  logic        pt_ready,

  // laser and timebase
  output logic        laser_trig,
  output logic        tb_zero,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // clocks and resets
  logic       core_clk;
  logic [3:0] chan_clk;
  logic       emit_clk;
  logic       merge_clk;
  logic       port_clk;
  logic       core_rst_n;
  logic       port_rst_n;
  logic [3:0] chan_clk_en;
  logic       emit_clk_en;
  logic       merge_clk_en;

  rcu_clkrst u_clkrst (
    .clk          (clk),
    .reg_clk      (reg_clk),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .rst_n        (rst_n),
    .reg_rst_n    (reg_rst_n),
    .chan_clk_en  (chan_clk_en),
    .emit_clk_en  (emit_clk_en),
    .merge_clk_en (merge_clk_en),
    .core_clk     (core_clk),
    .chan_clk     (chan_clk),
    .emit_clk     (emit_clk),
    .merge_clk    (merge_clk),
    .port_clk     (port_clk),
    .core_rst_n   (core_rst_n),
    .port_rst_n   (port_rst_n)
  );

  // register port and registers
  logic              host_req;
  logic              host_we;
  logic [7:0]        host_addr;
  logic [31:0]       host_wdata;
  logic              host_done;
  logic [31:0]       host_rdata;

  rcu_regport u_regport (
    .port_clk   (port_clk),
    .port_rst_n (port_rst_n),
    .test_mode  (test_mode),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .host_req   (host_req),
    .host_we    (host_we),
    .host_addr  (host_addr),
    .host_wdata (host_wdata),
    .host_done  (host_done),
    .host_rdata (host_rdata)
  );

  logic              run;
  logic              laser_en;
  logic [3:0]        chan_en;
  logic [23:0]       frame_period;
  logic [15:0]       emit_base;
  logic [15:0]       emit_jitter;
  logic [15:0]       emit_count;
  logic [TIME_W-1:0] emit_offset;
  logic [15:0]       lfsr_seed;
  logic              seed_load;
  logic              bist_request;
  logic [2:0]        phase;
  logic              bist_finished;
  logic [3:0]        chan_bist_fail;
  logic              buffer_bist_fail;
  logic              clear_running;
  logic [15:0]       frame_count;
  logic [15:0]       report_drops;
  logic [15:0]       late_starts;
  logic [TIME_W-1:0] timebase;
  logic [9:0]        pt_level;
  logic [3:0]        rb_req;
  logic              rb_we;
  logic [4:0]        rb_addr;
  logic [31:0]       rb_wdata;
  logic [3:0]        rb_ack;
  logic [3:0][31:0]  rb_rdata;
  logic [3:0]        bus_pending;

  rcu_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .host_req         (host_req),
    .host_we          (host_we),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_done        (host_done),
    .host_rdata       (host_rdata),
    .run              (run),
    .laser_en         (laser_en),
    .chan_en          (chan_en),
    .frame_period     (frame_period),
    .emit_base        (emit_base),
    .emit_jitter      (emit_jitter),
    .emit_count       (emit_count),
    .emit_offset      (emit_offset),
    .lfsr_seed        (lfsr_seed),
    .seed_load        (seed_load),
    .bist_request     (bist_request),
    .phase            (phase),
    .bist_finished    (bist_finished),
    .chan_bist_fail   (chan_bist_fail),
    .buffer_bist_fail (buffer_bist_fail),
    .clear_running    (clear_running),
    .frame_count      (frame_count),
    .report_drops     (report_drops),
    .late_starts      (late_starts),
    .timebase         (timebase),
    .pt_level         (pt_level),
    .rb_req           (rb_req),
    .rb_we            (rb_we),
    .rb_addr          (rb_addr),
    .rb_wdata         (rb_wdata),
    .rb_ack           (rb_ack),
    .rb_rdata         (rb_rdata),
    .bus_pending      (bus_pending)
  );

  // timebase and emissions
  logic              emit_start;
  logic              emit_run;
  logic              em_valid;
  logic [TIME_W-1:0] em_time;

  rcu_emitter u_emitter (
    .clk         (core_clk),
    .emit_clk    (emit_clk),
    .rst_n       (core_rst_n),
    .emit_start  (emit_start),
    .emit_run    (emit_run),
    .seed_load   (seed_load),
    .lfsr_seed   (lfsr_seed),
    .emit_base   (emit_base),
    .emit_jitter (emit_jitter),
    .emit_offset (emit_offset),
    .timebase    (timebase),
    .tb_zero     (tb_zero),
    .laser_trig  (laser_trig),
    .em_valid    (em_valid),
    .em_time     (em_time)
  );

  // frame sequence
  logic [3:0]        frame_start;
  logic [3:0]        sweep_start;
  logic [3:0]        clear_start;
  logic [3:0]        bist_start;
  logic [3:0]        sweep_done;
  logic [3:0]        bist_done;
  logic [3:0]        bist_fail;
  logic              report_start;
  logic              buffer_bist_start;
  logic              report_done;
  logic              header_written;
  logic              buffer_bist_done;
  logic              merge_busy;
  logic [3:0]        frame_chans;
  logic [7:0]        late_recent;
  logic [TIME_W-1:0] frame_time;

  rcu_sequencer u_sequencer (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .run               (run),
    .laser_en          (laser_en),
    .chan_en           (chan_en),
    .frame_period      (frame_period),
    .emit_count        (emit_count),
    .bist_request      (bist_request),
    .seed_load         (seed_load),
    .timebase          (timebase),
    .laser_trig        (laser_trig),
    .emit_start        (emit_start),
    .emit_run          (emit_run),
    .frame_start       (frame_start),
    .sweep_start       (sweep_start),
    .clear_start       (clear_start),
    .bist_start        (bist_start),
    .sweep_done        (sweep_done),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bus_pending       (bus_pending),
    .report_start      (report_start),
    .buffer_bist_start (buffer_bist_start),
    .report_done       (report_done),
    .header_written    (header_written),
    .buffer_bist_done  (buffer_bist_done),
    .merge_busy        (merge_busy),
    .frame_chans       (frame_chans),
    .late_recent       (late_recent),
    .frame_time        (frame_time),
    .phase             (phase),
    .bist_finished     (bist_finished),
    .chan_bist_fail    (chan_bist_fail),
    .clear_running     (clear_running),
    .frame_count       (frame_count),
    .late_starts       (late_starts),
    .chan_clk_en       (chan_clk_en),
    .emit_clk_en       (emit_clk_en),
    .merge_clk_en      (merge_clk_en)
  );

  // report merger and point buffer
  logic [3:0]       pk_valid;
  logic [3:0][31:0] pk_data;
  logic [3:0]       pk_ready;

  rcu_merger u_merger (
    .clk            (merge_clk),
    .rst_n          (core_rst_n),
    .report_start   (report_start),
    .bist_start     (buffer_bist_start),
    .frame_chans    (frame_chans),
    .frame_count    (frame_count),
    .late_recent    (late_recent),
    .frame_time     (frame_time),
    .report_done    (report_done),
    .header_written (header_written),
    .bist_done      (buffer_bist_done),
    .bist_fail      (buffer_bist_fail),
    .busy           (merge_busy),
    .level          (pt_level),
    .report_drops   (report_drops),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_ready       (pt_ready)
  );

  // channels; the timestamp links run straight from the pins
  rcu_channel u_chan0 (
    .clk         (chan_clk[0]),
    .rst_n       (core_rst_n),
    .ts_valid    (ts0_valid),
    .ts_data     (ts0_data),
    .ts_ready    (ts0_ready),
    .em_valid    (em_valid),
    .em_time     (em_time),
    .frame_start (frame_start[0]),
    .sweep_start (sweep_start[0]),
    .clear_start (clear_start[0]),
    .bist_start  (bist_start[0]),
    .sweep_done  (sweep_done[0]),
    .bist_done   (bist_done[0]),
    .bist_fail   (bist_fail[0]),
    .pk_valid    (pk_valid[0]),
    .pk_data     (pk_data[0]),
    .pk_ready    (pk_ready[0]),
    .rb_req      (rb_req[0]),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[0]),
    .rb_rdata    (rb_rdata[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rcu_channel u_chan1 (
    .clk         (chan_clk[1]),
    .rst_n       (core_rst_n),
    .ts_valid    (ts1_valid),
    .ts_data     (ts1_data),
    .ts_ready    (ts1_ready),
    .em_valid    (em_valid),
    .em_time     (em_time),
    .frame_start (frame_start[1]),
    .sweep_start (sweep_start[1]),
    .clear_start (clear_start[1]),
    .bist_start  (bist_start[1]),
    .sweep_done  (sweep_done[1]),
    .bist_done   (bist_done[1]),
    .bist_fail   (bist_fail[1]),
    .pk_valid    (pk_valid[1]),
    .pk_data     (pk_data[1]),
    .pk_ready    (pk_ready[1]),
    .rb_req      (rb_req[1]),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[1]),
    .rb_rdata    (rb_rdata[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rcu_channel u_chan2 (
    .clk         (chan_clk[2]),
    .rst_n       (core_rst_n),
    .ts_valid    (ts2_valid),
    .ts_data     (ts2_data),
    .ts_ready    (ts2_ready),
    .em_valid    (em_valid),
    .em_time     (em_time),
    .frame_start (frame_start[2]),
    .sweep_start (sweep_start[2]),
    .clear_start (clear_start[2]),
    .bist_start  (bist_start[2]),
    .sweep_done  (sweep_done[2]),
    .bist_done   (bist_done[2]),
    .bist_fail   (bist_fail[2]),
    .pk_valid    (pk_valid[2]),
    .pk_data     (pk_data[2]),
    .pk_ready    (pk_ready[2]),
    .rb_req      (rb_req[2]),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[2]),
    .rb_rdata    (rb_rdata[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rcu_channel u_chan3 (
    .clk         (chan_clk[3]),
    .rst_n       (core_rst_n),
    .ts_valid    (ts3_valid),
    .ts_data     (ts3_data),
    .ts_ready    (ts3_ready),
    .em_valid    (em_valid),
    .em_time     (em_time),
    .frame_start (frame_start[3]),
    .sweep_start (sweep_start[3]),
    .clear_start (clear_start[3]),
    .bist_start  (bist_start[3]),
    .sweep_done  (sweep_done[3]),
    .bist_done   (bist_done[3]),
    .bist_fail   (bist_fail[3]),
    .pk_valid    (pk_valid[3]),
    .pk_data     (pk_data[3]),
    .pk_ready    (pk_ready[3]),
    .rb_req      (rb_req[3]),
    .rb_we       (rb_we),
    .rb_addr     (rb_addr),
    .rb_wdata    (rb_wdata),
    .rb_ack      (rb_ack[3]),
    .rb_rdata    (rb_rdata[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[19:16] = '0;

endmodule
