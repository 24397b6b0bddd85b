// Control outputs of the top stay known from reset on, with every port idle
`timescale 1ns/1ps
module tb_xprop_top;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic core_reset_acted = 1'b0;
  logic port_reset_acted = 1'b0;
  logic done = 1'b0;

  logic [3:0] ts_ready;
  logic       pt_valid;
  logic       laser_trig;
  logic       tb_zero;
  logic       reg_ack;

  int unsigned core_checks = 0;
  int unsigned port_checks = 0;
  int unsigned unknowns = 0;
  int unsigned unknowns_before_reset = 0;

  // 137.5 MHz core clock, 20 MHz register clock
  always #(40.0 / 11.0) clk = ~clk;
  always #25 reg_clk = ~reg_clk;

  elnath_rcu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ts0_valid  (1'b0),
    .ts0_data   (32'd0),
    .ts0_ready  (ts_ready[0]),
    .ts1_valid  (1'b0),
    .ts1_data   (32'd0),
    .ts1_ready  (ts_ready[1]),
    .ts2_valid  (1'b0),
    .ts2_data   (32'd0),
    .ts2_ready  (ts_ready[2]),
    .ts3_valid  (1'b0),
    .ts3_data   (32'd0),
    .ts3_ready  (ts_ready[3]),
    .pt_valid   (pt_valid),
    .pt_data    (),
    .pt_ready   (1'b1),
    .laser_trig (laser_trig),
    .tb_zero    (tb_zero),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   ()
  );

  // Both resets are asserted from an unknown state, and judged from the fourth
  // edge of their clock on.
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    core_reset_acted = 1'b1;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    done = 1'b1;
  end

  initial begin
    @(negedge reg_rst_n);
    repeat (4) @(negedge reg_clk);
    port_reset_acted = 1'b1;
  end

  always @(negedge clk) begin
    if (!core_reset_acted && $isunknown({ts_ready, pt_valid, laser_trig, tb_zero})) begin
      unknowns_before_reset++;
    end
    if (core_reset_acted && !done) begin
      core_checks++;
      if ($isunknown({ts_ready, pt_valid, laser_trig, tb_zero})) begin
        if (unknowns < 10) begin
          $display("%t: ts_ready %b pt_valid %b laser_trig %b tb_zero %b", $time, ts_ready, pt_valid,
                   laser_trig, tb_zero);
        end
        unknowns++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (port_reset_acted && !done) begin
      port_checks++;
      if ($isunknown(reg_ack)) begin
        if (unknowns < 10) begin
          $display("%t: reg_ack %b", $time, reg_ack);
        end
        unknowns++;
      end
    end
  end

  initial begin
    wait (done);
    $display("%0d clk cycles with an unknown control output before reset", unknowns_before_reset);
    $display("checked %0d clk and %0d reg_clk cycles, %0d with an unknown control output", core_checks,
             port_checks, unknowns);
    if (unknowns == 0 && core_checks > RUN_CYCLES && port_checks > 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
