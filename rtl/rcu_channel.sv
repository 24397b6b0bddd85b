// Channel partition: history, dispatcher, four bank pipelines, sweep, BIST and registers.
// Every input except the timestamp link is registered at the partition edge, and every output leaves
// from a register.
module rcu_channel
  import rcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              ts_valid,
  input  logic [31:0]       ts_data,
  output logic              ts_ready,

  input  logic              em_valid,
  input  logic [TIME_W-1:0] em_time,

  input  logic              frame_start,
  input  logic              sweep_start,
  input  logic              clear_start,
  input  logic              bist_start,
  output logic              sweep_done,
  output logic              bist_done,
  output logic              bist_fail,

  output logic              pk_valid,
  output logic [31:0]       pk_data,
  input  logic              pk_ready,

  input  logic              rb_req,
  input  logic              rb_we,
  input  logic [4:0]        rb_addr,
  input  logic [31:0]       rb_wdata,
  output logic              rb_ack,
  output logic [31:0]       rb_rdata,

  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [3:0]        scan_in,
  output logic [3:0]        scan_out
);

  // input registers
  logic              em_valid_q;
  logic [TIME_W-1:0] em_time_q;
  logic              frame_start_q;
  logic              sweep_start_q;
  logic              clear_start_q;
  logic              bist_start_q;
  logic              pk_ready_q;
  logic              rb_req_q;
  logic              rb_we_q;
  logic [4:0]        rb_addr_q;
  logic [31:0]       rb_wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      em_valid_q    <= 1'b0;
      frame_start_q <= 1'b0;
      sweep_start_q <= 1'b0;
      clear_start_q <= 1'b0;
      bist_start_q  <= 1'b0;
      pk_ready_q    <= 1'b0;
      rb_req_q      <= 1'b0;
    end else begin
      em_valid_q    <= em_valid;
      frame_start_q <= frame_start;
      sweep_start_q <= sweep_start;
      clear_start_q <= clear_start;
      bist_start_q  <= bist_start;
      pk_ready_q    <= pk_ready;
      rb_req_q      <= rb_req;
    end
  end

  always_ff @(posedge clk) begin
    if (em_valid) begin
      em_time_q <= em_time;
    end
    if (rb_req) begin
      rb_we_q    <= rb_we;
      rb_addr_q  <= rb_addr;
      rb_wdata_q <= rb_wdata;
    end
  end

  // history and hypotheses
  logic                            hist_clear;
  logic                            sweep_hist_clear;
  logic [6:0]                      pixel_match;
  logic [6:0]                      pixel_mask;
  logic                            hyp_accept;
  logic                            hyp_valid;
  logic [N_LANES-1:0]              hyp_lane_valid;
  logic [N_LANES-1:0][BIN_W-1:0]   hyp_bin;
  logic                            ev_photon;
  logic                            ev_late;
  logic                            ev_filtered;
  logic                            ev_lost;
  logic                            history_idle;

  assign hist_clear = frame_start_q || sweep_hist_clear;

  rcu_history u_history (
    .clk            (clk),
    .rst_n          (rst_n),
    .ts_valid       (ts_valid),
    .ts_data        (ts_data),
    .ts_ready       (ts_ready),
    .em_valid       (em_valid_q),
    .em_time        (em_time_q),
    .hist_clear     (hist_clear),
    .pixel_match    (pixel_match),
    .pixel_mask     (pixel_mask),
    .hyp_accept     (hyp_accept),
    .hyp_valid      (hyp_valid),
    .hyp_lane_valid (hyp_lane_valid),
    .hyp_bin        (hyp_bin),
    .ev_photon      (ev_photon),
    .ev_late        (ev_late),
    .ev_filtered    (ev_filtered),
    .ev_lost        (ev_lost),
    .idle           (history_idle)
  );

  // conflict queue and crossbar
  logic [3:0]              req_valid;
  logic [3:0][WORD_W-1:0]  req_word;
  logic [3:0]              req_half;
  logic                    dispatch_idle;

  rcu_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (rst_n),
    .hyp_valid      (hyp_valid),
    .hyp_lane_valid (hyp_lane_valid),
    .hyp_bin        (hyp_bin),
    .hyp_accept     (hyp_accept),
    .req_valid      (req_valid),
    .req_word       (req_word),
    .req_half       (req_half),
    .idle           (dispatch_idle)
  );

  // banks
  logic                swp_read;
  logic                swp_clear;
  logic [WORD_W-1:0]   swp_word;
  logic                bist_en;
  logic                bist_rd_en;
  logic                bist_wr_en;
  logic [WORD_W-1:0]   bist_addr;
  logic [31:0]         bist_data;
  logic [3:0][31:0]    bank_data;
  logic [3:0]          upd_written;
  logic [3:0]          bank_idle;

  rcu_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (req_valid[0]),
    .upd_word    (req_word[0]),
    .upd_half    (req_half[0]),
    .swp_read    (swp_read),
    .swp_clear   (swp_clear),
    .swp_word    (swp_word),
    .bist_en     (bist_en),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rd_data     (bank_data[0]),
    .upd_written (upd_written[0]),
    .idle        (bank_idle[0])
  );

  rcu_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (req_valid[1]),
    .upd_word    (req_word[1]),
    .upd_half    (req_half[1]),
    .swp_read    (swp_read),
    .swp_clear   (swp_clear),
    .swp_word    (swp_word),
    .bist_en     (bist_en),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rd_data     (bank_data[1]),
    .upd_written (upd_written[1]),
    .idle        (bank_idle[1])
  );

  rcu_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (req_valid[2]),
    .upd_word    (req_word[2]),
    .upd_half    (req_half[2]),
    .swp_read    (swp_read),
    .swp_clear   (swp_clear),
    .swp_word    (swp_word),
    .bist_en     (bist_en),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rd_data     (bank_data[2]),
    .upd_written (upd_written[2]),
    .idle        (bank_idle[2])
  );

  rcu_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .upd_valid   (req_valid[3]),
    .upd_word    (req_word[3]),
    .upd_half    (req_half[3]),
    .swp_read    (swp_read),
    .swp_clear   (swp_clear),
    .swp_word    (swp_word),
    .bist_en     (bist_en),
    .bist_rd_en  (bist_rd_en),
    .bist_wr_en  (bist_wr_en),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rd_data     (bank_data[3]),
    .upd_written (upd_written[3]),
    .idle        (bank_idle[3])
  );

  // pipeline drained
  // Late photons can keep the input buffer busy for as long as they arrive, so a stage 1 that holds no
  // valid hypothesis counts as drained. The sweep waits long enough after hist_clear for this to hold.
  logic hyp_pending;
  logic pipe_idle;

  assign hyp_pending = hyp_valid && (|hyp_lane_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_idle <= 1'b0;
    end else begin
      pipe_idle <= (history_idle || !hyp_pending) && dispatch_idle && (&bank_idle);
    end
  end

  // sweep
  logic [SUM_W-1:0]  threshold;
  logic              sweep_busy;
  logic [3:0][31:0]  peak_words;

  rcu_sweep u_sweep (
    .clk         (clk),
    .rst_n       (rst_n),
    .sweep_start (sweep_start_q),
    .clear_start (clear_start_q),
    .pipe_idle   (pipe_idle),
    .threshold   (threshold),
    .hist_clear  (sweep_hist_clear),
    .swp_read    (swp_read),
    .swp_clear   (swp_clear),
    .swp_word    (swp_word),
    .rd_data     (bank_data),
    .pk_valid    (pk_valid),
    .pk_data     (pk_data),
    .pk_ready    (pk_ready_q),
    .done        (sweep_done),
    .busy        (sweep_busy),
    .peak_words  (peak_words)
  );

  // memory BIST
  rcu_bist #(
    .N_MEM    (4),
    .DATA_W   (32),
    .ADDR_W   (WORD_W),
    .TWO_PORT (1)
  ) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start_q),
    .rd_data    (bank_data),
    .bist_en    (bist_en),
    .bist_rd_en (bist_rd_en),
    .bist_wr_en (bist_wr_en),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .done       (bist_done),
    .fail       (bist_fail),
    .fail_mem   ()
  );

  // registers
  rcu_chan_regs u_regs (
    .clk         (clk),
    .rst_n       (rst_n),
    .rb_req      (rb_req_q),
    .rb_we       (rb_we_q),
    .rb_addr     (rb_addr_q),
    .rb_wdata    (rb_wdata_q),
    .rb_ack      (rb_ack),
    .rb_rdata    (rb_rdata),
    .pixel_match (pixel_match),
    .pixel_mask  (pixel_mask),
    .threshold   (threshold),
    .ev_photon   (ev_photon),
    .ev_late     (ev_late),
    .ev_filtered (ev_filtered),
    .ev_lost     (ev_lost),
    .upd_written (upd_written),
    .sweep_busy  (sweep_busy),
    .bist_start  (bist_start_q),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .peak_words  (peak_words)
  );

  // The flow stitches the scan chains and connects the test ports.
  assign scan_out = '0;

endmodule
