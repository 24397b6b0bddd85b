// Timebase and tb_zero across five timebase periods against a reference count
`timescale 1ns/1ps
module tb_timebase;
  import rcu_pkg::*;

  // Five periods of 2^24 ns are exactly 11,534,336 cycles of 80/11 ns.
  localparam longint FIVE_PERIODS = 64'd11534336;
  localparam longint RUN_CYCLES   = FIVE_PERIODS + 64'd8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [TIME_W-1:0] timebase;
  logic tb_zero;
  logic laser_trig;
  logic em_valid;
  logic [TIME_W-1:0] em_time;

  always #3.636 clk = ~clk;

  rcu_emitter dut (
    .clk         (clk),
    .emit_clk    (1'b0),
    .rst_n       (rst_n),
    .emit_start  (1'b0),
    .emit_run    (1'b0),
    .seed_load   (1'b0),
    .lfsr_seed   (16'hACE1),
    .emit_base   (16'd47),
    .emit_jitter (16'h003F),
    .emit_offset ('0),
    .timebase    (timebase),
    .tb_zero     (tb_zero),
    .laser_trig  (laser_trig),
    .em_valid    (em_valid),
    .em_time     (em_time)
  );

  // reference: elapsed time in units of 1/11 ns
  longint cycle = 0;
  longint elevenths = 0;
  longint errors = 0;
  longint zero_pulses = 0;
  longint wraps = 0;
  logic [TIME_W-1:0] expected;
  logic [TIME_W-1:0] previous = '0;
  logic expected_zero;

  always @(negedge clk) begin
    if (rst_n) begin
      expected = TIME_W'((elevenths / 11) % (64'd1 << TIME_W));
      expected_zero = (elevenths % (64'd11 << TIME_W)) == 0;
      if (timebase !== expected) begin
        errors++;
        if (errors < 10) $error("cycle %0d: timebase %0d, expected %0d", cycle, timebase, expected);
      end
      if (tb_zero !== expected_zero) begin
        errors++;
        if (errors < 10) $error("cycle %0d: tb_zero %b, expected %b", cycle, tb_zero, expected_zero);
      end
      if (tb_zero) zero_pulses++;
      if (cycle > 0 && expected < previous) wraps++;
      previous = expected;
      cycle++;
      elevenths += 80;
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    wait (cycle == RUN_CYCLES);
    $display("cycles %0d, timebase wraps %0d, tb_zero pulses %0d, errors %0d", cycle, wraps, zero_pulses, errors);
    if (errors != 0 || zero_pulses != 2 || wraps != 5) begin
      $display("TIMEBASE FAIL");
      $fatal(1);
    end
    $display("TIMEBASE PASS");
    $finish;
  end
endmodule
