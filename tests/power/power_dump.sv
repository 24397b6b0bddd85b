// Activity dump and sweep windows for the gate-level power runs
`timescale 1ns/1ps

module power_dump;

  // Channel 0's sweep state register, as the netlist keeps it. SCAN (3) is
  // the report sweep's read and clear phase, WIPE (4) the clear pass.
  localparam logic [3:0] SCAN = 4'd3;
  localparam logic [3:0] WIPE = 4'd4;

  wire [3:0] sweep_state = {tb_elnath_rcu.dut.u_chan0.\u_sweep.state[3] ,
                            tb_elnath_rcu.dut.u_chan0.\u_sweep.state[2] ,
                            tb_elnath_rcu.dut.u_chan0.\u_sweep.state[1] ,
                            tb_elnath_rcu.dut.u_chan0.\u_sweep.state[0] };

  // sweep windows that start with the core reset released
  real        phase_start = 0.0;
  logic [3:0] previous_state = '0;

  function automatic string sweep_name(logic [3:0] state);
    return state == SCAN ? "sweep" : "clear";
  endfunction

  always @(sweep_state) begin
    if (phase_start > 0.0) begin
      $display("POWER_WINDOW %s %.1f %.1f", sweep_name(previous_state), phase_start, $realtime);
    end
    phase_start = ((sweep_state == SCAN || sweep_state == WIPE) && tb_elnath_rcu.rst_n) ? $realtime : 0.0;
    previous_state = sweep_state;
  end

  // dump from one time to another, then end the run
  string file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "power_vcd needs power_from_ns and power_to_ns");
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, tb_elnath_rcu.dut);
      #(to_ns - from_ns);
      $display("POWER_DUMP_END %.1f", $realtime);
      $finish;
    end
  end

endmodule
