// Self-checking testbench of elnath_rcu
`timescale 1ns/1ps

module tb_elnath_rcu;

  import rcu_model_pkg::*;
  import rcu_tb_pkg::fail;

  localparam real         REG_PERIOD_NS = 50.0;

  // expected ID fields of this release
  localparam logic [15:0] ID_PART       = 16'h5243;
  localparam logic [7:0]  ID_VERSION    = 8'h02;
  localparam int          ID_LANES      = 7;

  // frame start delays: a clear pass, and a waiting start behind the last record of a report
  localparam int          CLEAR_CYCLES  = 269;
  localparam int          REPORT_CYCLES = 3;

  // photon kinds at acceptance
  typedef enum int {RUNNING, STOPPED, LATE_ONLY, WINDOW} photon_kind_t;

  // traffic modes of a link
  typedef enum int {OFF, SATURATED, FULL_LOAD, SCRIPT, TARGET} traffic_t;

  typedef struct {
    longint       earliest;
    logic [31:0]  data;
    photon_kind_t kind;
  } scripted_t;

  typedef struct {
    int unsigned at;
    longint      cycle;
  } emission_t;

  // -------------------------------------------------------------------------
  // run settings

  string       test_name = "workload";
  int unsigned seed      = 1;
  real         period_ns = 80.0 / 11.0;

  // Metal revision that ID must report, 1 since the metal-only fix of
  // Release 1.2. +metal_revision=N sets another.
  int unsigned metal_revision = 1;

  // -------------------------------------------------------------------------
  // ports

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        scan_clk  = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [19:0] scan_in   = '0;
  wire  [19:0] scan_out;

  logic [3:0]  ts_valid = '0;
  logic [31:0] ts_data[4] = '{default: '0};
  wire  [3:0]  ts_ready;

  wire         pt_valid;
  wire  [63:0] pt_data;
  logic        pt_ready = 1'b0;

  wire         laser_trig;
  wire         tb_zero;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  elnath_rcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ts0_valid  (ts_valid[0]),
    .ts0_data   (ts_data[0]),
    .ts0_ready  (ts_ready[0]),
    .ts1_valid  (ts_valid[1]),
    .ts1_data   (ts_data[1]),
    .ts1_ready  (ts_ready[1]),
    .ts2_valid  (ts_valid[2]),
    .ts2_data   (ts_data[2]),
    .ts2_ready  (ts_ready[2]),
    .ts3_valid  (ts_valid[3]),
    .ts3_data   (ts_data[3]),
    .ts3_ready  (ts_ready[3]),
    .pt_valid   (pt_valid),
    .pt_data    (pt_data),
    .pt_ready   (pt_ready),
    .laser_trig (laser_trig),
    .tb_zero    (tb_zero),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // -------------------------------------------------------------------------
  // random numbers, from the run's seed only

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random() % (high - low + 1);
  endfunction

  // -------------------------------------------------------------------------
  // clocks

  real reg_phase_ns  = 3.0;
  real scan_period_ns = 40.0;
  bit  scan_clocked   = 1'b0;

  initial begin
    forever begin
      #(period_ns / 2.0);
      if (!scan_clocked) clk = ~clk;
    end
  end

  initial begin
    #(reg_phase_ns);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      if (!scan_clocked) reg_clk = ~reg_clk;
    end
  end

  initial begin
    forever begin
      #(scan_period_ns / 2.0);
      if (scan_clocked) scan_clk = ~scan_clk;
    end
  end

  // the clocks that the bench samples on, which test_mode replaces by scan_clk
  wire core_clk = test_mode ? scan_clk : clk;
  wire port_clk = test_mode ? scan_clk : reg_clk;

  // -------------------------------------------------------------------------
  // bench state

  rcu_model    model = new();

  // sizes that follow from the lane count in ID (the specification's Lanes table)
  int          lanes        = 6;
  int          emit_min     = 47;
  int          tail_cycles  = 388;
  int          full_load_hypotheses = 6;

  longint      cycle = 0;

  // TDC alignment to tb_zero
  bit          aligned     = 1'b0;
  longint      zero_cycle  = 0;
  bit          tb_zero_last   = 1'b0;

  // reset observation
  int          reset_low   = 0;
  longint      reset_rise  = -1000;
  int          core_resets = 0;
  bit          offer_after_reset = 1'b0;
  bit          powered           = 1'b0;
  int          zero_delay        = 0;

  // configuration as written
  logic [3:0]  chan_en      = 4'b0000;
  int unsigned emit_count   = 16;
  int unsigned emit_base    = 47;
  int unsigned emit_jitter  = 16'h3F;
  int unsigned emit_offset  = 0;

  // an EMIT_BASE write in a running frame: the interval it lands in may use either value
  bit          base_writing = 1'b0;
  int unsigned base_before  = 47;
  int unsigned base_next    = 47;
  longint      base_written = -1;

  // frames as seen on laser_trig
  int unsigned frame_emit_count = 0;
  longint      last_fire        = -1;
  int          frames_seen      = 0;
  bit          snapshot_done    = 1'b1;
  emission_t   emissions[$];

  // reports
  rcu_report   expected_q[$];
  bit          base_known    = 1'b0;
  int          frame_base    = 0;
  rcu_report   current;
  int          points_left   = 0;
  int          point_channel = 0;
  int          point_rank    = 0;
  int          last_header   = -1;
  int          headers       = 0;
  int          reports_done  = 0;
  int          records       = 0;
  int          dropped_sum   = 0;
  int          delayed_sum   = 0;
  bit          delays_expected = 1'b0;
  bit          every_start_delayed = 1'b0;
  int          header_drops_top = 0;
  int          header_delays_top = 0;
  int unsigned frame_number_start = 0;
  peak_t       received[4][4];
  bit          pt_hold_valid = 1'b0;
  logic [63:0] pt_hold_data  = '0;

  // frame starts: the timer's period and restarts, clear passes, the point buffer's last write
  int unsigned frame_period    = 20000;
  int          timer_epoch     = 0;
  logic [3:0]  stopped         = 4'b0000;
  bit          frame_cleared[int];
  int          frame_epoch[int];
  longint      frame_write[int];
  realtime     write_seen_at   = -1.0;
  longint      last_write      = -1;
  bit          start_known     = 1'b0;
  longint      start_before    = 0;
  int          frame_before    = 0;
  bit          delayed_before  = 1'b0;
  int          starts_on_timer = 0;
  int          starts_after_report = 0;

  // traffic
  traffic_t    traffic[4]     = '{default: OFF};
  scripted_t   script[4][$];
  int unsigned echo_range[4][4] = '{'{150, 612, 1023, 1800},
                                    '{333, 700, 1250, 1975},
                                    '{90, 515, 1499, 1640},
                                    '{222, 877, 1111, 2040}};
  int unsigned target_range[4] = '{default: 0};
  int unsigned target_hits[4]  = '{default: 0};
  int          hypotheses[4]   = '{default: 0};

  // photon at the delivery limit behind a full one-bank queue (link 0)
  bit          limit_watch    = 1'b0;
  bit          limit_filling  = 1'b0;
  bit          limit_armed    = 1'b0;
  bit          limit_sent     = 1'b0;
  longint      limit_fill_end = 0;
  int unsigned limit_fill_time = 0;
  int unsigned limit_time     = 0;
  int          limit_index    = 0;
  int unsigned tdc_lost_every = 0;
  int unsigned pixel_random[4] = '{default: 0};
  bit          pending[4]     = '{default: 1'b0};
  photon_kind_t pending_kind[4];
  logic [31:0] next_data[4]   = '{default: '0};
  longint      offered_at[4]  = '{default: 0};
  int          load_credit[4] = '{default: 0};
  int          accepted[4]    = '{default: 0};
  int          burst_start[4] = '{default: -1};
  longint      burst_first[4] = '{default: 0};
  int          burst_span[4]  = '{default: 0};
  realtime     accepted_at[4];
  longint      accepted_cycle[4] = '{default: -1};
  int          max_age        = 0;
  int          max_hold       = 0;

  // link 0 fed at the falling edge, where ts_ready for the coming edge is known
  typedef enum int {FEED_OFF, FEED_FILL, FEED_WAIT, FEED_FOLLOW} feed_t;

  typedef struct {
    longint      cycle;
    logic [31:0] data;
    int          hypotheses;
  } feed_entry_t;

  feed_t       feed_mode     = FEED_OFF;
  longint      feed_origin   = 0;
  int unsigned feed_base     = 0;
  int          feed_fill     = 9;
  int          feed_followers = 4;
  int          feed_count    = 0;
  int          feed_last     = 0;
  feed_entry_t feed_log[$];
  bit          feed_ready[longint];

  // point receiver
  int unsigned pt_ready_percent = 100;

  event        tick;

  // a stopped channel followed edge by edge while register reads open its clock
  bit          window_watch         = 1'b0;
  int          window_channel       = 2;
  string       window_sram          = "";
  int unsigned window_count         = 0;
  longint      window_edge_at       = -1;
  longint      window_open_at       = -1;
  int          window_latency       = 12;
  bit          window_laser         = 1'b0;
  int unsigned window_laser_time    = 0;
  bit          window_transfer      = 1'b0;
  logic [31:0] window_transfer_data = '0;
  bit          window_em_valid      = 1'b0;
  int unsigned window_em_time       = 0;
  int unsigned window_history[$];
  longint      window_caught[$];
  bit          window_buffered      = 1'b0;
  logic [31:0] window_photon        = '0;
  int          window_taken         = 0;
  int          window_hypotheses    = 0;
  logic [7:0]  window_lanes         = '0;
  longint      window_first_cycle   = 0;
  int unsigned window_first_time    = 0;

  // -------------------------------------------------------------------------
  // time helpers

  function automatic int unsigned timebase_at(longint c);
    longint relative;
    relative = c - zero_cycle;
    return int'((relative * 80) / 11) & TIME_MASK;
  endfunction

  function automatic int unsigned now_tb();
    return timebase_at(cycle);
  endfunction

  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic wait_until(longint c);
    while (cycle < c) @(tick);
  endtask

  // -------------------------------------------------------------------------
  // photon choice

  function automatic logic [31:0] noise_photon(int ch);
    int unsigned now;
    int unsigned photon_time;
    logic [6:0]  pixel;
    logic        lost;

    now         = now_tb();
    photon_time = (now - random_range(35, 100)) & TIME_MASK;

    // true echoes at the channel's ranges, one photon in eight
    if (random() % 8 == 0) begin
      for (int k = emissions.size() - 1; k >= 0 && k >= emissions.size() - model.hist_depth; k--) begin
        for (int e = 0; e < 4; e++) begin
          int unsigned candidate;
          int unsigned age;
          candidate = (emissions[k].at + echo_range[ch][e]) & TIME_MASK;
          age       = (now - candidate) & TIME_MASK;
          if (age >= 35 && age <= 100) begin
            photon_time = candidate;
          end
        end
      end
    end

    pixel = pixel_random[ch] != 0 ? 7'(random()) : 7'd0;
    lost  = tdc_lost_every != 0 && random() % tdc_lost_every == 0;
    return {lost, pixel, photon_time[23:0]};
  endfunction

  // -------------------------------------------------------------------------
  // expected reports

  function automatic bit interval_allowed(longint interval, int unsigned base);
    longint least;
    least = base > emit_min ? base : emit_min;
    return interval >= least && interval <= least + emit_jitter;
  endfunction

  task automatic take_snapshot();
    if (model.frame > 0 && !snapshot_done) begin
      expected_q.push_back(model.report());
      snapshot_done = 1'b1;
    end
  endtask

  function automatic int next_channel(logic [3:0] set, int from);
    for (int ch = from; ch < 4; ch++) begin
      if (set[ch]) return ch;
    end
    return 4;
  endfunction

  // header of a report
  task automatic header_received(logic [63:0] d);
    int number;
    int skip;
    int want;
    int dropped;
    bit follows;
    int unsigned stamp;
    longint      relative;
    longint      start;

    take_snapshot();
    headers++;
    number = int'(d[59:44]);
    if (points_left != 0) begin
      fail($sformatf("header %h arrived %0d points early", d, points_left));
    end

    if (!base_known) begin
      skip = int'(d[39:32]);
      if (skip >= expected_q.size()) begin
        fail($sformatf("header of frame %0d with %0d drops, but only %0d frames ran", number, skip, expected_q.size()));
        return;
      end
      frame_base = number - expected_q[skip].frame;
      base_known = 1'b1;
      $display("first report after the reset: frame number %0d for the bench's frame %0d", number, expected_q[skip].frame);
      if (!(((frame_base - frame_number_start) & 16'hFFFF) inside {16'h0000, 16'hFFFF})) begin
        fail($sformatf("frame number %0d for the bench's frame %0d, with FRAME_COUNT at %0d before it", number,
                       expected_q[skip].frame, frame_number_start));
      end
    end

    // frame numbers wrap at 16 bits
    want    = (number - frame_base) & 16'hFFFF;
    dropped = 0;
    while (expected_q.size() > 0 && expected_q[0].frame < want) begin
      void'(expected_q.pop_front());
      dropped++;
    end
    if (expected_q.size() == 0 || expected_q[0].frame != want) begin
      fail($sformatf("header of frame number %0d, which did not run or was already reported", number));
      return;
    end
    current = expected_q.pop_front();
    if (last_header >= 0 && number != ((last_header + dropped + 1) & 16'hFFFF)) begin
      fail($sformatf("frame number %0d after %0d with %0d drops", number, last_header, dropped));
    end
    follows     = last_header >= 0;
    last_header = number;

    if (d[63:60] != 4'b1000) begin
      fail($sformatf("header type %b", d[63:60]));
    end
    if (d[43:40] != current.channels) begin
      fail($sformatf("frame %0d reports channels %b, enabled %b", number, d[43:40], current.channels));
    end
    if (int'(d[39:32]) != (dropped > 255 ? 255 : dropped)) begin
      fail($sformatf("frame %0d header counts %0d dropped reports, expected %0d", number, d[39:32], dropped));
    end
    if (!delays_expected && d[31:24] != 0) begin
      fail($sformatf("frame %0d header counts %0d delayed starts, with the frame period longer than a frame", number, d[31:24]));
    end
    // with the frame period shorter than a frame, every start after the first waits
    if (every_start_delayed && follows && int'(d[31:24]) != (dropped + 1 > 255 ? 255 : dropped + 1)) begin
      fail($sformatf("frame %0d header counts %0d delayed starts, expected %0d", number, d[31:24], dropped + 1));
    end
    if (int'(d[39:32]) > header_drops_top) header_drops_top = int'(d[39:32]);
    if (int'(d[31:24]) > header_delays_top) header_delays_top = int'(d[31:24]);
    dropped_sum += int'(d[39:32]);
    delayed_sum += int'(d[31:24]);

    // the frame start is a timebase value before the frame's first emission
    stamp    = d[23:0];
    relative = (longint'(stamp) * 11 + 79) / 80;
    start    = zero_cycle + relative;
    if (timebase_at(start) != stamp || start > current.first_emission || start < current.first_emission - 1500) begin
      fail($sformatf("frame %0d starts at timebase %0d, first emission in cycle %0d (timebase %0d)",
                     number, stamp, current.first_emission, timebase_at(current.first_emission)));
    end

    check_frame_start(start, d[31:24] != 0, dropped);

    points_left   = 4 * ($countones(current.channels));
    point_channel = next_channel(current.channels, 0);
    point_rank    = 0;
    if (points_left == 0) begin
      reports_done++;
    end
  endtask

  // A frame that started on time is a whole number of timer periods after the
  // one before it in the same run, with the clear passes in between. A frame
  // that waited for the report before it starts a fixed time after that
  // report's last record was written into the point buffer.
  task automatic check_frame_start(longint start, bit delayed, int dropped);
    int     frame;
    longint expected;
    longint apart;
    frame = current.frame;
    if (start_known && dropped == 0 && frame_epoch.exists(frame) && frame_epoch.exists(frame_before)
        && frame_epoch[frame] == frame_epoch[frame_before]) begin
      if (delayed) begin
        expected = frame_write[frame] + REPORT_CYCLES + (frame_cleared[frame] ? CLEAR_CYCLES : 0);
        starts_after_report++;
        if (frame_write[frame] < 0 || start != expected) begin
          fail($sformatf("frame %0d waited for a report and started %0d cycles after its last record was written, expected %0d",
                         frame + frame_base, start - frame_write[frame], expected - frame_write[frame]));
        end
      end else if (!delayed_before) begin
        apart = start - start_before - CLEAR_CYCLES * (longint'(frame_cleared[frame]) - longint'(frame_cleared[frame_before]));
        starts_on_timer++;
        if (apart <= 0 || apart % frame_period != 0) begin
          fail($sformatf("frame %0d started %0d cycles after frame %0d, with a %0d-cycle period and clear passes %0d and %0d",
                         frame + frame_base, start - start_before, frame_before + frame_base, frame_period,
                         frame_cleared[frame], frame_cleared[frame_before]));
        end
      end
    end
    start_known    = 1'b1;
    start_before   = start;
    frame_before   = frame;
    delayed_before = delayed;
  endtask

  task automatic point_received(logic [63:0] d);
    peak_t want;
    peak_t got;
    if (points_left == 0) begin
      fail($sformatf("point record %h outside a report", d));
      return;
    end
    want      = current.peaks[point_channel][point_rank];
    got.found = d[55];
    got.sum   = d[54:37];
    got.bin   = d[36:26];
    if (d[63:60] != 4'b0001 || int'(d[59:58]) != point_channel || int'(d[57:56]) != point_rank
        || d[25:16] != '0 || int'(d[15:0]) != ((current.frame + frame_base) & 16'hFFFF)) begin
      fail($sformatf("point %h, expected channel %0d rank %0d of frame %0d", d, point_channel, point_rank,
                     current.frame + frame_base));
    end
    if (got != want) begin
      fail($sformatf("frame %0d channel %0d rank %0d: found %0d sum %0d bin %0d, model found %0d sum %0d bin %0d",
                     current.frame + frame_base, point_channel, point_rank, got.found, got.sum, got.bin,
                     want.found, want.sum, want.bin));
    end
    received[point_channel][point_rank] = got;
    points_left--;
    point_rank++;
    if (point_rank == 4) begin
      point_rank    = 0;
      point_channel = next_channel(current.channels, point_channel + 1);
    end
    if (points_left == 0) begin
      reports_done++;
    end
  endtask

  // -------------------------------------------------------------------------
  // core reset seen: everything behind it starts over

  task automatic core_reset_seen();
    core_resets++;
    aligned        = 1'b0;
    model.reset();
    chan_en        = 4'b0000;
    emit_count     = 16;
    emit_base      = 47;
    emit_jitter    = 16'h3F;
    emit_offset    = 0;
    base_writing   = 1'b0;
    base_written   = -1;
    limit_watch    = 1'b0;
    limit_filling  = 1'b0;
    limit_armed    = 1'b0;
    frame_emit_count = 0;
    last_fire      = -1;
    frames_seen    = 0;
    snapshot_done  = 1'b1;
    emissions.delete();
    expected_q.delete();
    base_known     = 1'b0;
    points_left    = 0;
    last_header    = -1;
    dropped_sum    = 0;
    delayed_sum    = 0;
    frame_number_start = 0;
    pt_hold_valid  = 1'b0;
    frame_period   = 20000;
    timer_epoch++;
    stopped        = 4'b0000;
    start_known    = 1'b0;
    frame_cleared.delete();
    frame_epoch.delete();
    frame_write.delete();
    for (int ch = 0; ch < 4; ch++) begin
      for (int r = 0; r < 4; r++) received[ch][r] = '0;
      traffic[ch] = OFF;
      script[ch].delete();
      pending_kind[ch] = LATE_ONLY;
    end
  endtask

  // -------------------------------------------------------------------------
  // accepted photon

  task automatic photon_accepted(int ch, logic [31:0] data, photon_kind_t kind);
    int age;
    if (accepted[ch] == burst_start[ch]) burst_first[ch] = cycle;
    if (accepted[ch] == burst_start[ch] + 3) burst_span[ch] = int'(cycle - burst_first[ch]);
    accepted[ch]++;
    accepted_at[ch]   = $realtime;
    accepted_cycle[ch] = cycle;
    if (aligned && kind == RUNNING) begin
      age = int'((now_tb() - data[23:0]) & TIME_MASK);
      if (age > max_age) max_age = age;
      if (age > 250) begin
        fail($sformatf("link %0d accepted a photon %0d ns after its time", ch, age));
      end
    end
    case (kind)
      RUNNING:   hypotheses[ch] = model.photon(ch, data);
      LATE_ONLY: begin
        model.photons[ch]++;
        model.late[ch]++;
        if (data[31]) model.tdc_lost[ch]++;
      end
      WINDOW: begin
        window_transfer      = 1'b1;
        window_transfer_data = data;
      end
      default:   ;
    endcase
  endtask

  // -------------------------------------------------------------------------
  // monitor and drivers, sampled at the rising edge

  task automatic monitor_edge();

    // resets
    if (!rst_n) begin
      reset_low++;
      if (reset_low == 1) begin
        core_reset_seen();
      end
      if (reset_low >= 2) begin
        if (ts_ready != 4'b0000) fail($sformatf("ts_ready %b during the core reset", ts_ready));
        if (pt_valid) fail("pt_valid during the core reset");
        if (laser_trig) fail("laser_trig during the core reset");
        rcu_tb_pkg::checks_on = 1'b1;
      end
    end else begin
      if (reset_low > 0) begin
        reset_rise = cycle;
      end
      reset_low = 0;
    end

    // a photon on every link in the first cycle after a core reset
    if (rst_n && cycle == reset_rise && offer_after_reset) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (!pending[ch]) begin
          next_data[ch]    = {1'b0, 7'd0, 24'(random())};
          pending_kind[ch] = LATE_ONLY;
          pending[ch]      = 1'b1;
          offered_at[ch]   = cycle;
        end
      end
    end

    // point buffer writes, as the cycle that begins with the SRAM's edge
    if (rcu_tb_pkg::buffer_write_at != write_seen_at) begin
      write_seen_at = rcu_tb_pkg::buffer_write_at;
      last_write    = cycle - longint'(($realtime - write_seen_at) / period_ns);
    end

    if (rst_n && reset_low == 0) begin
      // TDC alignment, to the last cycle of a tb_zero pulse
      if (tb_zero) begin
        if (aligned && !tb_zero_last) begin
          fail("tb_zero pulsed again within the run");
        end
        if (cycle - reset_rise > 6) begin
          fail($sformatf("tb_zero came %0d cycles after the core reset was released", cycle - reset_rise));
        end
        aligned    = 1'b1;
        zero_cycle = cycle - 1;
        zero_delay = int'(cycle - reset_rise);
      end
      if (cycle == reset_rise + 8 && core_resets > 0) begin
        if (ts_ready != 4'b1111) begin
          fail($sformatf("ts_ready %b eight cycles after the core reset", ts_ready));
        end
        if (!aligned) begin
          fail("no tb_zero after the core reset");
        end
      end

      // emissions
      if (laser_trig) begin
        emission_t fired;
        if (!aligned) begin
          fail("laser_trig before tb_zero");
        end
        fired.at    = (timebase_at(cycle - 1) + emit_offset) & TIME_MASK;
        fired.cycle = cycle - 1;
        if (!model.open || model.emissions >= frame_emit_count) begin
          take_snapshot();
          if (last_fire >= 0 && fired.cycle - last_fire < tail_cycles + 256) begin
            fail($sformatf("frame started %0d cycles after the last emission", fired.cycle - last_fire));
          end
          model.start_frame(chan_en, fired.cycle);
          frame_cleared[model.frame] = (chan_en & stopped) != 0;
          frame_epoch[model.frame]   = timer_epoch;
          frame_write[model.frame]   = last_write;
          stopped                    = ~chan_en;
          frames_seen++;
          snapshot_done    = 1'b0;
          frame_emit_count = emit_count;
          emissions.delete();
        end else begin
          longint interval;
          longint least;
          interval = fired.cycle - last_fire;
          least    = emit_base > emit_min ? emit_base : emit_min;
          if ((interval < least || interval > least + emit_jitter)
              && !(base_writing && interval_allowed(interval, base_next))
              && !(last_fire < base_written && interval_allowed(interval, base_before))) begin
            fail($sformatf("emission interval %0d cycles, expected %0d to %0d", interval, least, least + emit_jitter));
          end

          // first interval at the lane minimum: fill the queue behind the emission before it
          if (limit_watch && interval == emit_min) begin
            limit_watch     = 1'b0;
            limit_filling   = 1'b1;
            limit_index     = emissions.size();
            limit_fill_end  = cycle + 16;
            limit_fill_time = (fired.at - 20) & TIME_MASK;
          end
        end
        if (window_watch) begin
          window_laser      = 1'b1;
          window_laser_time = fired.at;
        end
        model.emission(fired.at);
        emissions.push_back(fired);
        if (emissions.size() > 64) void'(emissions.pop_front());
        last_fire   = fired.cycle;
      end

      // the sweep has started by now: history gone
      if (model.open && model.emissions >= frame_emit_count && cycle == last_fire + tail_cycles + 60) begin
        model.end_frame();
      end

      // photon transfers
      for (int ch = 0; ch < 4; ch++) begin
        if (ts_valid[ch] && ts_ready[ch]) begin
          photon_accepted(ch, ts_data[ch], pending_kind[ch]);
          if (ch == 0 && feed_mode != FEED_OFF) begin
            feed_log.push_back('{cycle, ts_data[0], hypotheses[0]});
          end
          pending[ch] = 1'b0;
          if (cycle - offered_at[ch] > max_hold) max_hold = int'(cycle - offered_at[ch]);
        end
      end

      // point records
      if (pt_hold_valid && (!pt_valid || pt_data != pt_hold_data)) begin
        fail("pt_valid or pt_data changed while pt_ready was low");
      end
      if (pt_valid && pt_ready) begin
        records++;
        if (pt_data[63:60] == 4'b1000) begin
          header_received(pt_data);
        end else begin
          point_received(pt_data);
        end
      end
      pt_hold_valid = pt_valid && !pt_ready;
      pt_hold_data  = pt_data;
    end else begin
      pt_hold_valid = 1'b0;
    end

    if (feed_mode != FEED_OFF) begin
      feed_ready[cycle - feed_origin] = ts_ready[0];
    end

    // fillers of the limit case, then the photon at the limit when ts_ready next rises
    if (limit_filling && cycle >= limit_fill_end) begin
      limit_filling = 1'b0;
      limit_armed   = 1'b1;
    end
    if (limit_filling && !pending[0] && aligned && rst_n) begin
      next_data[0]    = {8'd0, limit_fill_time[23:0]};
      pending_kind[0] = RUNNING;
      pending[0]      = 1'b1;
      offered_at[0]   = cycle;
    end

    // next offers
    for (int ch = 0; ch < 4; ch++) begin
      if (!pending[ch] && aligned && rst_n) begin
        case (traffic[ch])
          SATURATED: begin
            next_data[ch]    = noise_photon(ch);
            pending_kind[ch] = RUNNING;
            pending[ch]      = 1'b1;
          end
          FULL_LOAD: begin
            load_credit[ch] += 2;
            if (load_credit[ch] >= full_load_hypotheses) begin
              load_credit[ch] -= full_load_hypotheses;
              next_data[ch]    = noise_photon(ch);
              pending_kind[ch] = RUNNING;
              pending[ch]      = 1'b1;
            end
          end
          TARGET: begin
            for (int k = emissions.size() - 1; k >= 0 && k >= emissions.size() - model.hist_depth && !pending[ch]; k--) begin
              int unsigned candidate;
              int unsigned age;
              candidate = (emissions[k].at + target_range[ch]) & TIME_MASK;
              age       = (now_tb() - candidate) & TIME_MASK;
              if (age >= 35 && age <= 215) begin
                next_data[ch]    = {8'd0, candidate[23:0]};
                pending_kind[ch] = RUNNING;
                pending[ch]      = 1'b1;
                target_hits[ch]++;
              end
            end
          end
          SCRIPT: begin
            if (script[ch].size() > 0 && script[ch][0].earliest <= cycle) begin
              scripted_t entry;
              entry            = script[ch].pop_front();
              next_data[ch]    = entry.data;
              pending_kind[ch] = entry.kind;
              pending[ch]      = 1'b1;
            end
          end
          default: ;
        endcase
        if (pending[ch]) begin
          offered_at[ch] = cycle;
        end
      end
    end

    tb_zero_last = tb_zero && rst_n;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    if (powered) begin
      monitor_edge();
    end
    -> tick;
  end

  // inputs change half a cycle after the edge
  always @(negedge core_clk) begin
    // ts_ready is known for the coming edge here, so the photon is taken at exactly 250 ns
    if (limit_armed && !pending[0] && ts_ready[0] && rst_n && aligned) begin
      limit_time      = (timebase_at(cycle + 1) - 250) & TIME_MASK;
      next_data[0]    = {8'd0, limit_time[23:0]};
      pending_kind[0] = RUNNING;
      pending[0]      = 1'b1;
      offered_at[0]   = cycle;
      limit_armed     = 1'b0;
      limit_sent      = 1'b1;
    end
    if (feed_mode != FEED_OFF && !pending[0] && ts_ready[0] && rst_n && aligned) begin
      feed_step();
    end
    if (gate_watch) gate_step();
    for (int ch = 0; ch < 4; ch++) begin
      ts_valid[ch] <= pending[ch];
      if (pending[ch]) begin
        ts_data[ch] <= next_data[ch];
      end
    end
    pt_ready <= (random() % 100) < pt_ready_percent;
  end

  // -------------------------------------------------------------------------
  // register port master

  int     port_resets    = 0;
  longint reg_first      = 0;
  longint reg_last       = 0;
  int     slowest_access = 0;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    int resets_seen;
    @(negedge port_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    reg_first   = cycle;
    resets_seen = core_resets + port_resets;
    waited      = 0;
    do begin
      @(posedge port_clk);
      waited++;
    end while (!reg_ack && waited < 64);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for %s of 0x%02h", write ? "a write" : "a read", address));
    end
    if (waited > slowest_access) slowest_access = waited;
    if (waited > 9 && resets_seen == core_resets + port_resets && !test_mode) begin
      fail($sformatf("reg_ack came %0d reg_clk cycles after the request, beyond eight", waited - 1));
    end
    rdata    = reg_rdata;
    reg_last = cycle;
    @(negedge port_clk);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge port_clk);
      waited++;
    end while (reg_ack && waited < 64);
    if (reg_ack) begin
      fail($sformatf("reg_ack held after the request of 0x%02h fell", address));
    end
  endtask

  // writes after which the timer's restarts no longer line up with earlier
  // ones: a new period, RUN or LASER_EN cleared, or a BIST that goes first
  function automatic bit moves_timer(logic [7:0] address, logic [31:0] data);
    return address == REG_FRAME_PERIOD || (address == REG_CTRL && (!data[0] || !data[1] || data[8]));
  endfunction

  task automatic reg_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] ignored;
    if (address == REG_EMIT_BASE) begin
      base_before  = emit_base;
      base_next    = data[15:0];
      base_writing = 1'b1;
    end
    // a frame that starts while the write is on its way belongs to neither timer run
    if (moves_timer(address, data)) timer_epoch++;
    reg_access(1'b1, address, data, ignored);
    if (address == REG_EMIT_BASE) begin
      base_writing = 1'b0;
      base_written = cycle;
    end
    if (moves_timer(address, data)) timer_epoch++;
    if (address == REG_CTRL && data[8]) begin
      stopped = 4'b0000;
    end
    case (address)
      REG_FRAME_PERIOD: frame_period = data[23:0];
      REG_CTRL:        chan_en     = data[7:4];
      REG_EMIT_COUNT:  emit_count  = data[15:0];
      REG_EMIT_BASE:   emit_base   = data[15:0];
      REG_EMIT_JITTER: emit_jitter = data[15:0];
      REG_EMIT_OFFSET: emit_offset = data[23:0];
      default: begin
        if (address >= 8'h80) begin
          int ch;
          ch = (address - 8'h80) / 32;
          case (address[4:0])
            CH_CFG: begin
              model.pixel_match[ch] = data[6:0];
              model.pixel_mask[ch]  = data[14:8];
            end
            CH_THRESHOLD: model.threshold[ch] = data[17:0];
            default: ;
          endcase
        end
      end
    endcase
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] mask, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h", what, address, data & mask, want & mask));
    end
  endtask

  // register port rules, seen at the port
  logic reg_ack_last  = 1'b0;
  logic reg_req_last  = 1'b0;
  logic reg_rst_last  = 1'b0;
  logic core_rst_last = 1'b0;
  logic [1:0] core_rst_older = '0;

  // An acknowledge that the core raised before its reset may reach reg_ack at
  // the first or second reg_clk edge after rst_n falls. That access ran and is
  // not repeated. The rules below see reg_ack as it was set at the edge before.
  bit   ack_in_flight = 1'b0;
  logic [31:0] reg_rdata_last = '0;

  always @(posedge port_clk) begin
    if (!reg_rst_n && reg_rst_last && powered) begin
      port_resets++;
    end
    if (rcu_tb_pkg::checks_on) begin
      if (!reg_rst_n && !reg_rst_last && reg_ack) begin
        fail("reg_ack during reg_rst_n");
      end
      if (reg_ack && !reg_ack_last && !reg_req_last) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack && !reg_ack_last && !core_rst_last && core_rst_older == 2'b00) begin
        fail("reg_ack rose during the core reset, later than the second reg_clk edge after rst_n fell");
      end
      if (reg_ack && !reg_ack_last && !core_rst_last) begin
        ack_in_flight = 1'b1;
      end
      if (!reg_ack && reg_ack_last && reg_req_last && reg_rst_n && reg_rst_last) begin
        fail("reg_ack fell while the request was held");
      end
      if (reg_ack && reg_ack_last && !reg_we && reg_rdata != reg_rdata_last) begin
        fail("reg_rdata changed while reg_ack was held");
      end
    end
    reg_ack_last   <= reg_ack;
    reg_req_last   <= reg_req;
    reg_rst_last   <= reg_rst_n;
    core_rst_last  <= rst_n;
    core_rst_older <= {core_rst_older[0], core_rst_last};
    reg_rdata_last <= reg_rdata;
  end

  // -------------------------------------------------------------------------
  // resets

  task automatic core_reset(int length_cycles);
    #(real'(random_range(10, 90)) * period_ns / 100.0);
    rst_n = 1'b0;
    #(real'(length_cycles) * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic port_reset(int length_cycles);
    #(real'(random_range(10, 90)) * REG_PERIOD_NS / 100.0);
    reg_rst_n = 1'b0;
    #(real'(length_cycles) * REG_PERIOD_NS);
    reg_rst_n = 1'b1;
  endtask

  // First reset of a run, both domains. Both resets start high and fall a few
  // cycles later, because in a two-state simulation a reset that is low from
  // time zero gives the synchronizers no edge and the registers behind them
  // would never be reset.
  task automatic power_up();
    real core_release;
    real port_release;
    logic run_test_mode;
    // Both resets fall before the first clock edge, so no assertion or check
    // ever samples the random start state with a reset released. test_mode
    // routes the reset pins straight to every register for that moment, so
    // each register sees a falling reset whatever state its synchronizer
    // started in; the run's own test_mode is back before the first edge.
    run_test_mode = test_mode;
    test_mode     = 1'b1;
    #0.001;
    rst_n        = 1'b0;
    reg_rst_n    = 1'b0;
    #0.001;
    test_mode    = run_test_mode;
    powered      = 1'b1;
    core_release = real'(random_range(200, 300)) + real'(random_range(0, 100)) * period_ns / 100.0;
    port_release = real'(random_range(200, 300)) + real'(random_range(0, 100)) * REG_PERIOD_NS / 100.0;
    if (core_release < port_release) begin
      #(core_release);
      rst_n = 1'b1;
      #(port_release - core_release);
      reg_rst_n = 1'b1;
    end else begin
      #(port_release);
      reg_rst_n = 1'b1;
      #(core_release - port_release);
      rst_n = 1'b1;
    end
    cycles(10);
    if (!aligned) begin
      fail("no tb_zero after the first reset");
    end
    $display("tb_zero %0d cycles after the reset pin rose", zero_delay);
    learn_lanes();
  endtask

  function automatic logic [31:0] id_expected();
    return {ID_PART, ID_VERSION, 4'(metal_revision), 4'(ID_LANES)};
  endfunction

  // The lane count sets the history depth, the emission spacing and the tail.
  // It is taken from ID [3:0] alone, because [7:4] holds the metal revision.
  task automatic learn_lanes();
    logic [31:0] id;
    real         spacing_ns;
    reg_read(REG_ID, id);
    $display("ID 0x%08h: part 0x%04h, version %0d, metal revision %0d, %0d lanes",
             id, id[31:16], id[15:8], id[7:4], id[3:0]);
    if (id != id_expected()) begin
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", id, id_expected()));
    end
    // sizes stay at their defaults for a lane count out of range
    if (id[3:0] < 4 || id[3:0] > 8) begin
      return;
    end
    lanes       = id[3:0];
    emit_min    = (2048 * 11 + 80 * lanes - 1) / (80 * lanes);
    tail_cycles = ((200 + 2048 + 250) * 11 + 79) / 80 + (4 * lanes + 2) + 2 * lanes + 6;
    model.set_lanes(lanes);
    spacing_ns  = real'(emit_min > 47 ? emit_min : 47) * 80.0 / 11.0;
    full_load_hypotheses = int'($ceil(2048.0 / spacing_ns));
    if (full_load_hypotheses > lanes) full_load_hypotheses = lanes;
    $display("%0d lanes: emissions at least %0d cycles apart, history %0d, tail %0d cycles, %0d hypotheses a photon at full load",
             lanes, emit_min, model.hist_depth, tail_cycles, full_load_hypotheses);
  endtask

  // -------------------------------------------------------------------------
  // shared steps

  task automatic check_id_and_defaults();
    reg_expect(REG_ID, '1, id_expected(), "ID");
    reg_expect(REG_CTRL, 32'h1F3, 32'h0, "CTRL");
    reg_expect(REG_FRAME_PERIOD, 32'hFFFFFF, 20000, "FRAME_PERIOD");
    reg_expect(REG_EMIT_BASE, 32'hFFFF, 47, "EMIT_BASE");
    reg_expect(REG_EMIT_JITTER, 32'hFFFF, 32'h3F, "EMIT_JITTER");
    reg_expect(REG_EMIT_COUNT, 32'hFFFF, 16, "EMIT_COUNT");
    reg_expect(REG_EMIT_OFFSET, 32'hFFFFFF, 0, "EMIT_OFFSET");
    reg_expect(REG_LFSR_SEED, 32'hFFFF, 32'hACE1, "LFSR_SEED");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF, 0, "FRAME_COUNT");
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, 0, "REPORT_DROPS");
    reg_expect(REG_LATE_STARTS, 32'hFFFF, 0, "LATE_STARTS");
    reg_expect(REG_STATUS, 32'h300, 32'h0, "STATUS BIST bits");
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(channel_reg(ch, CH_CFG), 32'h7F7F, 0, $sformatf("channel %0d CFG", ch));
      reg_expect(channel_reg(ch, CH_THRESHOLD), 32'h3FFFF, 4, $sformatf("channel %0d THRESHOLD", ch));
      reg_expect(channel_reg(ch, CH_UPDATES), '1, model.updates[ch], $sformatf("channel %0d UPDATES", ch));
    end
  endtask

  task automatic check_timebase_read();
    logic [31:0] value;
    int unsigned low;
    int unsigned high;
    reg_read(REG_TIMEBASE, value);
    low  = timebase_at(reg_first);
    high = timebase_at(reg_last);
    if (value[23:0] < low || value[23:0] > high) begin
      fail($sformatf("TIMEBASE reads %0d, the TDC count ran from %0d to %0d during the read", value[23:0], low, high));
    end
  endtask

  task automatic wait_idle_after_clear();
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while ((status[15] || status[2:0] != 0) && polls < 200);
    if (status[15] || status[2:0] != 0) begin
      fail($sformatf("STATUS 0x%08h: the clear pass did not end", status));
    end
    check_channels_idle(4'b1111, "after the clear pass");
  endtask

  // channel STATUS busy is clear once no sweep, clear pass or BIST runs
  task automatic check_channels_idle(logic [3:0] channels, string when);
    for (int ch = 0; ch < 4; ch++) begin
      if (channels[ch]) begin
        reg_expect(channel_reg(ch, CH_STATUS), 32'h1, 32'h0, $sformatf("channel %0d STATUS busy %s", ch, when));
      end
    end
  endtask

  task automatic configure(int unsigned period, int unsigned base, int unsigned jitter, int unsigned count,
                           int unsigned offset);
    reg_write(REG_FRAME_PERIOD, period);
    reg_write(REG_EMIT_BASE, base);
    reg_write(REG_EMIT_JITTER, jitter);
    reg_write(REG_EMIT_COUNT, count);
    reg_write(REG_EMIT_OFFSET, offset);
  endtask

  task automatic start_frames(logic [3:0] enables);
    reg_write(REG_CTRL, {23'd0, 1'b0, enables, 2'b00, 1'b1, 1'b1});
  endtask

  task automatic wait_frame_emissions(int n, int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while ((model.emissions < n || !model.open) && cycle < limit) begin
      @(tick);
    end
    if (model.emissions < n) begin
      fail($sformatf("frame %0d reached %0d emissions, waited for %0d", model.frame, model.emissions, n));
    end
  endtask

  task automatic wait_reports(int n, int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while (reports_done < n && cycle < limit) begin
      @(tick);
    end
    if (reports_done < n) begin
      fail($sformatf("%0d reports received, waited for %0d", reports_done, n));
    end
  endtask

  task automatic check_counters(int ch);
    reg_expect(channel_reg(ch, CH_PHOTONS), '1, model.photons[ch], $sformatf("channel %0d PHOTONS", ch));
    reg_expect(channel_reg(ch, CH_LATE), '1, model.late[ch], $sformatf("channel %0d LATE", ch));
    reg_expect(channel_reg(ch, CH_FILTERED), '1, model.filtered[ch], $sformatf("channel %0d FILTERED", ch));
    reg_expect(channel_reg(ch, CH_TDC_LOST), '1, model.tdc_lost[ch], $sformatf("channel %0d TDC_LOST", ch));
    reg_expect(channel_reg(ch, CH_UPDATES), '1, model.updates[ch], $sformatf("channel %0d UPDATES", ch));
  endtask

  task automatic check_peak_registers(int ch);
    for (int r = 0; r < 4; r++) begin
      reg_expect(channel_reg(ch, CH_PEAK0 + 5'(r)), '1,
                 {received[ch][r].found, 2'(r), received[ch][r].sum, received[ch][r].bin},
                 $sformatf("channel %0d PEAK%0d", ch, r));
    end
  endtask

  // every register of every channel after the others, so that no read carries another's data
  task automatic check_register_map();
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(channel_reg(ch, CH_PEAK0), '1, {received[ch][0].found, 2'd0, received[ch][0].sum, received[ch][0].bin},
                 $sformatf("channel %0d PEAK0", ch));
      for (int other = 0; other < 4; other++) begin
        if (other != ch) begin
          reg_expect(channel_reg(other, CH_CFG), '1, {17'd0, 1'b0, 7'(model.pixel_mask[other]), 1'b0, 7'(model.pixel_match[other])},
                     $sformatf("channel %0d CFG", other));
          reg_expect(channel_reg(other, CH_THRESHOLD), '1, model.threshold[other], $sformatf("channel %0d THRESHOLD", other));
        end
      end
      reg_expect(REG_ID, '1, id_expected(), "ID");
      reg_expect(REG_EMIT_OFFSET, '1, emit_offset, "EMIT_OFFSET");
    end
  endtask

  // PEAK registers hold the last report while the next sweep runs
  task automatic check_peaks_in_sweep(int first, int second);
    while (model.open) @(tick);
    reg_expect(channel_reg(first, CH_PEAK0), '1, {received[first][0].found, 2'd0, received[first][0].sum,
               received[first][0].bin}, $sformatf("channel %0d PEAK0 during a sweep", first));
    reg_expect(channel_reg(second, CH_PEAK0), '1, {received[second][0].found, 2'd0, received[second][0].sum,
               received[second][0].bin}, $sformatf("channel %0d PEAK0 during a sweep", second));
    for (int ch = 0; ch < 4; ch++) begin
      if (ch != first && ch != second) begin
        reg_expect(channel_reg(ch, CH_PEAK0), '1, {received[ch][0].found, 2'd0, received[ch][0].sum,
                   received[ch][0].bin}, $sformatf("channel %0d PEAK0 during a sweep", ch));
      end
    end
  endtask

  // every SRAM enable is an update, a sweep access or a point record
  task automatic check_sram_accesses(int sweeps, int clears, longint records_moved);
    longint updates;
    updates = model.total_updates();
    if (rcu_tb_pkg::bank_reads > updates + 1024 * sweeps) begin
      fail($sformatf("%0d bank reads for %0d updates and %0d sweeps", rcu_tb_pkg::bank_reads, updates, sweeps));
    end
    if (rcu_tb_pkg::bank_writes > updates + 1024 * (sweeps + clears)) begin
      fail($sformatf("%0d bank writes for %0d updates, %0d sweeps and %0d clear passes",
                     rcu_tb_pkg::bank_writes, updates, sweeps, clears));
    end
    if (rcu_tb_pkg::buffer_writes > records_moved || rcu_tb_pkg::buffer_reads > records_moved) begin
      fail($sformatf("point buffer: %0d writes and %0d reads for %0d records",
                     rcu_tb_pkg::buffer_writes, rcu_tb_pkg::buffer_reads, records_moved));
    end
    $display("SRAM accesses: %0d bank reads, %0d bank writes, %0d updates, %0d buffer writes, %0d buffer reads, %0d collisions",
             rcu_tb_pkg::bank_reads, rcu_tb_pkg::bank_writes, updates, rcu_tb_pkg::buffer_writes,
             rcu_tb_pkg::buffer_reads, rcu_tb_pkg::collisions);
  endtask

  // Clock edges at every SRAM over a window with no register access, which
  // would open a channel's gate. With test_mode every root gate passes each
  // edge; in functional mode a stopped channel and an idle merger get none.
  task automatic check_sram_clocks(int window, string when);
    int unsigned want;
    foreach (rcu_tb_pkg::clock_edges[name]) rcu_tb_pkg::clock_edges[name] = 0;
    @(negedge core_clk);
    rcu_tb_pkg::count_edges = 1'b1;
    repeat (window) @(posedge core_clk);
    @(negedge core_clk);
    rcu_tb_pkg::count_edges = 1'b0;
    want = test_mode ? window : 0;
    if (rcu_tb_pkg::clock_edges.num() != 18) begin
      fail($sformatf("%0d SRAM clocks counted, expected 18", rcu_tb_pkg::clock_edges.num()));
    end
    foreach (rcu_tb_pkg::clock_edges[name]) begin
      if (rcu_tb_pkg::clock_edges[name] != want) begin
        fail($sformatf("%s: %0d clock edges in %0d cycles %s, expected %0d", name, rcu_tb_pkg::clock_edges[name],
                       window, when, want));
      end
    end
  endtask

  task automatic check_models_present();
    if (rcu_tb_pkg::sram_2p_models != 16 || rcu_tb_pkg::sram_1p_models != 2) begin
      fail($sformatf("%0d bank and %0d point buffer SRAM checkers run, expected 16 and 2",
                     rcu_tb_pkg::sram_2p_models, rcu_tb_pkg::sram_1p_models));
    end
  endtask

  // -------------------------------------------------------------------------
  // workload: saturated input, then full load

  task automatic test_workload();
    logic [31:0] at_start[4];
    logic [31:0] at_end[4];
    longint      first[4];
    longint      last[4];
    real         rate;
    real         lowest;
    int          count;

    power_up();
    check_id_and_defaults();
    configure(20000, 47, 0, 100, 0);
    wait_idle_after_clear();
    pt_ready_percent = 80;
    start_frames(4'b1111);
    wait_frame_emissions(6, 12000);

    // every link offers in every cycle
    for (int ch = 0; ch < 4; ch++) traffic[ch] = SATURATED;
    cycles(64);
    for (int ch = 0; ch < 4; ch++) begin
      reg_read(channel_reg(ch, CH_UPDATES), at_start[ch]);
      first[ch] = reg_first;
    end
    cycles(2000);
    for (int ch = 0; ch < 4; ch++) begin
      reg_read(channel_reg(ch, CH_UPDATES), at_end[ch]);
      last[ch] = reg_last;
    end
    lowest = 1.0e9;
    for (int ch = 0; ch < 4; ch++) begin
      rate = real'(at_end[ch] - at_start[ch]) / real'(last[ch] - first[ch]);
      $display("channel %0d: %0d updates in at most %0d cycles, %.3f a cycle", ch, at_end[ch] - at_start[ch],
               last[ch] - first[ch], rate);
      if (rate < lowest) lowest = rate;
    end

    // one six-hypothesis photon every three cycles on every channel
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    cycles(60);
    $display("FIGURE full_load_start_ns %.1f", $realtime);
    cycles(1500);
    $display("FIGURE full_load_end_ns %.1f", $realtime);
    wait_frame_emissions(100, 8000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;

    wait_reports(1, 3000);
    count = 0;
    for (int ch = 0; ch < 4; ch++) begin
      check_counters(ch);
      check_peak_registers(ch);
      count += accepted[ch];
    end
    if (model.late[0] + model.late[1] + model.late[2] + model.late[3] != 0) begin
      fail("photons of the workload were counted late");
    end
    check_sram_accesses(4, 4, records);
    check_register_map();
    reg_expect(REG_LATE_STARTS, 32'hFFFF, 0, "LATE_STARTS");
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, 0, "REPORT_DROPS");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF, frames_seen, "FRAME_COUNT");
    $display("%0d photons accepted, %0d updates, oldest photon %0d ns, longest hold %0d cycles",
             count, model.total_updates(), max_age, max_hold);

    $display("FIGURE updates_per_cycle %.3f", lowest);
    if (lowest < 2.0) begin
      fail($sformatf("lowest channel sustained %.3f updates a cycle, below 2.0", lowest));
    end
  endtask

  // -------------------------------------------------------------------------
  // idle: laser off, frame timer and register port alive

  task automatic test_idle();
    longint reads;
    longint writes;
    longint moved;

    power_up();
    configure(1000, 47, 0, 16, 0);
    wait_idle_after_clear();
    reg_write(REG_CTRL, {23'd0, 1'b0, 4'b1111, 2'b00, 1'b0, 1'b1});
    for (int ch = 0; ch < 4; ch++) begin
      reg_write(channel_reg(ch, CH_THRESHOLD), 10 + ch);
    end
    cycles(100);

    reads  = rcu_tb_pkg::bank_reads + rcu_tb_pkg::buffer_reads;
    writes = rcu_tb_pkg::bank_writes + rcu_tb_pkg::buffer_writes;
    moved  = records;
    $display("FIGURE idle_start_ns %.1f", $realtime);
    for (int k = 0; k < 6; k++) begin
      check_timebase_read();
      reg_expect(REG_STATUS, 32'h7, 0, "STATUS phase when idle");
      reg_expect(channel_reg(k % 4, CH_THRESHOLD), 32'h3FFFF, 10 + k % 4, "THRESHOLD of a stopped channel");
      cycles(500);
    end
    $display("FIGURE idle_end_ns %.1f", $realtime);
    check_sram_clocks(400, "with the channels stopped and the merger idle");

    // unused addresses read 0 and take no write
    reg_write(8'h0E, 32'hFFFF_FFFF);
    reg_write(channel_reg(1, 5'h0C), 32'hFFFF_FFFF);
    reg_expect(8'h0E, '1, 0, "unused top address");
    reg_expect(8'h7F, '1, 0, "unused top address");
    reg_expect(channel_reg(1, 5'h0C), '1, 0, "unused channel address");
    reg_expect(channel_reg(3, 5'h1F), '1, 0, "unused channel address");

    if (model.frame != 0 || records != moved) begin
      fail("emissions or point records with the laser disabled");
    end
    if (rcu_tb_pkg::bank_reads + rcu_tb_pkg::buffer_reads != reads
        || rcu_tb_pkg::bank_writes + rcu_tb_pkg::buffer_writes != writes) begin
      fail("SRAM accesses while idle");
    end
    if (ts_ready != 4'b1111) begin
      fail($sformatf("ts_ready %b with the channels stopped", ts_ready));
    end
  endtask

  // -------------------------------------------------------------------------
  // one channel at full load, three stopped

  task automatic test_one_channel();
    power_up();
    configure(8000, 47, 0, 60, 0);
    wait_idle_after_clear();
    pt_ready_percent = 100;
    start_frames(4'b0001);
    wait_frame_emissions(6, 12000);
    traffic[0] = FULL_LOAD;
    cycles(60);
    $display("FIGURE one_channel_start_ns %.1f", $realtime);
    cycles(1500);
    $display("FIGURE one_channel_end_ns %.1f", $realtime);
    wait_frame_emissions(60, 4000);
    cycles(20);
    traffic[0] = OFF;
    wait_reports(1, 3000);
    check_counters(0);
    check_peak_registers(0);
    if (ts_ready[3:1] != 3'b111) begin
      fail($sformatf("ts_ready %b of the stopped channels", ts_ready));
    end
    check_sram_accesses(1, 4, records);
  endtask

  // -------------------------------------------------------------------------
  // BIST of all 18 SRAMs, then frames on the banks that it left behind

  int marches_at_request = 0;

  task automatic request_bist(logic [3:0] enables, bit running);
    marches_at_request = rcu_tb_pkg::marches_checker;
    reg_write(REG_CTRL, {23'd0, 1'b0, enables, 2'b00, running, running});
    reg_write(REG_CTRL, {23'd0, 1'b1, enables, 2'b00, running, running});
  endtask

  // BIST_DONE falls when a BIST starts and rises when it ends
  task automatic wait_bist(logic [3:0] channel_fails = 4'b0000, bit buffer_fail = 1'b0);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[8] && status[2:0] != 2 && polls < 400);
    polls = 0;
    do begin
      cycles(100);
      reg_read(REG_STATUS, status);
      polls++;
    end while (!(status[8] && status[2:0] != 2) && polls < 400);
    if (!status[8]) begin
      fail($sformatf("BIST_DONE not set, STATUS 0x%08h", status));
    end
    if (status[9] != (channel_fails != 0 || buffer_fail) || status[13:10] != channel_fails || status[14] != buffer_fail) begin
      fail($sformatf("BIST result in STATUS 0x%08h, expected channel fails %b and point buffer fail %0d",
                     status, channel_fails, buffer_fail));
    end
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(channel_reg(ch, CH_STATUS), 32'h6, {29'd0, channel_fails[ch], 2'b10},
                 $sformatf("channel %0d STATUS after BIST", ch));
    end
    if (rcu_tb_pkg::marches_checker - marches_at_request != 18) begin
      fail($sformatf("%0d of the 18 SRAMs went through march C- on a solid and a checkerboard background",
                     rcu_tb_pkg::marches_checker - marches_at_request));
    end
  endtask

  task automatic test_bist();
    power_up();
    reg_expect(REG_STATUS, 32'h300, 0, "STATUS before BIST");

    // a read bit stuck in one bank of channel 0 and in one point buffer SRAM
    rcu_tb_pkg::fault_memory  = "u_chan0|u_bank2|u_mem";
    rcu_tb_pkg::fault_bit     = 21;
    rcu_tb_pkg::fault_memory2 = "u_merger|g_mem|1|u_mem";
    rcu_tb_pkg::fault_bit2    = 40;
    rcu_tb_pkg::fault_on      = 1'b1;
    request_bist(4'b1111, 1'b0);
    wait_bist(4'b0001, 1'b1);
    rcu_tb_pkg::fault_on = 1'b0;
    if (rcu_tb_pkg::bist_memories != 18) begin
      fail($sformatf("BIST reached %0d of the 18 SRAMs", rcu_tb_pkg::bist_memories));
    end
    wait_idle_after_clear();

    // a frame on the banks that BIST left behind
    configure(6000, 47, 0, 30, 0);
    start_frames(4'b1111);
    wait_frame_emissions(6, 8000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    wait_frame_emissions(20, 4000);

    // BIST asked for while the frame runs goes after its report
    request_bist(4'b1111, 1'b1);
    wait_frame_emissions(30, 4000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(1, 3000);
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
    wait_bist();

    // the next frame starts from empty banks again
    wait_frame_emissions(6, 16000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    wait_frame_emissions(30, 4000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(2, 3000);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // the core reset clears the BIST results
    fire_core_reset(real'(random_range(0, 99)));
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    reg_expect(REG_STATUS, 32'h7F00, 0, "STATUS BIST bits after a core reset");
    for (int ch = 0; ch < 4; ch++) begin
      reg_expect(channel_reg(ch, CH_STATUS), 32'h6, 0, $sformatf("channel %0d STATUS after a core reset", ch));
    end
  endtask

  // -------------------------------------------------------------------------
  // reset agents, so that a reset can land in the middle of a transfer

  event   core_reset_go;
  event   port_reset_go;
  real    core_reset_delay  = 0.0;
  real    port_reset_delay  = 0.0;
  bit     core_reset_busy   = 1'b0;
  bit     port_reset_busy   = 1'b0;
  logic   req_at_core_reset = 1'b0;
  logic   ack_at_core_reset = 1'b0;

  initial begin
    forever begin
      @(core_reset_go);
      #(core_reset_delay);
      rst_n = 1'b0;
      #(16.0 * period_ns);
      rst_n = 1'b1;
      core_reset_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      @(port_reset_go);
      #(port_reset_delay);
      reg_rst_n = 1'b0;
      #(3.0 * REG_PERIOD_NS);
      reg_rst_n = 1'b1;
      port_reset_busy = 1'b0;
    end
  end

  always @(negedge rst_n) begin
    req_at_core_reset = reg_req;
    ack_at_core_reset = reg_ack;
    ack_in_flight     = 1'b0;
  end

  task automatic fire_core_reset(real delay_ns);
    core_reset_delay = delay_ns;
    core_reset_busy  = 1'b1;
    -> core_reset_go;
  endtask

  task automatic fire_port_reset(real delay_ns);
    port_reset_delay = delay_ns;
    port_reset_busy  = 1'b1;
    -> port_reset_go;
  endtask

  // a delay that keeps clear of the register clock's edges
  function automatic real reset_offset(int reg_cycles);
    int unsigned part;
    part = random_range(3, 42);
    if (part >= 23) part += 5;
    return real'(reg_cycles) * REG_PERIOD_NS + real'(part) + real'(random_range(0, 99)) / 100.0;
  endfunction

  task automatic wait_resets_done();
    while (core_reset_busy || port_reset_busy) @(posedge port_clk);
    repeat (4) @(posedge port_clk);
  endtask

  // -------------------------------------------------------------------------
  // frames in a controlled order

  task automatic stop_frames();
    reg_write(REG_CTRL, 32'h0);
  endtask

  // one frame with full load on the enabled channels, checked, then stopped
  task automatic run_checked_frame(logic [3:0] enables, int count);
    int reports_before;
    reports_before = reports_done;
    configure(count * 47 + 4000, 47, 0, count, 0);
    start_frames(enables);
    wait_frame_emissions(6, count * 47 + 8000);
    for (int ch = 0; ch < 4; ch++) begin
      if (enables[ch]) traffic[ch] = FULL_LOAD;
    end
    wait_frame_emissions(count, count * 60);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(reports_before + 1, 3000);
    stop_frames();
    check_channels_idle(enables, "after its report");
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
  endtask

  function automatic longint cycle_at_age(int unsigned photon_time, int age);
    longint target;
    target = longint'(photon_time) + age;
    return zero_cycle + (target * 11 + 79) / 80;
  endfunction

  task automatic add_photon(int ch, int unsigned photon_time, longint earliest, photon_kind_t kind = RUNNING);
    scripted_t entry;
    entry.earliest = earliest;
    entry.data     = {8'd0, photon_time[23:0]};
    entry.kind     = kind;
    script[ch].push_back(entry);
  endtask

  task automatic wait_scripts_done(int timeout_cycles);
    longint limit;
    limit = cycle + timeout_cycles;
    while ((script[0].size() + script[1].size() + script[2].size() + script[3].size() != 0
            || pending[0] || pending[1] || pending[2] || pending[3]) && cycle < limit) begin
      @(tick);
    end
    if (cycle >= limit) begin
      fail("scripted photons not taken");
    end
  endtask

  // -------------------------------------------------------------------------
  // first update latency of one photon, from the transfer edge to the port B write

  int worst_latency = 0;

  task automatic check_latency(int ch, int unsigned range);
    realtime from;
    int      latency;
    bit      found;
    from  = accepted_at[ch];
    found = 1'b0;
    foreach (rcu_tb_pkg::bank_log[k]) begin
      if (!found && rcu_tb_pkg::bank_log[k].at > from && rcu_tb_pkg::bank_log[k].channel == ch) begin
        found   = 1'b1;
        latency = int'((rcu_tb_pkg::bank_log[k].at - from) / period_ns);
        if (rcu_tb_pkg::bank_log[k].word != int'(range[10:3])
            || (range[0] ? !rcu_tb_pkg::bank_log[k].high : !rcu_tb_pkg::bank_log[k].low)) begin
          fail($sformatf("channel %0d: the first write after bin %0d went to word %0d", ch, range,
                         rcu_tb_pkg::bank_log[k].word));
        end
        if (latency > 7) begin
          fail($sformatf("channel %0d: first update written %0d cycles after acceptance", ch, latency));
        end
        if (latency > worst_latency) worst_latency = latency;
      end
    end
    if (!found) begin
      fail($sformatf("channel %0d: no port B write for bin %0d", ch, range));
    end
    rcu_tb_pkg::bank_log.delete();
  endtask

  // -------------------------------------------------------------------------
  // resets

  int repeated_writes = 0;
  int flight_writes   = 0;
  int cut_writes      = 0;
  int lost_writes     = 0;

  // a write with a reset landing in one of its cycles
  task automatic reset_in_transfer(int kind, int offset);
    logic [7:0]  address;
    logic [31:0] mask;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] got;
    bit          acked;
    bit          aborted;
    bit          unseen;
    int          waited;
    bit          core;
    bit          port;
    bit          repeated;

    core = kind != 1;
    port = kind != 0;
    if (offset % 2 == 0) begin
      address     = channel_reg(2, CH_CFG);
      mask        = 32'h007F;
      reset_value = 32'h0;
    end else begin
      address     = REG_LFSR_SEED;
      mask        = 32'hFFFF;
      reset_value = 32'hACE1;
    end
    reg_read(address, old);
    do begin
      value = random() & mask;
    end while (value == old || value == reset_value);

    @(negedge port_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = value;
    if (core) fire_core_reset(reset_offset(offset));
    if (port && kind == 1 && offset == 0) begin
      // before the port's first edge sees the request
      fire_port_reset(real'(random_range(3, 20)));
    end else if (port) begin
      fire_port_reset(reset_offset(offset));
    end

    // the master follows the protocol, and gives up when its own port is reset
    acked   = 1'b0;
    aborted = 1'b0;
    unseen  = 1'b0;
    waited  = 0;
    forever begin
      @(posedge port_clk);
      waited++;
      if (!reg_rst_n) begin
        aborted = !acked || reg_req;
        unseen  = waited == 1;
        @(negedge port_clk);
        reg_req = 1'b0;
        break;
      end
      if (reg_req && reg_ack) begin
        acked = 1'b1;
        @(negedge port_clk);
        reg_req = 1'b0;
      end else if (!reg_req && !reg_ack) begin
        break;
      end
      if (waited > 300) begin
        fail($sformatf("write of 0x%02h with a reset in cycle %0d never completed", address, offset));
        break;
      end
    end
    wait_resets_done();
    reg_req = 1'b0;

    reg_read(address, got);
    got &= mask;
    case (kind)
      0: begin
        // held until acknowledged: repeated after the reset unless it was acknowledged before
        repeated = req_at_core_reset && !ack_at_core_reset && !ack_in_flight;
        if (repeated) repeated_writes++;
        else if (ack_in_flight && !ack_at_core_reset) flight_writes++;
        else cut_writes++;
        if (got != (repeated ? value : reset_value)) begin
          fail($sformatf("core reset in cycle %0d of a write (request %0d, acknowledge %0d when it fell, %0d after): 0x%02h reads 0x%0h",
                         offset, req_at_core_reset, ack_at_core_reset, ack_in_flight, address, got));
        end
      end
      1: begin
        if (aborted && got == (old & mask)) lost_writes++;
        if (unseen ? got != (old & mask) : (got != value && !(aborted && got == (old & mask)))) begin
          fail($sformatf("port reset in cycle %0d of a write: 0x%02h reads 0x%0h, wrote 0x%0h over 0x%0h",
                         offset, address, got, value, old));
        end
      end
      default: begin
        if (got != reset_value) begin
          fail($sformatf("both resets in cycle %0d of a write: 0x%02h reads 0x%0h", offset, address, got));
        end
      end
    endcase
    reg_write(address, value);
    reg_expect(address, mask, value, "register written again after a reset");
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] threshold;

    power_up();
    offer_after_reset = 1'b1;
    wait_idle_after_clear();

    // core reset alone in mid-traffic
    configure(6000, 47, 0, 40, 0);
    start_frames(4'b1111);
    wait_frame_emissions(6 + random_range(0, 20), 6000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    cycles(random_range(5, 200));
    fire_core_reset(real'(random_range(0, 99)) * period_ns / 100.0);
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    reg_write(channel_reg(1, CH_CFG), 32'h0011);
    reg_expect(channel_reg(1, CH_CFG), 32'h7F7F, 32'h0011, "channel 1 CFG written in the first cycle after the core reset");
    reg_write(channel_reg(1, CH_CFG), 32'h0000);
    wait_idle_after_clear();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // ranges with the TDC aligned again
    run_checked_frame(4'b1111, 30);

    // port reset alone in mid-traffic, cutting a read
    configure(6000, 47, 0, 40, 0);
    start_frames(4'b1111);
    wait_frame_emissions(8, 8000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    reg_read(channel_reg(0, CH_THRESHOLD), threshold);
    @(negedge port_clk);
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = channel_reg(0, CH_PHOTONS);
    fire_port_reset(reset_offset(random_range(0, 5)));
    while (reg_rst_n && !(reg_req && reg_ack)) @(posedge port_clk);
    @(negedge port_clk);
    reg_req = 1'b0;
    wait (reg_rst_n == 1'b0);

    // a request raised and dropped inside the port reset must not land
    @(negedge port_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = channel_reg(0, CH_THRESHOLD);
    reg_wdata = 32'h2AAAA;
    @(negedge port_clk);
    reg_req = 1'b0;
    wait (reg_rst_n == 1'b1);
    reg_expect(channel_reg(0, CH_THRESHOLD), 32'h3FFFF, threshold,
               "THRESHOLD read in the first cycle after a port reset that a write was held into");
    wait_frame_emissions(40, 3000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(reports_done + 1, 3000);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // a reset in each cycle of a register write
    for (int offset = 0; offset < 10; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        reset_in_transfer(kind, offset);
      end
    end
    $display("writes cut by a core reset: %0d repeated after it, %0d acknowledged after it fell, %0d done before it; %0d lost to a port reset",
             repeated_writes, flight_writes, cut_writes, lost_writes);
    wait_idle_after_clear();

    // an acknowledge held across a core reset is not repeated
    @(negedge port_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = channel_reg(2, CH_CFG);
    reg_wdata = 32'h0055;
    while (!reg_ack) @(posedge port_clk);
    fire_core_reset(reset_offset(0));
    while (core_reset_busy) begin
      @(posedge port_clk);
      if (!reg_ack) fail("reg_ack dropped during a core reset while the request was held");
    end
    repeat (20) begin
      @(posedge port_clk);
      if (!reg_ack) fail("reg_ack dropped after a core reset while the request was held");
    end
    @(negedge port_clk);
    reg_req = 1'b0;
    repeat (8) @(posedge port_clk);
    if (reg_ack) fail("reg_ack held after the request fell");
    reg_expect(channel_reg(2, CH_CFG), 32'h7F7F, 32'h0, "CFG after a core reset cut an acknowledged write");
    wait_idle_after_clear();

    // both resets together in mid-traffic
    configure(6000, 47, 0, 40, 0);
    start_frames(4'b1111);
    wait_frame_emissions(6 + random_range(0, 20), 8000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    cycles(random_range(5, 200));
    value = random_range(0, 99);
    fire_core_reset(real'(value));
    fire_port_reset(real'(value));
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1 && reg_rst_n == 1'b1);
    reg_write(REG_EMIT_COUNT, 32'd30);
    reg_expect(REG_EMIT_COUNT, 32'hFFFF, 30, "EMIT_COUNT written in the first cycle after both resets");
    wait_idle_after_clear();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
    run_checked_frame(4'b1111, 30);
  endtask

  // -------------------------------------------------------------------------
  // histogram corners

  task automatic test_bins();
    int unsigned e;
    int unsigned t;
    int unsigned r;
    longint      c;
    logic [31:0] status;
    int          polls;

    power_up();
    for (int ch = 0; ch < 4; ch++) reg_write(channel_reg(ch, CH_THRESHOLD), 1);
    wait_idle_after_clear();

    // one hypothesis a photon: emissions further apart than the range window
    configure(4000, 300, 0, 8, 0);
    start_frames(4'b1111);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = SCRIPT;
    wait_frame_emissions(1, 8000);
    e = emissions[$].at;

    // before the frame's first emission: late
    for (int ch = 0; ch < 4; ch++) add_photon(ch, e - 5 - ch, cycle_at_age(e - 5 - ch, 36));
    wait_scripts_done(40);

    // first update latency, one photon at a time
    cycles(10);
    rcu_tb_pkg::log_writes = 1'b1;
    for (int k = 0; k < 8; k++) begin
      rcu_tb_pkg::bank_log.delete();
      t = now_tb() - 40;
      add_photon(k % 4, t, cycle);
      wait_scripts_done(20);
      cycles(14);
      check_latency(k % 4, t - e);
    end
    rcu_tb_pkg::log_writes = 1'b0;

    wait_frame_emissions(2, 1000);
    e = emissions[$].at;

    // channel 0: one bin from 2, 3, 4 and 6 photons back to back
    for (int g = 0; g < 4; g++) begin
      r = 100 + 40 * g;
      for (int n = 0; n < (g == 3 ? 6 : g + 2); n++) add_photon(0, e + r, cycle_at_age(e + r, 36));
    end

    // channel 1: both halves of one word, 1 to 4 cycles apart, in both orders
    for (int d = 1; d <= 4; d++) begin
      r = 300 + 60 * d;
      c = cycle_at_age(e + r + 1, 36);
      add_photon(1, e + r, c);
      add_photon(1, e + r + 1, c + d);
    end
    for (int d = 1; d <= 4; d++) begin
      r = 600 + 60 * d;
      c = cycle_at_age(e + r + 1, 36);
      add_photon(1, e + r + 1, c);
      add_photon(1, e + r, c + d);
    end
    c = cycle_at_age(e + 1001, 36);
    add_photon(1, e + 1000, c);
    add_photon(1, e + 1001, c + 1);
    add_photon(1, e + 1000, c + 2);

    // channel 2: one bin twice, 1 to 4 cycles apart
    for (int d = 1; d <= 4; d++) begin
      r = 200 + 50 * d;
      c = cycle_at_age(e + r, 36);
      add_photon(2, e + r, c);
      add_photon(2, e + r, c + d);
    end

    // channel 3: a burst over neighbouring words of all banks
    c = cycle_at_age(e + 916, 36);
    for (int n = 0; n < 16; n++) begin
      c += random_range(0, 2);
      add_photon(3, e + 900 + random_range(0, 15), c);
    end
    wait_scripts_done(400);

    // far echoes of the last emission, accepted at the 250 ns limit
    wait_frame_emissions(8, 3000);
    e = emissions[$].at;
    add_photon(0, e + 2048, cycle_at_age(e + 2048, 100));
    for (int ch = 0; ch < 4; ch++) add_photon(ch, e + 2047, cycle_at_age(e + 2047, 235));
    wait_scripts_done(400);

    // photons during the sweep find no history
    check_peaks_in_sweep(0, 1);
    polls = 0;
    do begin
      reg_read(channel_reg(0, CH_STATUS), status);
      polls++;
    end while (!status[0] && polls < 20);
    if (!status[0]) begin
      fail("channel 0 STATUS busy never set during the sweep");
    end
    for (int ch = 0; ch < 4; ch++) add_photon(ch, now_tb() - 40, cycle);
    wait_scripts_done(40);
    wait_reports(1, 3000);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
    $display("first update written %0d cycles after acceptance at most", worst_latency);

    // all six hypotheses of a photon in one bank: emissions exactly 400 ns apart
    configure(4000, 11 * ((emit_min + 10) / 11), 0, 12, 0);
    start_frames(4'b1111);
    for (int n = 6; n <= 11; n++) begin
      wait_frame_emissions(n, 3000);
      e = emissions[$].at;
      for (int ch = 0; ch < 4; ch++) begin
        int unsigned delta[6];
        foreach (delta[k]) delta[k] = random_range(0, 47);
        delta.sort();
        c = cycle_at_age(e + delta[5], 36);
        foreach (delta[k]) add_photon(ch, e + delta[k], c);
        burst_start[ch] = accepted[ch];
      end
      // the input buffer takes four photons before ts_ready may fall
      wait_scripts_done(100);
      for (int ch = 0; ch < 4; ch++) begin
        if (burst_span[ch] > 3) begin
          fail($sformatf("channel %0d took %0d cycles for the first four photons of a burst", ch, burst_span[ch] + 1));
        end
      end
    end
    wait_scripts_done(400);
    check_peaks_in_sweep(2, 3);
    wait_reports(2, 3000);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // emissions recorded ahead of the timebase: photons pass over one or two later entries
    configure(4000, 47, 0, 16, 199);
    start_frames(4'b1111);
    traffic[2] = FULL_LOAD;
    traffic[3] = FULL_LOAD;
    for (int n = 4; n <= 14; n++) begin
      wait_frame_emissions(n, 3000);
      t = timebase_at(emissions[$ - 1].cycle) + 190;
      c = cycle_at_age(t, 36);
      if (c < emissions[$].cycle + 8) c = emissions[$].cycle + 8;
      add_photon(0, t, c);
      t = timebase_at(emissions[$].cycle) + 100;
      add_photon(1, t, cycle_at_age(t, 36));
    end
    wait_frame_emissions(16, 3000);
    cycles(20);
    traffic[2] = OFF;
    traffic[3] = OFF;
    wait_scripts_done(400);
    check_peaks_in_sweep(3, 0);
    wait_reports(3, 3000);
    stop_frames();
    check_channels_idle(4'b1111, "after its report");
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // peak list insertions at every depth, two frames with swapped patterns
    peak_order_frame(4, 0);
    peak_order_frame(5, 1);

    one_bank_queue_frame(6);
  endtask

  // Spikes of one-hypothesis photons; a spike at bin x makes a peak at x - 1.
  // The sweep merges the peaks of bins 8w - 2 to 8w + 1 together, so spikes at
  // 8w - 1 and 8w + 1 put two peaks into the list at once. Pattern 0 inserts
  // D, then C and B together, then A: moves 0 to 2, 0 to 1, 1 to 2 and 2 to 3.
  // Pattern 1 inserts C, D, then A and B together: moves 0 to 2 and 1 to 3.
  task automatic peak_order_frame(int reports, int swap);
    int unsigned e;
    int unsigned spike[2][5] = '{'{301, 599, 601, 1001, 0}, '{401, 801, 1199, 1201, 0}};
    int          count[2][5] = '{'{5, 6, 3, 12, 0}, '{7, 5, 9, 4, 0}};
    configure(4000, 300, 0, 2, 0);
    start_frames(4'b1111);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = SCRIPT;
    wait_frame_emissions(1, 8000);
    e = emissions[$].at;
    for (int s = 0; s < 4; s++) begin
      for (int ch = 0; ch < 4; ch++) begin
        int pattern;
        pattern = (ch + swap) % 2;
        for (int n = 0; n < count[pattern][s]; n++) begin
          add_photon(ch, e + spike[pattern][s], cycle_at_age(e + spike[pattern][s], 36));
        end
      end
    end
    wait_scripts_done(3000);
    wait_reports(reports, 4000);
    stop_frames();
    check_channels_idle(4'b1111, "after its report");
    for (int ch = 0; ch < 4; ch++) begin
      check_counters(ch);
      check_peak_registers(ch);
    end
  endtask

  // Emissions 320 ns apart put every hypothesis of a photon into one bank.
  task automatic one_bank_queue_frame(int reports);
    int unsigned e;
    int unsigned t;
    int          valid;
    int          expected;
    realtime     first[4];
    realtime     limit_write;
    longint      c_probe;
    longint      accept_cycle;
    longint      write_cycle;
    int          words[$];

    configure(20000, 44, 0, 24, 0);
    start_frames(4'b1111);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = SCRIPT;
    wait_frame_emissions(lanes, 8000);
    e = emissions[$].at;

    // Admission at exactly N_LANES free entries: two photons fill bank 0's
    // queue, and a third one for bank 1 enters once N_LANES entries are free.
    valid = 0;
    for (int k = 0; k < lanes; k++) begin
      if (((e + 8 - emissions[$ - k].at) & TIME_MASK) < BINS) valid++;
    end
    // The first photon sends one lane to bank 0 at once and stores V - 1, the
    // second stores all V behind them, and bank 0's queue then loses one entry
    // a cycle. The bank 1 photon enters once N_LANES of the 2 * N_LANES
    // entries are free, 2V - N cycles after the first and never before its
    // own turn two cycles after it, and bank 1 takes its lane at once.
    expected = 2 * valid - lanes;
    if (expected < 2) expected = 2;
    rcu_tb_pkg::bank_log.delete();
    rcu_tb_pkg::log_writes = 1'b1;
    c_probe = cycle_at_age(e + 18, 36);
    add_photon(0, e + 8, c_probe);
    add_photon(0, e + 8, c_probe);
    add_photon(0, e + 18, c_probe);
    wait_scripts_done(100);
    cycles(60);
    rcu_tb_pkg::log_writes = 1'b0;
    foreach (first[b]) first[b] = -1.0;
    foreach (rcu_tb_pkg::bank_log[k]) begin
      if (rcu_tb_pkg::bank_log[k].channel == 0 && first[rcu_tb_pkg::bank_log[k].bank] < 0.0) begin
        first[rcu_tb_pkg::bank_log[k].bank] = rcu_tb_pkg::bank_log[k].at;
      end
    end
    if (first[0] < 0.0 || first[1] < 0.0) begin
      fail("channel 0: no bank 0 or bank 1 write for the admission probe");
    end else if (int'((first[1] - first[0]) / period_ns) != expected) begin
      fail($sformatf("channel 0: the bank 1 photon behind two %0d-hypothesis bank 0 photons was first written %0d cycles after them, expected %0d",
                     valid, int'((first[1] - first[0]) / period_ns), expected));
    end
    rcu_tb_pkg::bank_log.delete();

    // R14: the lane minimum from here, a full one-bank queue behind the last
    // 320 ns emission, and a photon taken 250 ns after its time behind it
    wait_frame_emissions(lanes + 2, 3000);
    limit_sent  = 1'b0;
    limit_watch = 1'b1;
    traffic[0]  = OFF;
    reg_write(REG_EMIT_BASE, 0);
    while (!limit_sent && model.open) @(tick);
    rcu_tb_pkg::log_writes = 1'b1;
    while (pending[0]) @(tick);
    accept_cycle = cycle;
    if (!limit_sent) begin
      fail("the photon at the delivery limit was never offered");
    end
    wait_frame_emissions(limit_index + 2, 200);
    cycles(80);
    rcu_tb_pkg::log_writes = 1'b0;

    // its first bin update shows when it met the history
    for (int k = 0; k < lanes && k < limit_index; k++) begin
      t = (limit_time - emissions[limit_index - 1 - k].at) & TIME_MASK;
      if (t < BINS) words.push_back(int'(t[10:3]) + 256 * int'(t[2:1]));
    end
    limit_write = -1.0;
    foreach (rcu_tb_pkg::bank_log[k]) begin
      if (limit_write < 0.0 && rcu_tb_pkg::bank_log[k].channel == 0 && rcu_tb_pkg::bank_log[k].at > accepted_at[0]) begin
        foreach (words[w]) begin
          if (words[w] == rcu_tb_pkg::bank_log[k].word + 256 * rcu_tb_pkg::bank_log[k].bank) limit_write = rcu_tb_pkg::bank_log[k].at;
        end
      end
    end
    rcu_tb_pkg::bank_log.delete();
    write_cycle = accept_cycle + longint'((limit_write - accepted_at[0]) / period_ns);
    $display("R14: photon at %0d ns taken 250 ns later with %0d valid hypotheses, first written %0d cycles after it; emissions at %0d, %0d and %0d ns, the last fired %0d cycles before that write",
             limit_time, hypotheses[0], write_cycle - accept_cycle, emissions[limit_index - 1].at,
             emissions[limit_index].at, emissions[limit_index + 1].at, write_cycle - emissions[limit_index + 1].cycle);
    if (hypotheses[0] <= 0) begin
      fail($sformatf("R14 case: the model counts %0d hypotheses for the photon at the limit", hypotheses[0]));
    end
    if (limit_write < 0.0) begin
      fail("R14 case: no update written for the photon at the limit");
    end

    wait_frame_emissions(24, 4000);
    wait_reports(reports, 4000);
    stop_frames();
    check_channels_idle(4'b1111, "after its report");
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
  endtask

  // -------------------------------------------------------------------------
  // a bin past 65,535

  task automatic test_saturate();
    power_up();
    wait_idle_after_clear();

    // Jittered emissions scatter a photon's other hypotheses, so the bin that
    // every photon hits is the one largest peak, saturated or not.
    configure(450000, 47, 16'h3F, 3700, 0);
    start_frames(4'b0001);
    wait_frame_emissions(6, 460000);
    target_range[0] = 1000;
    traffic[0]      = TARGET;
    while (model.hist[0][1000] < 65535 && model.open) @(tick);
    cycles(2000);
    traffic[0] = OFF;
    $display("bin 1000 of channel 0 saw %0d photons", target_hits[0]);
    if (target_hits[0] < 65536) begin
      fail($sformatf("only %0d photons on bin 1000 before the frame ended", target_hits[0]));
    end
    wait_reports(1, 460000);
    if (received[0][0].bin < 999 || received[0][0].bin > 1001 || received[0][0].sum < 65535) begin
      fail($sformatf("the saturated bin is not the largest peak (sum %0d at bin %0d)", received[0][0].sum, received[0][0].bin));
    end
    check_counters(0);
    check_peak_registers(0);
    $display("channel 0 peaks: %0d at %0d, %0d at %0d, %0d at %0d, %0d at %0d", received[0][0].sum, received[0][0].bin,
             received[0][1].sum, received[0][1].bin, received[0][2].sum, received[0][2].bin, received[0][3].sum, received[0][3].bin);
    check_register_map();

    // Spikes at bins 1403 and 1405 make peaks at 1402 and 1404, which the
    // sweep merges into the list together. The second one's sum has bit 14
    // set, and this frame has no other photons near them.
    stop_frames();
    configure(130000, 47, 16'h3F, 1100, 0);
    start_frames(4'b0001);
    wait_frame_emissions(6, 130000);
    target_range[0] = 1405;
    traffic[0]      = TARGET;
    while (model.hist[0][1405] < 16000 && model.open) @(tick);
    target_range[0] = 1403;
    while (model.hist[0][1403] < 1500 && model.open) @(tick);
    traffic[0] = OFF;
    wait_reports(2, 130000);
    if (received[0][0].bin != 1404 || received[0][0].sum < 16384 || received[0][1].bin != 1402) begin
      fail($sformatf("the merged pair is not the two largest peaks (sum %0d at bin %0d, sum %0d at bin %0d)",
                     received[0][0].sum, received[0][0].bin, received[0][1].sum, received[0][1].bin));
    end
    check_counters(0);
    check_peak_registers(0);
  endtask

  // -------------------------------------------------------------------------
  // REPORT_DROPS and LATE_STARTS past 65,535, FRAME_COUNT past its wrap

  // The hooks take the values at the counters' next clock edges, which come
  // only while frames run, because both clocks are gated. A value below 0
  // leaves that counter alone.
  task automatic deposit_counters(int drops, int starts, int frames);
    longint limit;
    @(negedge core_clk);
    rcu_tb_pkg::deposits_made  = 0;
    rcu_tb_pkg::deposit_drops  = drops;
    rcu_tb_pkg::deposit_starts = starts;
    rcu_tb_pkg::deposit_frames = frames;
    -> rcu_tb_pkg::deposit;
    limit = cycle + 3000;
    while (rcu_tb_pkg::deposits_made < rcu_tb_pkg::counter_hooks && cycle < limit) @(tick);
    if (rcu_tb_pkg::deposits_made < rcu_tb_pkg::counter_hooks) begin
      fail($sformatf("%0d of %0d counter deposits made within 3000 cycles", rcu_tb_pkg::deposits_made,
                     rcu_tb_pkg::counter_hooks));
    end
  endtask

  task automatic wait_frame_start(int timeout_cycles);
    int     started;
    longint limit;
    started = frames_seen;
    limit   = cycle + timeout_cycles;
    while (frames_seen == started && cycle < limit) @(tick);
    if (frames_seen == started) begin
      fail($sformatf("no frame started within %0d cycles after frame %0d", timeout_cycles, started));
    end
  endtask

  // The counters read after a frame start. LATE_STARTS and FRAME_COUNT follow
  // from the frames started since the counts given, and REPORT_DROPS may step
  // once, for the report before this frame.
  task automatic read_counters(int unsigned starts_from, int unsigned frames_from, inout int unsigned drops);
    logic [31:0] value;
    int          started;
    started = frames_seen;
    reg_read(REG_LATE_STARTS, value);
    if (value[15:0] != error_count(longint'(starts_from) + started - 1)) begin
      fail($sformatf("LATE_STARTS reads %0d after frame %0d, expected %0d", value[15:0], started,
                     error_count(longint'(starts_from) + started - 1)));
    end
    reg_read(REG_FRAME_COUNT, value);
    if (value[15:0] != ((frames_from + started) & 16'hFFFF)) begin
      fail($sformatf("FRAME_COUNT reads %0d after frame %0d, expected %0d", value[15:0], started,
                     (frames_from + started) & 16'hFFFF));
    end
    reg_read(REG_REPORT_DROPS, value);
    if (value[15:0] != drops && value[15:0] != error_count(longint'(drops) + 1)) begin
      fail($sformatf("REPORT_DROPS went from %0d to %0d in frame %0d", drops, value[15:0], started));
    end
    drops = value[15:0];
    if (frames_seen != started) begin
      fail($sformatf("frame %0d started while the counters were read", frames_seen));
    end
  endtask

  // no more timer restarts, then every stored report out
  task automatic drain_reports();
    longint quiet;
    reg_write(REG_FRAME_PERIOD, 200000);
    quiet = cycle;
    while (cycle - quiet < 3000) begin
      @(tick);
      if (last_fire > quiet - tail_cycles) quiet = cycle;
    end
    pt_ready_percent = 100;
    quiet = cycle;
    while (cycle - quiet < 1500) begin
      @(tick);
      if (pt_valid) quiet = cycle;
    end
    reg_expect(REG_PT_LEVEL, 32'h3FF, 0, "PT_LEVEL after the drain");
    stop_frames();
  endtask

  task automatic test_counter_saturation();
    int unsigned drops_from;
    int unsigned starts_from;
    int unsigned frames_from;
    int unsigned drops;
    bit          saw_65534;
    int          dropped;
    int          written;

    // a core reset ends whatever ran before
    fire_core_reset(real'(random_range(0, 99)) * period_ns / 100.0);
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    written = headers;
    wait_idle_after_clear();

    // Three events short of 65,535, and FRAME_COUNT two frames short of its
    // wrap. Sign-off's runs bind no hook, and there the counters run from 0,
    // so only the per-frame fields saturate.
    if (rcu_tb_pkg::counter_hooks == 2) begin
      drops_from  = 65533;
      starts_from = 65533;
      frames_from = 65534;
      $display("counter deposit: 2 of the 2 hooks bound");
    end else begin
      drops_from  = 0;
      starts_from = 0;
      frames_from = 0;
      $display("no deposit: %0d of the 2 hooks bound, so u_merger.report_drops and u_sequencer.late_starts count from 0",
               rcu_tb_pkg::counter_hooks);
    end
    frame_number_start = frames_from;

    // Frames longer than the frame period into a receiver that takes nothing:
    // every start after the first waits for the report before it, and once
    // the point buffer is full every report is dropped, 260 or more in a row.
    pt_ready_percent    = 0;
    delays_expected     = 1'b1;
    every_start_delayed = 1'b1;
    header_drops_top    = 0;
    header_delays_top   = 0;
    configure(400, 47, 0, 1, 0);
    start_frames(4'b1111);
    wait_frame_start(3000);

    // The deposits land in the first frame's tail, where the sequencer's
    // clock ticks and its counters stand still, and at the start of its
    // report, which fits, so no count is lost.
    if (rcu_tb_pkg::counter_hooks == 2) begin
      deposit_counters(drops_from, starts_from + frames_seen - 1, frames_from + frames_seen);
    end
    drops     = drops_from;
    saw_65534 = 1'b0;
    while (frames_seen < 300) begin
      wait_frame_start(3000);
      read_counters(starts_from, frames_from, drops);
      if (drops == 65534) saw_65534 = 1'b1;

      // the register-port reset leaves both counters alone
      if (frames_seen == 100) begin
        fire_port_reset(real'(random_range(3, 40)));
        wait_resets_done();
        reg_expect(REG_REPORT_DROPS, 32'hFFFF, drops, "REPORT_DROPS after a register-port reset");
        reg_expect(REG_LATE_STARTS, 32'hFFFF, error_count(longint'(starts_from) + frames_seen - 1),
                   "LATE_STARTS after a register-port reset");
      end
    end
    if (rcu_tb_pkg::counter_hooks == 2 && (!saw_65534 || drops != 65535)) begin
      fail($sformatf("REPORT_DROPS %s 65,534 and reads %0d after 300 frames", saw_65534 ? "read" : "never read", drops));
    end

    // the receiver takes records again, and the next report that fits is written
    pt_ready_percent = 100;
    for (int n = 0; n < 3; n++) begin
      wait_frame_start(3000);
      read_counters(starts_from, frames_from, drops);
    end
    drain_reports();
    written = headers - written;
    dropped = frames_seen - written;
    $display("%0d frames, %0d reports written, %0d dropped, headers counted up to %0d drops and %0d delayed starts",
             frames_seen, written, dropped, header_drops_top, header_delays_top);
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, error_count(longint'(drops_from) + dropped), "REPORT_DROPS after the drain");
    reg_expect(REG_LATE_STARTS, 32'hFFFF, error_count(longint'(starts_from) + frames_seen - 1), "LATE_STARTS after the drain");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF, (frames_from + frames_seen) & 16'hFFFF, "FRAME_COUNT after the drain");
    if (dropped < 256 || header_drops_top != 255 || header_delays_top != 255) begin
      fail($sformatf("%0d reports dropped, header fields up to %0d drops and %0d delayed starts, expected both at 255",
                     dropped, header_drops_top, header_delays_top));
    end

    // the core reset clears them, and they count again from 0
    fire_core_reset(real'(random_range(0, 99)) * period_ns / 100.0);
    wait (rst_n == 1'b0);
    wait (rst_n == 1'b1);
    written = headers;
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, 0, "REPORT_DROPS after the core reset");
    reg_expect(REG_LATE_STARTS, 32'hFFFF, 0, "LATE_STARTS after the core reset");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF, 0, "FRAME_COUNT after the core reset");
    wait_idle_after_clear();
    pt_ready_percent = 0;
    configure(400, 47, 0, 1, 0);
    start_frames(4'b1111);
    drops = 0;
    while (drops < 2 && frames_seen < 60) begin
      wait_frame_start(3000);
      read_counters(0, 0, drops);
    end
    drain_reports();
    dropped = frames_seen - (headers - written);
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, dropped, "REPORT_DROPS counted again after the core reset");
    reg_expect(REG_LATE_STARTS, 32'hFFFF, frames_seen - 1, "LATE_STARTS counted again after the core reset");
    if (dropped < 2) begin
      fail($sformatf("%0d reports dropped after the core reset, the case needs 2", dropped));
    end
    delays_expected     = 1'b0;
    every_start_delayed = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // test_mode: every register on scan_clk, the resets straight from the pins

  task automatic test_scan_clock();
    scan_clocked = 1'b1;
    test_mode    = 1'b1;
    period_ns    = scan_period_ns;
    power_up();
    if (zero_delay != 0) begin
      fail($sformatf("with test_mode the core left reset %0d cycles after its pin", zero_delay));
    end
    check_id_and_defaults();
    reg_write(channel_reg(1, CH_THRESHOLD), 9);
    reg_expect(channel_reg(1, CH_THRESHOLD), 32'h3FFFF, 9, "THRESHOLD written on scan_clk");
    wait_idle_after_clear();
    run_checked_frame(4'b1111, 12);
    cycles(20);
    check_sram_clocks(64, "with test_mode, the channels stopped and the merger idle");
  endtask

  // -------------------------------------------------------------------------
  // frame sequence: stopped channels, filter, enables between frames, point buffer full

  task automatic test_frames();
    logic [31:0] value;
    int          accepted_before;
    int          frames_before;
    int          reports_before;
    int          checked_before;
    int          started;
    longint      quiet;

    power_up();
    wait_idle_after_clear();

    // channels 1 and 3 stopped; channel 2 filters pixels; some photons flagged lost
    for (int ch = 0; ch < 4; ch++) reg_write(channel_reg(ch, CH_THRESHOLD), 3);
    reg_write(channel_reg(2, CH_CFG), 32'h0F05);
    pixel_random[2] = 1;
    tdc_lost_every  = 5;
    configure(6000, 20, 15, 24, 0);
    start_frames(4'b0101);
    wait_frame_emissions(6, 8000);
    traffic[0] = FULL_LOAD;
    traffic[2] = FULL_LOAD;

    // photons to a stopped channel are taken and not counted
    traffic[1] = SCRIPT;
    accepted_before = accepted[1];
    for (int n = 0; n < 10; n++) add_photon(1, now_tb() - 40, cycle + 5 * n, STOPPED);
    wait_scripts_done(200);
    if (accepted[1] - accepted_before != 10 || ts_ready[1] != 1'b1) begin
      fail("a stopped channel did not take the photons offered to it");
    end

    // registers of a stopped channel
    reg_write(channel_reg(3, CH_THRESHOLD), 7);
    reg_expect(channel_reg(3, CH_THRESHOLD), 32'h3FFFF, 7, "THRESHOLD of a stopped channel");
    reg_expect(channel_reg(3, CH_PHOTONS), '1, 0, "PHOTONS of a stopped channel");
    reg_expect(channel_reg(3, CH_STATUS), 32'h1, 0, "STATUS of a stopped channel");
    reg_expect(channel_reg(1, CH_PHOTONS), '1, 0, "PHOTONS of a stopped channel offered photons");

    wait_frame_emissions(24, 3000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(1, 3000);
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // all channels from the next frame, the stopped ones cleared first
    reg_write(REG_CTRL, {23'd0, 1'b0, 4'b1111, 2'b00, 1'b1, 1'b1});
    pixel_random[2] = 0;
    tdc_lost_every  = 0;
    wait_frame_emissions(6, 8000);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = FULL_LOAD;
    wait_frame_emissions(24, 3000);
    cycles(20);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    wait_reports(2, 3000);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // short frames into a receiver that takes nothing: the point buffer fills
    pt_ready_percent = 0;
    delays_expected  = 1'b1;
    frames_before  = frames_seen;
    configure(400, 47, 0, 2, 0);
    start_frames(4'b1111);
    for (int ch = 0; ch < 4; ch++) traffic[ch] = SCRIPT;
    while (frames_seen - frames_before < 34) begin
      started = frames_seen;
      while (frames_seen == started) @(tick);
      for (int ch = 0; ch < 4; ch++) begin
        int unsigned t;
        t = emissions[0].at + echo_range[ch][frames_seen % 4];
        for (int n = 0; n <= ch; n++) add_photon(ch, t, cycle_at_age(t, 36));
      end
    end
    reg_read(REG_PT_LEVEL, value);
    if (value[9:0] < 495 || value[9:0] > 512) begin
      fail($sformatf("PT_LEVEL %0d with the receiver stalled for 34 frames", value[9:0]));
    end
    reg_read(REG_REPORT_DROPS, value);
    if (value[15:0] == 0) begin
      fail("no report dropped with the point buffer full");
    end

    // no more timer restarts, then drain
    reg_write(REG_FRAME_PERIOD, 200000);
    quiet = cycle;
    while (cycle - quiet < 3000) begin
      @(tick);
      if (last_fire > quiet - tail_cycles) quiet = cycle;
    end
    for (int ch = 0; ch < 4; ch++) traffic[ch] = OFF;
    pt_ready_percent = 70;
    quiet = cycle;
    while (cycle - quiet < 1500) begin
      @(tick);
      if (pt_valid) quiet = cycle;
    end
    reg_expect(REG_PT_LEVEL, 32'h3FF, 0, "PT_LEVEL after the drain");
    reg_expect(REG_FRAME_COUNT, 32'hFFFF, frames_seen, "FRAME_COUNT");
    reg_expect(REG_REPORT_DROPS, 32'hFFFF, error_count(frames_seen - headers), "REPORT_DROPS");
    reg_read(REG_LATE_STARTS, value);
    if (value[15:0] < delayed_sum || value[15:0] > delayed_sum + frames_seen - (last_header - frame_base) || value[15:0] == 0) begin
      fail($sformatf("LATE_STARTS %0d, headers counted %0d delayed starts", value[15:0], delayed_sum));
    end
    if (dropped_sum > frames_seen - headers) begin
      fail($sformatf("headers count %0d dropped reports, %0d were", dropped_sum, frames_seen - headers));
    end
    $display("%0d frames, %0d reports, %0d dropped, %0d delayed starts", frames_seen, headers, frames_seen - headers, value[15:0]);
    stop_frames();
    for (int ch = 0; ch < 4; ch++) check_counters(ch);

    // channel 3 alone, so its first peak word is offered while the merger waits for it
    pt_ready_percent = 100;
    run_checked_frame(4'b1000, 8);

    // channel 0 joins in the next frame, and its clear pass is the only one
    frames_before = frames_seen;
    reports_before = reports_done;
    configure(3000, 47, 0, 8, 0);
    start_frames(4'b1000);
    wait_frame_emissions(1, 4000);
    start_frames(4'b1001);
    quiet = cycle;
    while (frames_seen - frames_before < 2 && cycle - quiet < 10000) @(tick);
    stop_frames();
    wait_reports(reports_before + 2, 8000);

    // Frames that wait for their reports, into a backlog that the reader
    // drains without a pause while channel 3's peaks are collected, so the
    // writer sometimes waits a cycle for the reader at a report's last
    // record. Which records meet the reader depends on the parity of both
    // pointers, so the window moves by a cycle every second frame.
    pt_ready_percent = 0;
    frames_before  = frames_seen;
    reports_before = reports_done;
    checked_before = starts_after_report;
    configure(400, 47, 0, 2, 0);
    start_frames(4'b1111);
    for (int n = 0; n < 16; n++) begin
      started = frames_seen;
      while (frames_seen == started) @(tick);
      if (n >= 10) begin
        wait_until(last_fire + 1240 + (n / 2) % 2);
        pt_ready_percent = 100;
        cycles(36);
        pt_ready_percent = 0;
      end
    end
    started = frames_seen - frames_before;
    stop_frames();
    pt_ready_percent = 100;
    quiet = cycle;
    while ((reports_done - reports_before < frames_seen - frames_before || cycle - last_fire < 3000)
           && cycle - quiet < 8000) begin
      @(tick);
    end
    if (reports_done - reports_before != frames_seen - frames_before) begin
      fail($sformatf("%0d reports for %0d frames that waited for each other", reports_done - reports_before,
                     frames_seen - frames_before));
    end
    if (starts_after_report - checked_before < started - 1) begin
      fail($sformatf("%0d of %0d frame starts behind a report were checked", starts_after_report - checked_before,
                     started - 1));
    end

    // a stopped channel's history across a timebase period
    stopped_history();
  endtask

  // -------------------------------------------------------------------------
  // stopped channel: the emissions that register reads let into its history

  always @(negedge core_clk) begin
    if (window_watch) window_step();
  end

  // One edge of the watched channel's clock, seen as a count at its bank 0
  // SRAM. Stage 1 takes the buffered photon against the history as it was
  // before the edge, the edge pushes the emission that the channel registered
  // at its previous edge, and the channel registers em_valid and the photon
  // offered at this edge.
  function automatic void window_step();
    int unsigned count;
    count = rcu_tb_pkg::clock_edges[window_sram];
    if (count != window_count) begin
      window_count = count;
      if (cycle != window_edge_at + 1) window_open_at = cycle;
      window_edge_at = cycle;
      if (window_buffered) begin
        window_hypotheses = model.photon_on(window_channel, window_photon, window_history);
        window_lanes      = model.last_lanes;
        window_buffered   = 1'b0;
        window_taken++;
      end
      if (window_em_valid) begin
        window_history.push_back(window_em_time);
        if (window_history.size() > model.hist_depth) void'(window_history.pop_front());
      end
      window_em_valid = window_laser;
      if (window_laser) begin
        window_em_time = window_laser_time;
        window_caught.push_back(cycle);
      end
      if (window_transfer) begin
        window_buffered = 1'b1;
        window_photon   = window_transfer_data;
      end
    end
    window_laser    = 1'b0;
    window_transfer = 1'b0;
  endfunction

  function automatic longint cycle_at_time(realtime t);
    return longint'($floor(t / period_ns + 0.5));
  endfunction

  // signed distance between two times modulo 2^24 ns
  function automatic int time_after(int unsigned t, int unsigned origin);
    int unsigned difference;
    difference = (t - origin) & TIME_MASK;
    return difference[23] ? int'(difference) - (1 << 24) : int'(difference);
  endfunction

  function automatic longint window_emission_cycle(int index);
    return window_first_cycle + longint'(index) * 55;
  endfunction

  function automatic int unsigned window_emission_time(int index);
    return (window_first_time + 400 * index) & TIME_MASK;
  endfunction

  // One read of the watched channel. Its clock window of seven edges must
  // start at most six cycles before the target cycle and not after it. The
  // delay from the request to the window is measured at every read, because
  // reg_clk drifts against clk.
  task automatic window_read(longint target);
    logic [31:0] ignored;
    do @(negedge port_clk);
    while (cycle_at_time($realtime + REG_PERIOD_NS) + window_latency < target - 6);
    reg_read(channel_reg(window_channel, CH_THRESHOLD), ignored);
    if (window_open_at > reg_first) window_latency = int'(window_open_at - reg_first);
  endtask

  // a read between two emissions, which must take neither
  task automatic window_quiet_read(int index);
    int seen;
    seen = window_caught.size();
    window_read(window_emission_cycle(index) + 30);
    if (window_caught.size() != seen) begin
      fail($sformatf("a read between emissions %0d and %0d took one", index, index + 1));
    end
  endtask

  // reads on every second emission from the first until one is taken
  task automatic window_catch(int first, int last, output int index);
    int seen;
    index = -1;
    for (int k = first; k <= last && index < 0; k += 2) begin
      seen = window_caught.size();
      window_read(window_emission_cycle(k));
      if (window_caught.size() != seen) begin
        if (window_caught.size() != seen + 1 || window_caught[$] != window_emission_cycle(k)) begin
          fail($sformatf("a read placed on emission %0d took the emission of cycle %0d", k, window_caught[$]));
        end
        index = k;
      end
    end
    if (index < 0) begin
      fail($sformatf("no read took one of emissions %0d to %0d", first, last));
    end
  endtask

  // Channel 2 stays stopped through one frame of 42,050 emissions, 55 cycles
  // apart (400 ns, eight reg_clk periods). Reads let emissions A, C and D into
  // its history and, one timebase period (2^24 ns) later, E1 and E0. A is
  // then back in range of a photon, behind C and D, which are not, so the
  // photon has lanes 0, 1 and 4 valid. Its bins are equal modulo 8, so they
  // share a bank, and lanes 1 and 4 go through the queue.
  task automatic stopped_history();
    int          a;
    int          c;
    int          d;
    int          e1;
    int          e0;
    int          wrap;
    int          after_e1;
    int          after_e0;
    int          start;
    int          low;
    int          high;
    int          age_low;
    int          age_high;
    int          age;
    int          writes;
    int          reports_before;
    int unsigned a_time;
    int unsigned photon_time;
    logic [6:0]  pixel;
    longint      opened;

    // the channel's clock, as its bank 0 SRAM sees it
    rcu_tb_pkg::count_edges = 1'b1;
    foreach (rcu_tb_pkg::clock_edges[name]) begin
      if (rcu_tb_pkg::names(name, $sformatf("u_chan%0d|u_bank0", window_channel))) window_sram = name;
    end
    if (window_sram == "") begin
      fail($sformatf("no bank 0 SRAM of channel %0d", window_channel));
      return;
    end
    window_count = rcu_tb_pkg::clock_edges[window_sram];
    window_watch = 1'b1;
    reports_before = reports_done;

    configure(2400000, 55, 0, 42050, 0);
    start_frames(4'b0000);
    wait_frame_emissions(1, 20000);
    window_first_cycle = emissions[0].cycle + 1;
    window_first_time  = emissions[0].at;

    // A, C and D
    window_quiet_read(1);
    window_quiet_read(3);
    window_catch(6, 20, a);
    window_catch(a + 8, a + 20, c);
    window_catch(c + 2, c + 14, d);
    a_time = window_emission_time(a);

    // E1 and E0 around A's time one period later
    wrap = a + ((1 << 24) - 600) / 400;
    wait_until(window_emission_cycle(wrap - 12));
    window_quiet_read(wrap - 10);
    window_quiet_read(wrap - 8);
    window_catch(wrap, wrap + 4, e1);
    after_e1 = time_after(window_emission_time(e1), a_time);
    window_catch(e1 + 2, e1 + 4, e0);
    after_e0 = time_after(window_emission_time(e0), a_time);
    $display("stopped channel %0d took emissions %0d, %0d and %0d, then %0d and %0d at %0d and %0d ns from A's time",
             window_channel, a, c, d, e1, e0, after_e1, after_e0);

    // The photon goes into the next window, between emissions, at its third
    // edge. Its time must put E0, E1 and A in range.
    rcu_tb_pkg::bank_log.delete();
    rcu_tb_pkg::log_writes  = 1'b1;
    traffic[window_channel] = SCRIPT;
    opened = window_open_at;
    fork
      window_read(window_emission_cycle(e0 + 1) + 30);
      begin
        while (window_open_at == opened) @(tick);
        low      = after_e0 > 0 ? after_e0 : 0;
        high     = after_e1 < 0 ? after_e1 + 2047 : 2047;
        start    = time_after(timebase_at(cycle + 2), a_time);
        age_low  = start - high > 35 ? start - high : 35;
        age_high = start - low < 245 ? start - low : 245;
        if (age_low > age_high) begin
          fail($sformatf("no photon time fits E1 at %0d and E0 at %0d ns from A's time", after_e1, after_e0));
        end
        age         = (age_low + age_high) / 2;
        photon_time = (a_time + start - age) & TIME_MASK;
        pixel       = 7'(model.pixel_match[window_channel]);
        script[window_channel].push_back('{cycle, {1'b0, pixel, photon_time[23:0]}, WINDOW});
      end
    join
    for (int k = 3; k <= 7; k += 2) window_quiet_read(e0 + k);
    rcu_tb_pkg::log_writes  = 1'b0;
    traffic[window_channel] = OFF;

    // each valid lane written once
    $display("photon at %0d ns from A's time: %0d taken, lanes %b, %0d hypotheses",
             time_after(photon_time, a_time), window_taken, window_lanes, window_hypotheses);
    if (window_taken != 1 || window_lanes != 8'b0001_0011) begin
      fail($sformatf("%0d photons taken, lanes %b; the case needs one with lanes 0, 1 and 4", window_taken,
                     window_lanes));
    end
    writes = 0;
    foreach (rcu_tb_pkg::bank_log[k]) begin
      if (rcu_tb_pkg::bank_log[k].channel == window_channel) writes++;
    end
    if (writes != window_hypotheses) begin
      fail($sformatf("%0d bank writes in channel %0d for %0d hypotheses", writes, window_channel, window_hypotheses));
    end
    for (int lane = 0; lane < 8; lane++) begin
      int unsigned bin;
      bit          found;
      bin   = model.last_bins[lane];
      found = 1'b0;
      foreach (rcu_tb_pkg::bank_log[k]) begin
        if (rcu_tb_pkg::bank_log[k].channel == window_channel && rcu_tb_pkg::bank_log[k].bank == int'(bin[2:1])
            && rcu_tb_pkg::bank_log[k].word == int'(bin[10:3])
            && (bin[0] ? rcu_tb_pkg::bank_log[k].high : rcu_tb_pkg::bank_log[k].low)) begin
          found = 1'b1;
        end
      end
      if (window_lanes[lane] && !found) begin
        fail($sformatf("lane %0d's bin %0d was not written in channel %0d", lane, bin, window_channel));
      end
    end
    for (int ch = 0; ch < 4; ch++) check_counters(ch);
    window_watch = 1'b0;
    rcu_tb_pkg::count_edges = 1'b0;

    // the frame runs out and reports no channel
    stop_frames();
    wait_reports(reports_before + 1, 55 * (42050 - e0) + 4000);
  endtask


  // -------------------------------------------------------------------------
  // a photon that waits behind a full queue while later emissions come in

  // Offers on link 0 around the 8th emission E of the case, whenever ts_ready
  // is 1. Positions count cycles from the 8th laser_trig to the transfer.
  function automatic void feed_step();
    longint      position;
    int          now;
    int          photon;
    int unsigned photon_time;
    position = cycle - feed_origin;
    now      = time_after(timebase_at(cycle + 1), feed_base);
    photon_time = 0;
    case (feed_mode)
      FEED_FILL: begin
        // the next multiple of 8 ns above E that is taken 31 to 60 ns after its time
        if (position < 34 || position > 56) return;
        photon = feed_last + 8;
        while (now - photon > 60) photon += 8;
        if (now - photon < 31 || photon > 120) return;
        feed_last   = photon;
        photon_time = (feed_base + photon) & TIME_MASK;
        feed_count++;
        if (feed_count == feed_fill) feed_mode = FEED_WAIT;
      end
      FEED_WAIT: begin
        if (position < 57) return;
        photon_time = (feed_base - 1) & TIME_MASK;
        feed_mode   = FEED_FOLLOW;
        feed_count  = 0;
      end
      FEED_FOLLOW: begin
        if (feed_count >= feed_followers) return;
        photon_time = (timebase_at(cycle + 1) - 40) & TIME_MASK;
        feed_count++;
      end
      default: return;
    endcase
    next_data[0]    = {8'd0, photon_time[23:0]};
    pending_kind[0] = RUNNING;
    pending[0]      = 1'b1;
    offered_at[0]   = cycle;
  endfunction

  // Channel 0 alone, EMIT_OFFSET 199, emissions 320 ns apart up to the 8th
  // and at the lane minimum after it. Nine seven-hypothesis bank 0 photons
  // fill the queue and the input buffer, and a photon 1 ns before E is taken
  // behind them. It reaches the hypothesis stage after the 10th emission is
  // recorded, so the 8th, 9th and 10th entries are later than it and its six
  // valid hypotheses start at the fourth newest entry. Four photons that
  // follow it refill the buffer at every pop, so their transfers show when it
  // left the buffer.
  task automatic test_history_wait();
    int          reports_before;
    int unsigned late_before;
    int unsigned photon_time;
    int          age;
    int          position;
    int          compared;
    int          tenth;
    bit          base_done;
    feed_entry_t waiting;

    power_up();
    wait_idle_after_clear();
    reports_before = reports_done;
    late_before    = model.late[0];
    configure(4000, 44, 0, 16, 199);
    start_frames(4'b0001);
    traffic[0] = OFF;
    wait_frame_emissions(7, 8000);
    base_done = 1'b0;
    fork
      begin
        reg_write(REG_EMIT_BASE, emit_min);
        base_done = 1'b1;
      end
    join_none
    wait_frame_emissions(8, 200);
    feed_origin = emissions[7].cycle;
    feed_base   = emissions[7].at;
    feed_log.delete();
    feed_ready.delete();
    feed_count = 0;
    feed_last  = 0;
    rcu_tb_pkg::bank_log.delete();
    rcu_tb_pkg::log_writes = 1'b1;
    feed_mode = FEED_FILL;
    wait_until(feed_origin + 140);
    feed_mode = FEED_OFF;
    rcu_tb_pkg::log_writes = 1'b0;
    while (!base_done) @(tick);

    // emissions 7 to 10: 320 ns, then the lane minimum twice
    if (emissions.size() < 10 || emissions[7].cycle - emissions[6].cycle != 44
        || emissions[8].cycle - emissions[7].cycle != emit_min || emissions[9].cycle - emissions[8].cycle != emit_min) begin
      fail("history wait: emissions 7 to 10 are not 44, then the lane minimum twice, cycles apart");
      return;
    end
    tenth = int'(emissions[9].cycle - feed_origin);

    foreach (feed_log[k]) begin
      $display("case photon %0d: taken in cycle %0d at E + %0d ns, %0d ns after its time, %0d hypotheses", k,
               feed_log[k].cycle - feed_origin - 1, time_after(feed_log[k].data[23:0], feed_base),
               time_after(timebase_at(feed_log[k].cycle), feed_log[k].data[23:0]), feed_log[k].hypotheses);
    end

    // nine photons in cycles 34 to 56, each with seven hypotheses in bank 0
    if (feed_log.size() != feed_fill + 1 + feed_followers) begin
      fail($sformatf("history wait: %0d photons taken, the case takes %0d", feed_log.size(), feed_fill + 1 + feed_followers));
      return;
    end
    for (int k = 0; k < feed_fill; k++) begin
      position = int'(feed_log[k].cycle - feed_origin) - 1;
      age      = time_after(timebase_at(feed_log[k].cycle), feed_log[k].data[23:0]);
      if (position < 34 || position > 56 || age < 31 || age > 60 || feed_log[k].hypotheses != lanes) begin
        fail($sformatf("history wait: photon %0d taken in cycle %0d, %0d ns after its time, with %0d hypotheses",
                       k, position, age, feed_log[k].hypotheses));
      end
    end

    // the waiting photon: from cycle 57, within the delivery limit, into a full buffer
    waiting  = feed_log[feed_fill];
    position = int'(waiting.cycle - feed_origin) - 1;
    age      = time_after(timebase_at(waiting.cycle), waiting.data[23:0]);
    if (waiting.data[23:0] != ((feed_base - 1) & TIME_MASK) || position < 57 || age > 250) begin
      fail($sformatf("history wait: the photon before E was taken in cycle %0d, %0d ns after its time", position, age));
    end
    if (!feed_ready.exists(waiting.cycle + 1 - feed_origin) || feed_ready[waiting.cycle + 1 - feed_origin]) begin
      fail("history wait: ts_ready stayed 1 after the photon before E, so the input buffer was not full");
    end

    // Each follower is taken one edge after a pop, and the fourth pop takes
    // the waiting photon. It is compared in the cycle before that edge, which
    // must come after the 10th emission has passed the channel's input
    // register and entered the history, two edges after its laser_trig cycle.
    compared = int'(feed_log[feed_fill + feed_followers].cycle - feed_origin) - 2;
    $display("history wait: photon at E - 1 taken in cycle %0d, %0d ns after its time, compared in cycle %0d; 10th laser_trig in cycle %0d; model: %0d hypotheses",
             position, age, compared, tenth, waiting.hypotheses);
    if (compared < tenth + 2) begin
      fail($sformatf("history wait: the photon was compared in cycle %0d, before the 10th emission was recorded (laser_trig in cycle %0d)",
                     compared, tenth));
    end
    if (compared - position > 4 * lanes + 2) begin
      fail($sformatf("history wait: the photon waited %0d cycles, more than the worst wait of %0d", compared - position,
                     4 * lanes + 2));
    end

    // its six bins, written after it was taken
    if (waiting.hypotheses != 6) begin
      fail($sformatf("history wait: the model gives the photon %0d hypotheses, the case needs 6", waiting.hypotheses));
    end
    for (int k = 6; k >= 1; k--) begin
      int unsigned bin;
      bit          found;
      bin   = (waiting.data[23:0] - emissions[7 - k].at) & TIME_MASK;
      found = 1'b0;
      foreach (rcu_tb_pkg::bank_log[w]) begin
        if (rcu_tb_pkg::bank_log[w].channel == 0 && rcu_tb_pkg::bank_log[w].bank == int'(bin[2:1])
            && rcu_tb_pkg::bank_log[w].word == int'(bin[10:3]) && rcu_tb_pkg::bank_log[w].high
            && cycle_at_time(rcu_tb_pkg::bank_log[w].at) > waiting.cycle) begin
          found = 1'b1;
        end
      end
      if (bin >= BINS || !found) begin
        fail($sformatf("history wait: bin %0d of the photon before E was not updated", bin));
      end
    end
    rcu_tb_pkg::bank_log.delete();

    reg_expect(channel_reg(0, CH_LATE), '1, late_before, "channel 0 LATE after the waiting photon");
    if (model.late[0] != late_before) begin
      fail($sformatf("history wait: the model counts %0d photons late", model.late[0] - late_before));
    end
    wait_reports(reports_before + 1, 8000);
    stop_frames();
    check_counters(0);
    check_peak_registers(0);
  endtask

  // -------------------------------------------------------------------------
  // counter reads of a channel whose clock stopped with events on their way

  // Channel 0's clock edges, as its bank 0 SRAM sees them. A photon can be
  // armed for a given edge of the next window that a register access opens.
  bit           gate_watch      = 1'b0;
  string        gate_sram       = "";
  int unsigned  gate_count      = 0;
  longint       gate_last       = -1;
  longint       gate_open       = -1;
  bit           gate_armed      = 1'b0;
  int           gate_edge       = 0;
  bit           gate_lost       = 1'b0;
  photon_kind_t gate_kind       = LATE_ONLY;
  longint       gate_offered_at = -1;
  longint       gate_offer_open = -1;

  function automatic void gate_step();
    int unsigned count;
    int unsigned photon_time;
    count = rcu_tb_pkg::clock_edges[gate_sram];
    if (count != gate_count) begin
      gate_count = count;
      if (cycle != gate_last + 1) gate_open = cycle;
      gate_last = cycle;
      if (gate_armed && cycle - gate_open == gate_edge - 2 && !pending[0]) begin
        photon_time     = (timebase_at(cycle + 1) - 60) & TIME_MASK;
        next_data[0]    = {gate_lost, 7'd0, photon_time[23:0]};
        pending_kind[0] = gate_kind;
        pending[0]      = 1'b1;
        offered_at[0]   = cycle;
        gate_offered_at = cycle + 1;
        gate_offer_open = gate_open;
        gate_armed      = 1'b0;
      end
    end
  endfunction

  task automatic add_word(int ch, logic [31:0] data, longint earliest, photon_kind_t kind);
    scripted_t entry;
    entry.earliest = earliest;
    entry.data     = data;
    entry.kind     = kind;
    script[ch].push_back(entry);
  endtask

  // a counter read twice, both reads against the model
  task automatic counter_twice(logic [4:0] offset, int unsigned want, string what);
    reg_expect(channel_reg(0, offset), '1, want, $sformatf("channel 0 %s at the first read after its clock stopped", what));
    reg_expect(channel_reg(0, offset), '1, want, $sformatf("channel 0 %s at the second read", what));
  endtask

  function automatic int unsigned model_count(logic [4:0] offset);
    case (offset)
      CH_PHOTONS:  return model.photons[0];
      CH_LATE:     return model.late[0];
      CH_FILTERED: return model.filtered[0];
      CH_TDC_LOST: return model.tdc_lost[0];
      default:     return model.updates[0];
    endcase
  endfunction

  // Channel 0 runs frames of four emissions. Its root gate closes some
  // cycles after the sweep, and a first frame shows how many after the last
  // laser_trig. In each later frame a photon 60 ns old is taken at the gate's
  // last edge (for LATE, one edge earlier, so that its late event is the one
  // on its way), and the counter under test is the first register of the
  // channel read after that. Then channel 0 is stopped, and photons are taken
  // at the last edge of a register access window.
  task automatic test_stopped_counters();
    logic [4:0]  first_read[4] = '{CH_PHOTONS, CH_TDC_LOST, CH_LATE, CH_FILTERED};
    string       first_name[4] = '{"PHOTONS", "TDC_LOST", "LATE", "FILTERED"};
    longint      last;
    longint      photon_edge;
    longint      opened;
    int          gap;
    int          frames_before;
    int          length;
    int unsigned photon_time;
    logic [31:0] data;
    logic [31:0] ignored;
    int          caught;
    int          reports_before;

    power_up();
    wait_idle_after_clear();

    gate_sram = "";
    foreach (rcu_tb_pkg::clock_edges[name]) begin
      if (rcu_tb_pkg::names(name, "u_chan0|u_bank0")) gate_sram = name;
    end
    if (gate_sram == "") begin
      fail("no bank 0 SRAM of channel 0");
      return;
    end
    rcu_tb_pkg::count_edges = 1'b1;
    gate_count = rcu_tb_pkg::clock_edges[gate_sram];
    gate_watch = 1'b1;

    configure(3000, 50, 16'h3F, 4, 0);
    start_frames(4'b0001);
    traffic[0] = SCRIPT;

    // the gate's last edge after the sweep
    wait_frame_emissions(4, 6000);
    last = last_fire;
    wait_until(last + 1400);
    gap = int'(gate_last - last);
    $display("channel 0's clock stops %0d cycles after the frame's last laser_trig", gap);
    if (gap <= tail_cycles || gap > 1300) begin
      fail($sformatf("channel 0's clock stopped %0d cycles after the last laser_trig", gap));
      return;
    end
    check_counters(0);

    for (int k = 0; k < 4; k++) begin
      if (first_read[k] == CH_FILTERED) reg_write(channel_reg(0, CH_CFG), 32'h7F00);
      frames_before = frames_seen;
      while (frames_seen == frames_before) @(tick);
      wait_frame_emissions(4, 6000);
      last        = last_fire;
      photon_edge = last + gap - (first_read[k] == CH_LATE ? 1 : 0);
      photon_time = (timebase_at(photon_edge) - 60) & TIME_MASK;
      data        = {first_read[k] == CH_TDC_LOST, first_read[k] == CH_FILTERED ? 7'd5 : 7'd0, photon_time[23:0]};
      add_word(0, data, photon_edge - 1, RUNNING);
      wait_until(last + 1400);
      if (accepted_cycle[0] != photon_edge || gate_last != last + gap) begin
        fail($sformatf("%s case: photon taken %0d cycles after the last laser_trig, the clock stopped after %0d, expected %0d and %0d",
                       first_name[k], accepted_cycle[0] - last, gate_last - last, photon_edge - last, gap));
      end
      counter_twice(first_read[k], model_count(first_read[k]), first_name[k]);
      check_counters(0);
    end
    reg_write(channel_reg(0, CH_CFG), 32'h0000);
    stop_frames();
    cycles(3000);

    // the access window's length, from a read of a stopped channel
    opened = gate_open;
    reg_read(channel_reg(0, CH_THRESHOLD), ignored);
    length = int'(gate_last - gate_open) + 1;
    $display("a register read opens channel 0's clock for %0d edges", length);
    if (gate_open == opened || length < 4 || length > 16) begin
      fail($sformatf("a read of the stopped channel 0 opened its clock for %0d edges", length));
      return;
    end

    // a photon at the last edge of a window, then the counter read first
    traffic[0] = OFF;
    for (int k = 0; k < 2; k++) begin
      gate_edge  = length;
      gate_lost  = k == 1;
      gate_kind  = LATE_ONLY;
      gate_armed = 1'b1;
      reg_read(channel_reg(0, CH_THRESHOLD), ignored);
      cycles(40);
      if (gate_armed || accepted_cycle[0] != gate_offered_at || gate_last != gate_offered_at) begin
        fail($sformatf("access window case: photon taken in cycle %0d, the window's last edge in %0d",
                       accepted_cycle[0], gate_last));
      end
      counter_twice(k == 0 ? CH_PHOTONS : CH_TDC_LOST, model_count(k == 0 ? CH_PHOTONS : CH_TDC_LOST),
                    k == 0 ? "PHOTONS" : "TDC_LOST");
      check_counters(0);
    end

    // UPDATES: a read lets an emission into the stopped channel's history, and
    // a photon taken at the second edge of a later window is written at the
    // first edge of the next one, which the UPDATES read opens
    reports_before = reports_done;
    configure(20000, 55, 0, 40, 0);
    window_channel  = 0;
    window_sram     = gate_sram;
    window_count    = rcu_tb_pkg::clock_edges[gate_sram];
    window_history.delete();
    window_caught.delete();
    window_buffered = 1'b0;
    window_em_valid = 1'b0;
    window_taken    = 0;
    window_watch    = 1'b1;
    start_frames(4'b0000);
    wait_frame_emissions(1, 20000);
    window_first_cycle = emissions[0].cycle + 1;
    window_first_time  = emissions[0].at;
    window_catch(2, 20, caught);
    if (caught >= 0) begin
      rcu_tb_pkg::bank_log.delete();
      rcu_tb_pkg::log_writes = 1'b1;
      gate_edge  = 2;
      gate_lost  = 1'b0;
      gate_kind  = WINDOW;
      gate_armed = 1'b1;
      window_read(window_emission_cycle(caught + 1) + 30);
      photon_edge = gate_last;
      counter_twice(CH_UPDATES, model.updates[0], "UPDATES");
      rcu_tb_pkg::log_writes = 1'b0;
      $display("stopped channel 0: emission %0d caught, photon taken at edge %0d of a window with %0d hypotheses, %0d bank writes",
               caught, gate_offered_at - gate_offer_open + 1, window_hypotheses, rcu_tb_pkg::bank_log.size());
      if (gate_armed || accepted_cycle[0] != gate_offered_at || gate_offered_at != gate_offer_open + 1 || window_taken != 1
          || window_hypotheses < 1 || rcu_tb_pkg::bank_log.size() != window_hypotheses) begin
        fail($sformatf("UPDATES case: %0d photons taken with %0d hypotheses, %0d bank writes", window_taken,
                       window_hypotheses, rcu_tb_pkg::bank_log.size()));
      end
      foreach (rcu_tb_pkg::bank_log[w]) begin
        if (cycle_at_time(rcu_tb_pkg::bank_log[w].at) <= photon_edge) begin
          fail("UPDATES case: the update was written inside the photon's own window");
        end
      end
      rcu_tb_pkg::bank_log.delete();
      check_counters(0);
    end
    window_watch = 1'b0;
    stop_frames();
    wait_reports(reports_before + 1, 40 * 55 + 4000);

    gate_watch = 1'b0;
    rcu_tb_pkg::count_edges = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // core reset alone against the register port's acknowledge

  int race_cases     = 0;
  int race_in_flight = 0;
  int race_repeated  = 0;

  // one whole handshake that may run across a core reset
  task automatic race_access(bit write, logic [7:0] address, logic [31:0] wdata, real reset_delay,
                             output logic [31:0] rdata, output int acknowledges);
    int waited;
    acknowledges = 0;
    waited       = 0;
    rdata        = '0;
    @(negedge port_clk);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = wdata;
    if (reset_delay >= 0.0) fire_core_reset(reset_delay);
    forever begin
      @(posedge port_clk);
      waited++;
      if (reg_req && reg_ack) begin
        acknowledges++;
        rdata = reg_rdata;
        @(negedge port_clk);
        reg_req = 1'b0;
      end else if (!reg_req && !reg_ack) begin
        break;
      end
      if (waited > 300) begin
        fail($sformatf("%s of 0x%02h across a core reset never completed", write ? "write" : "read", address));
        reg_req = 1'b0;
        break;
      end
    end
  endtask

  // An access with rst_n falling in one of its reg_clk cycles, 20 ns or 2 ns
  // before an edge, then a write of EMIT_BASE that the master raises at once
  // and reads back after the reset.
  task automatic race_case(bit write, int reg_cycle, bit late_in_cycle, int split);
    logic [31:0] value;
    logic [31:0] base;
    logic [31:0] got;
    int          acknowledges;
    bit          repeated;
    string       outcome;

    reg_read(REG_EMIT_COUNT, got);
    value = 32'(random_range(1, 16'hFFFF));
    if (value == 32'hACE1) value = 32'h1234;
    base = 32'(random_range(emit_min + 1, 200));
    rcu_tb_pkg::race_split = split;

    race_access(write, write ? REG_LFSR_SEED : REG_ID, value, 25.0 + 50.0 * real'(reg_cycle) - (late_in_cycle ? 2.0 : 20.0),
                got, acknowledges);
    if (acknowledges != 1) begin
      fail($sformatf("race case %0d: %0d acknowledges for one request", race_cases, acknowledges));
    end
    if (!write && got != id_expected()) begin
      fail($sformatf("race case %0d: read of ID with rst_n falling in reg_clk cycle %0d returned 0x%08h",
                     race_cases, reg_cycle, got));
    end

    // the next access is raised once rst_n has fallen, so the reset cuts only the first
    while (rst_n && core_reset_busy) @(posedge port_clk);
    race_access(1'b1, REG_EMIT_BASE, base, -1.0, got, acknowledges);
    if (acknowledges != 1) begin
      fail($sformatf("race case %0d: %0d acknowledges for the write after the reset", race_cases, acknowledges));
    end
    wait_resets_done();
    rcu_tb_pkg::race_split = 0;

    repeated = req_at_core_reset && !ack_at_core_reset && !ack_in_flight;
    if (ack_in_flight && !ack_at_core_reset) race_in_flight++;
    if (repeated) race_repeated++;
    reg_expect(REG_EMIT_BASE, 32'hFFFF, base, $sformatf("race case %0d: EMIT_BASE written after the reset", race_cases));
    if (write) begin
      outcome = repeated ? "repeated after the reset" : "acknowledged before it";
      reg_expect(REG_LFSR_SEED, 32'hFFFF, repeated ? value : 32'hACE1,
                 $sformatf("race case %0d: LFSR_SEED, written with rst_n falling in reg_clk cycle %0d (%s)", race_cases,
                           reg_cycle, outcome));
    end
    race_cases++;
  endtask

  task automatic test_ack_race();
    int splits;
    power_up();
    wait_idle_after_clear();
    splits = rcu_tb_pkg::race_probes > 0 ? 8 : 1;
    if (rcu_tb_pkg::race_probes == 0) begin
      $display("no race probe bound: ack_sync is not watched and no split is played");
    end
    for (int split = 0; split < splits; split++) begin
      for (int reg_cycle = 0; reg_cycle < 10; reg_cycle++) begin
        for (int late_in_cycle = 0; late_in_cycle < 2; late_in_cycle++) begin
          race_case(1'b0, reg_cycle, late_in_cycle, split);
          race_case(1'b1, reg_cycle, late_in_cycle, split);
        end
      end
    end
    $display("ack race: %0d cases, %0d acknowledged after rst_n fell, %0d repeated after it; probe: %0d edges, %0d with ack_sync at 1 before the fall, %0d flops changed",
             race_cases, race_in_flight, race_repeated, rcu_tb_pkg::race_edges, rcu_tb_pkg::race_acknowledged,
             rcu_tb_pkg::race_changes);
    if (rcu_tb_pkg::race_probes > 0 && rcu_tb_pkg::race_acknowledged == 0) begin
      fail("ack race: rst_n never fell with ack_sync at 1, so no split was played");
    end
    wait_idle_after_clear();
  endtask

  // -------------------------------------------------------------------------
  // run selection

  int unsigned watchdog_cycles = 0;
  string       test_names[$];

  function automatic int unsigned test_cycles(string name);
    case (name)
      "saturate":           return 1500000;
      "frames":             return 3000000;
      "counter_saturation": return 600000;
      default:              return 200000;
    endcase
  endfunction

  // Each test runs in a process of its own, so that the bench compiles to one
  // function a test rather than one for all of them. running holds the
  // test's place in the list below while it runs, and -1 between tests.
  int running = -1;

  task automatic run_test(string name);
    case (name)
      "workload":           running = 0;
      "idle":               running = 1;
      "one_channel":        running = 2;
      "bist":               running = 3;
      "resets":             running = 4;
      "bins":               running = 5;
      "frames":             running = 6;
      "saturate":           running = 7;
      "counter_saturation": running = 8;
      "scan_clock":         running = 9;
      "history_wait":       running = 10;
      "stopped_counters":   running = 11;
      "ack_race":           running = 12;
      default: fail($sformatf("no test named %s", name));
    endcase
    wait (running < 0);
  endtask

  always begin
    wait (running == 0);
    test_workload();
    running = -1;
  end

  always begin
    wait (running == 1);
    test_idle();
    running = -1;
  end

  always begin
    wait (running == 2);
    test_one_channel();
    running = -1;
  end

  always begin
    wait (running == 3);
    test_bist();
    running = -1;
  end

  always begin
    wait (running == 4);
    test_resets();
    running = -1;
  end

  always begin
    wait (running == 5);
    test_bins();
    running = -1;
  end

  always begin
    wait (running == 6);
    test_frames();
    running = -1;
  end

  always begin
    wait (running == 7);
    test_saturate();
    test_counter_saturation();
    running = -1;
  end

  always begin
    wait (running == 8);
    power_up();
    test_counter_saturation();
    running = -1;
  end

  always begin
    wait (running == 9);
    test_scan_clock();
    running = -1;
  end

  always begin
    wait (running == 10);
    test_history_wait();
    running = -1;
  end

  always begin
    wait (running == 11);
    test_stopped_counters();
    running = -1;
  end

  always begin
    wait (running == 12);
    test_ack_race();
    running = -1;
  end


  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("metal_revision=%d", metal_revision));
    if (metal_revision > 15) begin
      fail($sformatf("metal revision %0d does not fit ID [7:4]", metal_revision));
    end
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(random());
    reg_phase_ns = 1.0 + real'(random() % 4800) / 100.0;

    // +test=A,B runs A, then B from a fresh power-up, in one simulation
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          test_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    foreach (test_names[k]) watchdog_cycles += test_cycles(test_names[k]);

    foreach (test_names[k]) begin
      if (test_names.size() > 1) $display("test %s", test_names[k]);
      run_test(test_names[k]);
    end

    check_models_present();
    $display("slowest register access: %0d reg_clk edges from request to acknowledge", slowest_access);
    $display("frame starts checked: %0d on the timer, %0d behind a report", starts_on_timer, starts_after_report);
    if (rcu_tb_pkg::failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", rcu_tb_pkg::failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #1;
    #(real'(watchdog_cycles) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

endmodule
