// Scan shift through all chains of the top, the partitions' included
`timescale 1ns/1ps
module tb_scan_top;

  logic        scan_clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // 25 MHz shift clock; the core and register clocks stay low
  always #20 scan_clk = ~scan_clk;

  elnath_rcu dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .ts0_valid  (1'b0),
    .ts0_data   (32'd0),
    .ts0_ready  (),
    .ts1_valid  (1'b0),
    .ts1_data   (32'd0),
    .ts1_ready  (),
    .ts2_valid  (1'b0),
    .ts2_data   (32'd0),
    .ts2_ready  (),
    .ts3_valid  (1'b0),
    .ts3_data   (32'd0),
    .ts3_ready  (),
    .pt_valid   (),
    .pt_data    (),
    .pt_ready   (1'b0),
    .laser_trig (),
    .tb_zero    (),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (8'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shifter #(.CHAINS(20)) u_shifter (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
