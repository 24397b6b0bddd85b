// Test clock muxes, root clock gates and reset synchronizers of the top
module rcu_clkrst (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       rst_n,
  input  logic       reg_rst_n,

  input  logic [3:0] chan_clk_en,
  input  logic       emit_clk_en,
  input  logic       merge_clk_en,

  output logic       core_clk,
  output logic [3:0] chan_clk,
  output logic       emit_clk,
  output logic       merge_clk,
  output logic       port_clk,

  output logic       core_rst_n,
  output logic       port_rst_n
);

  // test clock muxes
  rcu_clock_mux u_core_mux (
    .func_clk    (clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (core_clk)
  );

  rcu_clock_mux u_port_mux (
    .func_clk    (reg_clk),
    .test_clk    (scan_clk),
    .select_test (test_mode),
    .clk_out     (port_clk)
  );

  // root gates
  for (genvar k = 0; k < 4; k++) begin : g_chan_gate
    rcu_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (chan_clk_en[k]),
      .test_enable (test_mode),
      .gated_clk   (chan_clk[k])
    );
  end

  rcu_clock_gate u_emit_gate (
    .clk         (core_clk),
    .enable      (emit_clk_en),
    .test_enable (test_mode),
    .gated_clk   (emit_clk)
  );

  rcu_clock_gate u_merge_gate (
    .clk         (core_clk),
    .enable      (merge_clk_en),
    .test_enable (test_mode),
    .gated_clk   (merge_clk)
  );

  // reset synchronizers
  rcu_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rcu_reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

endmodule
