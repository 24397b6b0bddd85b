// Reference model of the correlator as seen at the ports and registers
package rcu_model_pkg;

  localparam int BINS       = 2048;
  localparam int MAX_COUNT  = 65535;
  localparam int TIME_MASK  = 24'hFFFFFF;

  typedef struct packed {
    logic        found;
    logic [17:0] sum;
    logic [10:0] bin;
  } peak_t;

  // Expected report of one frame
  class rcu_report;
    int          frame;            // frames started since the core reset, from 1
    logic [3:0]  channels;
    peak_t       peaks[4][4];
    longint      first_emission;   // cycle of the frame's first laser_trig
    int          emissions;
  endclass

  class rcu_model;

    // lanes as the ID register reports them, and the history they need
    int          lanes      = 6;
    int          later_max  = 2;
    int          hist_depth = 8;

    // configuration as the bench wrote it
    int unsigned threshold[4];
    int unsigned pixel_match[4];
    int unsigned pixel_mask[4];

    // counters since the core reset
    int unsigned photons[4];
    int unsigned late[4];
    int unsigned filtered[4];
    int unsigned tdc_lost[4];
    int unsigned updates[4];

    // frame in progress
    int unsigned hist[4][BINS];
    int unsigned history[$];       // emission times, newest last
    logic [3:0]  channels;
    int          frame;
    longint      first_emission;
    int          emissions;
    bit          open;

    // valid lanes and their bins of the last photon
    logic [7:0]  last_lanes;
    int unsigned last_bins[8];

    function new();
      reset();
    endfunction

    // core reset: registers and counters back to their reset values
    function void reset();
      for (int ch = 0; ch < 4; ch++) begin
        threshold[ch]   = 4;
        pixel_match[ch] = 0;
        pixel_mask[ch]  = 0;
        photons[ch]     = 0;
        late[ch]        = 0;
        filtered[ch]    = 0;
        tdc_lost[ch]    = 0;
        updates[ch]     = 0;
      end
      clear_histograms();
      history.delete();
      channels       = 4'b0000;
      frame          = 0;
      first_emission = 0;
      emissions      = 0;
      open           = 1'b0;
    endfunction

    // Emissions that can be later than a photon when it reaches the hypothesis
    // stage: those triggered within EMIT_OFFSET (under 200 ns), the 250 ns
    // delivery limit and the worst wait, at the least spacing.
    function void set_lanes(int count);
      int offset_cycles;
      int delivery_cycles;
      int wait_cycles;
      int spacing;
      offset_cycles   = (200 * 11 + 79) / 80;
      delivery_cycles = (250 * 11 + 79) / 80;
      wait_cycles     = 4 * count + 2;
      spacing         = (2048 * 11 + 80 * count - 1) / (80 * count);
      lanes      = count;
      later_max  = (offset_cycles + delivery_cycles + wait_cycles + spacing - 1) / spacing;
      hist_depth = count + later_max;
    endfunction

    function void clear_histograms();
      for (int ch = 0; ch < 4; ch++) begin
        for (int b = 0; b < BINS; b++) begin
          hist[ch][b] = 0;
        end
      end
    endfunction

    // first emission of a frame: histories cleared, enables taken
    function void start_frame(logic [3:0] enables, longint cycle);
      clear_histograms();
      history.delete();
      channels       = enables;
      frame++;
      first_emission = cycle;
      emissions      = 0;
      open           = 1'b1;
    endfunction

    function void emission(int unsigned time_ns);
      history.push_back(time_ns & TIME_MASK);
      if (history.size() > hist_depth) begin
        void'(history.pop_front());
      end
      emissions++;
    endfunction

    // sweep start: the history is invalidated
    function void end_frame();
      history.delete();
      open = 1'b0;
    endfunction

    static function bit is_later(int unsigned photon, int unsigned emission);
      int unsigned difference;
      difference = (photon - emission) & TIME_MASK;
      return difference[23];
    endfunction

    // One accepted photon on a running channel. Returns the valid hypotheses,
    // or -1 for a late photon and -2 for a filtered one.
    function int photon(int ch, logic [31:0] data);
      return photon_on(ch, data, history);
    endfunction

    // the same against a history of the channel's own, newest last
    function int photon_on(int ch, logic [31:0] data, int unsigned times[$]);
      int unsigned photon_time;
      int unsigned pixel;
      int          first;
      int          count;
      int          newest;

      photon_time = data[23:0];
      pixel       = data[30:24];
      last_lanes  = '0;
      photons[ch]++;
      if (data[31]) begin
        tdc_lost[ch]++;
      end
      if (((pixel ^ pixel_match[ch]) & pixel_mask[ch]) != 0) begin
        filtered[ch]++;
        return -2;
      end

      // the first of the later_max + 1 newest entries that is not later
      newest = times.size() - 1;
      first  = -1;
      for (int k = 0; k <= later_max && k <= newest; k++) begin
        if (!is_later(photon_time, times[newest - k])) begin
          first = k;
          break;
        end
      end
      if (first < 0) begin
        late[ch]++;
        return -1;
      end

      count = 0;
      for (int k = first; k < first + lanes && k <= newest; k++) begin
        int unsigned range;
        range = (photon_time - times[newest - k]) & TIME_MASK;
        if (range < BINS) begin
          if (hist[ch][range] < MAX_COUNT) begin
            hist[ch][range]++;
          end
          last_lanes[k - first] = 1'b1;
          last_bins[k - first]  = range;
          count++;
        end
      end
      updates[ch] += count;
      return count;
    endfunction

    function int unsigned sum_at(int ch, int b);
      int unsigned total;
      total = 0;
      for (int k = b - 1; k <= b + 1; k++) begin
        if (k >= 0 && k < BINS) begin
          total += hist[ch][k];
        end
      end
      return total;
    endfunction

    // four largest peaks of the matched sum, ties to the lower bin
    function void find_peaks(int ch, output peak_t peaks[4]);
      int unsigned previous;
      int unsigned here;
      int unsigned next;
      for (int r = 0; r < 4; r++) begin
        peaks[r] = '0;
      end
      previous = 0;
      here     = sum_at(ch, 0);
      for (int b = 0; b < BINS; b++) begin
        next = (b + 1 < BINS) ? sum_at(ch, b + 1) : 0;
        if (here > previous && here >= next && here >= threshold[ch]) begin
          for (int r = 0; r < 4; r++) begin
            if (!peaks[r].found || here > peaks[r].sum) begin
              for (int s = 3; s > r; s--) begin
                peaks[s] = peaks[s - 1];
              end
              peaks[r].found = 1'b1;
              peaks[r].sum   = here[17:0];
              peaks[r].bin   = b[10:0];
              break;
            end
          end
        end
        previous = here;
        here     = next;
      end
    endfunction

    function rcu_report report();
      rcu_report expected;
      peak_t     peaks[4];
      expected                = new();
      expected.frame          = frame;
      expected.channels       = channels;
      expected.first_emission = first_emission;
      expected.emissions      = emissions;
      for (int ch = 0; ch < 4; ch++) begin
        find_peaks(ch, peaks);
        for (int r = 0; r < 4; r++) begin
          expected.peaks[ch][r] = peaks[r];
        end
      end
      return expected;
    endfunction

    function int unsigned total_updates();
      return updates[0] + updates[1] + updates[2] + updates[3];
    endfunction

  endclass

  // REPORT_DROPS and LATE_STARTS stop at 65,535 until the core reset
  function automatic int unsigned error_count(longint events);
    return events > MAX_COUNT ? MAX_COUNT : int'(events);
  endfunction

  // register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CTRL         = 8'h01;
  localparam logic [7:0] REG_STATUS       = 8'h02;
  localparam logic [7:0] REG_FRAME_PERIOD = 8'h03;
  localparam logic [7:0] REG_EMIT_BASE    = 8'h04;
  localparam logic [7:0] REG_EMIT_JITTER  = 8'h05;
  localparam logic [7:0] REG_EMIT_COUNT   = 8'h06;
  localparam logic [7:0] REG_EMIT_OFFSET  = 8'h07;
  localparam logic [7:0] REG_LFSR_SEED    = 8'h08;
  localparam logic [7:0] REG_FRAME_COUNT  = 8'h09;
  localparam logic [7:0] REG_REPORT_DROPS = 8'h0A;
  localparam logic [7:0] REG_LATE_STARTS  = 8'h0B;
  localparam logic [7:0] REG_TIMEBASE     = 8'h0C;
  localparam logic [7:0] REG_PT_LEVEL     = 8'h0D;

  localparam logic [4:0] CH_CFG       = 5'h00;
  localparam logic [4:0] CH_THRESHOLD = 5'h01;
  localparam logic [4:0] CH_PHOTONS   = 5'h02;
  localparam logic [4:0] CH_LATE      = 5'h03;
  localparam logic [4:0] CH_FILTERED  = 5'h04;
  localparam logic [4:0] CH_TDC_LOST  = 5'h05;
  localparam logic [4:0] CH_UPDATES   = 5'h06;
  localparam logic [4:0] CH_STATUS    = 5'h07;
  localparam logic [4:0] CH_PEAK0     = 5'h08;

  function automatic logic [7:0] channel_reg(int ch, logic [4:0] offset);
    return 8'h80 + 8'(ch * 32) + {3'b000, offset};
  endfunction

endpackage
