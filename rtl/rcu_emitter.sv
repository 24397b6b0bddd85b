// Timebase and laser emission schedule
// The timebase counts nanoseconds at 80/11 ns a cycle on the ungated clock: it adds 7, and 8 whenever
// a modulo-11 fraction advanced by 3 wraps. The schedule runs on its own gated clock while the
// sequencer holds emit_run, fires laser_trig after each LFSR-jittered interval and broadcasts the
// emission time (the timebase in the laser_trig cycle plus the offset) to the channels in that cycle.
module rcu_emitter
  import rcu_pkg::*;
(
  input  logic              clk,
  input  logic              emit_clk,
  input  logic              rst_n,

  input  logic              emit_start,
  input  logic              emit_run,
  input  logic              seed_load,
  input  logic [15:0]       lfsr_seed,
  input  logic [15:0]       emit_base,
  input  logic [15:0]       emit_jitter,
  input  logic [TIME_W-1:0] emit_offset,

  output logic [TIME_W-1:0] timebase,
  output logic              tb_zero,

  output logic              laser_trig,
  output logic              em_valid,
  output logic [TIME_W-1:0] em_time
);

  localparam logic [15:0] SEED_RESET = 16'hACE1;

  // timebase
  logic [3:0]        fraction;
  logic              fraction_wrap;
  logic [3:0]        fraction_next;
  logic [TIME_W-1:0] timebase_next;

  assign fraction_wrap = fraction >= 4'd8;
  assign fraction_next = fraction_wrap ? fraction - 4'd8 : fraction + 4'd3;
  assign timebase_next = timebase + (fraction_wrap ? TIME_W'(8) : TIME_W'(7));

  // tb_zero is set while in reset, because the timebase then holds zero
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timebase <= '0;
      fraction <= '0;
      tb_zero  <= 1'b1;
    end else begin
      timebase <= timebase_next;
      fraction <= fraction_next;
      tb_zero  <= (timebase_next == '0) && (fraction_next == '0);
    end
  end

  // schedule
  logic [16:0] countdown;
  logic [15:0] lfsr;
  logic [15:0] lfsr_step;
  logic [15:0] lfsr_used;
  logic [15:0] base;
  logic [16:0] interval;
  logic        fire;

  assign lfsr_step = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
  assign fire      = emit_run && !emit_start && (countdown == '0);

  // the interval after an emission uses the LFSR value that this emission steps to
  assign lfsr_used = fire ? lfsr_step : lfsr;
  assign base      = (emit_base < 16'(EMIT_MIN_CYCLES)) ? 16'(EMIT_MIN_CYCLES) : emit_base;
  assign interval  = {1'b0, base} + {1'b0, lfsr_used & emit_jitter};

  always_ff @(posedge emit_clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr       <= SEED_RESET;
      countdown  <= '0;
      laser_trig <= 1'b0;
      em_valid   <= 1'b0;
    end else begin
      laser_trig <= fire;
      em_valid   <= fire;
      if (seed_load) begin
        lfsr <= (lfsr_seed == '0) ? 16'd1 : lfsr_seed;
      end else if (fire) begin
        lfsr <= lfsr_step;
      end
      if (emit_start || fire) begin
        countdown <= interval - 17'd1;
      end else if (countdown != '0) begin
        countdown <= countdown - 17'd1;
      end
    end
  end

  // emission time
  always_ff @(posedge emit_clk) begin
    if (fire) begin
      em_time <= timebase_next + emit_offset;
    end
  end

endmodule
