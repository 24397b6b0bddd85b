// Scan shift through the partition's own chains
`timescale 1ns/1ps
module tb_scan_channel;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // shift clock on the partition's clk, 40 ns
  always #20 clk = ~clk;

  rcu_channel dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .ts_valid    (1'b0),
    .ts_data     (32'd0),
    .ts_ready    (),
    .em_valid    (1'b0),
    .em_time     (24'd0),
    .frame_start (1'b0),
    .sweep_start (1'b0),
    .clear_start (1'b0),
    .bist_start  (1'b0),
    .sweep_done  (),
    .bist_done   (),
    .bist_fail   (),
    .pk_valid    (),
    .pk_data     (),
    .pk_ready    (1'b0),
    .rb_req      (1'b0),
    .rb_we       (1'b0),
    .rb_addr     (5'd0),
    .rb_wdata    (32'd0),
    .rb_ack      (),
    .rb_rdata    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
    .scan_clk (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
