// Frame and power sequencer
// A frame timer restarts every FRAME_PERIOD cycles while RUN is set. Each restart with LASER_EN set
// starts a frame once the previous report is written: emissions, the tail, the sweep of the enabled
// channels and the report. Clear passes follow every reset release, every BIST and the return of a
// stopped channel, and the root clock gates are held open only while a unit has work.
module rcu_sequencer
  import rcu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // configuration
  input  logic              run,
  input  logic              laser_en,
  input  logic [3:0]        chan_en,
  input  logic [23:0]       frame_period,
  input  logic [15:0]       emit_count,
  input  logic              bist_request,
  input  logic              seed_load,

  // emitter
  input  logic [TIME_W-1:0] timebase,
  input  logic              laser_trig,
  output logic              emit_start,
  output logic              emit_run,

  // channels
  output logic [3:0]        frame_start,
  output logic [3:0]        sweep_start,
  output logic [3:0]        clear_start,
  output logic [3:0]        bist_start,
  input  logic [3:0]        sweep_done,
  input  logic [3:0]        bist_done,
  input  logic [3:0]        bist_fail,
  input  logic [3:0]        bus_pending,

  // merger
  output logic              report_start,
  output logic              buffer_bist_start,
  input  logic              report_done,
  input  logic              header_written,
  input  logic              buffer_bist_done,
  input  logic              merge_busy,
  output logic [3:0]        frame_chans,
  output logic [7:0]        late_recent,
  output logic [TIME_W-1:0] frame_time,

  // status
  output logic [2:0]        phase,
  output logic              bist_finished,
  output logic [3:0]        chan_bist_fail,
  output logic              clear_running,
  output logic [15:0]       frame_count,
  output logic [15:0]       late_starts,

  // root gate enables
  output logic [3:0]        chan_clk_en,
  output logic              emit_clk_en,
  output logic              merge_clk_en
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    CLEAR  = 3'd1,
    BIST   = 3'd2,
    EMIT   = 3'd3,
    TAIL   = 3'd4,
    SWEEP  = 3'd5,
    REPORT = 3'd6
  } state_t;

  state_t state;

  // channel outputs, registered at the top
  logic [3:0] sweep_done_q;
  logic [3:0] bist_done_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_done_q   <= '0;
      bist_done_q    <= '0;
      chan_bist_fail <= '0;
    end else begin
      sweep_done_q   <= sweep_done;
      bist_done_q    <= bist_done;
      chan_bist_fail <= bist_fail;
    end
  end

  // frame timer
  logic [23:0] timer;
  logic        restart;

  assign restart = run && (timer == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (!run) begin
      timer <= '0;
    end else if (timer == '0) begin
      timer <= frame_period - 24'd1;
    end else begin
      timer <= timer - 24'd1;
    end
  end

  // A restart that finds a frame still running makes the next frame start late.
  logic frame_running;
  logic start_after_clear;
  logic due;
  logic late;
  logic late_frame;
  logic commit;
  logic launch;

  assign frame_running = (state == EMIT) || (state == TAIL) || (state == SWEEP) || (state == REPORT) ||
                         ((state == CLEAR) && start_after_clear);

  // requests waiting for the idle phase
  logic clear_all;
  logic bist_pending;
  logic bist_go;
  logic [3:0] stopped;
  logic [3:0] need_clear;

  assign bist_go    = (state == IDLE) && !clear_all && bist_pending && !merge_busy;
  assign commit     = (state == IDLE) && !clear_all && !bist_pending && due;
  assign need_clear = chan_en & stopped;

  // progress of the running units
  logic [3:0]  clearing;
  logic [3:0]  bisting;
  logic        buffer_bisting;
  logic [3:0]  in_frame;
  logic [15:0] emit_left;
  logic [8:0]  tail_left;
  logic        report_written;

  assign launch = (commit && (need_clear == '0)) ||
                  ((state == CLEAR) && start_after_clear && (clearing == '0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      start_after_clear <= 1'b0;
      due               <= 1'b0;
      late              <= 1'b0;
      late_frame        <= 1'b0;
      clear_all         <= 1'b1;
      bist_pending      <= 1'b0;
      bist_finished     <= 1'b0;
      stopped           <= '0;
      clearing          <= '0;
      bisting           <= '0;
      buffer_bisting    <= 1'b0;
      in_frame          <= '0;
      frame_chans       <= '0;
      report_written    <= 1'b0;
      frame_start       <= '0;
      sweep_start       <= '0;
      clear_start       <= '0;
      bist_start        <= '0;
      buffer_bist_start <= 1'b0;
      report_start      <= 1'b0;
      emit_start        <= 1'b0;
      emit_run          <= 1'b0;
    end else begin
      frame_start       <= '0;
      sweep_start       <= '0;
      clear_start       <= '0;
      bist_start        <= '0;
      buffer_bist_start <= 1'b0;
      report_start      <= 1'b0;
      emit_start        <= 1'b0;

      // frame requests from the timer
      if (!run || !laser_en) begin
        due  <= 1'b0;
        late <= 1'b0;
      end else if (commit) begin
        due  <= restart;
        late <= restart;
      end else if (restart) begin
        due  <= 1'b1;
        late <= late || frame_running;
      end

      if (bist_request) begin
        bist_pending <= 1'b1;
      end

      // unit completions
      clearing <= clearing & ~sweep_done_q;
      in_frame <= in_frame & ~(sweep_done_q & ~clearing);
      bisting  <= bisting & ~bist_done_q;
      if (buffer_bist_done) begin
        buffer_bisting <= 1'b0;
      end
      if (report_done) begin
        report_written <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (clear_all) begin
            clear_all         <= 1'b0;
            clear_start       <= 4'hF;
            clearing          <= 4'hF;
            start_after_clear <= 1'b0;
            state             <= CLEAR;
          end else if (bist_go) begin
            bist_pending      <= 1'b0;
            bist_finished     <= 1'b0;
            bist_start        <= 4'hF;
            bisting           <= 4'hF;
            buffer_bist_start <= 1'b1;
            buffer_bisting    <= 1'b1;
            state             <= BIST;
          end else if (commit) begin
            frame_chans <= chan_en;
            stopped     <= ~chan_en;
            late_frame  <= late;
            if (need_clear != '0) begin
              clear_start       <= need_clear;
              clearing          <= need_clear;
              start_after_clear <= 1'b1;
              state             <= CLEAR;
            end
          end
        end

        CLEAR: begin
          if (clearing == '0) begin
            start_after_clear <= 1'b0;
            if (!start_after_clear) begin
              state <= IDLE;
            end
          end
        end

        BIST: begin
          if ((bisting == '0) && !buffer_bisting) begin
            bist_finished     <= 1'b1;
            clear_start       <= 4'hF;
            clearing          <= 4'hF;
            stopped           <= '0;
            start_after_clear <= 1'b0;
            state             <= CLEAR;
          end
        end

        EMIT: begin
          if (laser_trig && (emit_left == 16'd1)) begin
            emit_run <= 1'b0;
            state    <= TAIL;
          end
        end

        TAIL: begin
          if (tail_left == '0) begin
            sweep_start    <= frame_chans;
            report_start   <= 1'b1;
            report_written <= 1'b0;
            state          <= SWEEP;
          end
        end

        SWEEP: begin
          if (in_frame == '0) begin
            state <= REPORT;
          end
        end

        REPORT: begin
          if (report_written) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // frame start, directly or after the clear pass of returning channels
      if (launch) begin
        frame_start <= (state == IDLE) ? chan_en : frame_chans;
        in_frame    <= (state == IDLE) ? chan_en : frame_chans;
        if (emit_count != '0) begin
          emit_start <= 1'b1;
          emit_run   <= 1'b1;
          state      <= EMIT;
        end else begin
          state <= TAIL;
        end
      end
    end
  end

  // Frame counters and the frame start time change only at a frame start, while
  // emissions and the tail run, and when a header is written, so they take a
  // clock that is gated to those cycles.
  logic count_clk;

  rcu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (launch || header_written || (state == EMIT) || (state == TAIL)),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_left   <= '0;
      tail_left   <= '0;
      frame_count <= '0;
      late_starts <= '0;
      late_recent <= '0;
    end else begin
      if (header_written) begin
        late_recent <= '0;
      end
      if ((state == EMIT) && laser_trig) begin
        emit_left <= emit_left - 16'd1;
        if (emit_left == 16'd1) begin
          tail_left <= 9'(TAIL_CYCLES - 1);
        end
      end
      if (state == TAIL) begin
        tail_left <= tail_left - 9'd1;
      end
      if (launch) begin
        frame_count <= frame_count + 16'd1;
        if ((state == IDLE) ? late : late_frame) begin
          if (late_starts != 16'hFFFF) begin
            late_starts <= late_starts + 16'd1;
          end
          if (late_recent != 8'hFF) begin
            late_recent <= late_recent + 8'd1;
          end
        end
        emit_left <= emit_count;
        if (emit_count == '0) begin
          tail_left <= 9'(TAIL_CYCLES - 1);
        end
      end
    end
  end

  // frame start time for the header
  always_ff @(posedge count_clk) begin
    if (launch) begin
      frame_time <= timebase;
    end
  end

  // status
  assign phase         = state;
  assign clear_running = clearing != '0;

  // root gate enables
  assign chan_clk_en  = in_frame | clearing | bisting | bus_pending;
  assign emit_clk_en  = emit_run | seed_load;
  assign merge_clk_en = report_start | merge_busy | buffer_bisting;

endmodule
