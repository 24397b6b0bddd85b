// Control outputs of the partition stay known from reset on, with every port idle
`timescale 1ns/1ps
module tb_xprop_channel;

  localparam int RESET_CYCLES = 32;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic reset_acted = 1'b0;
  logic done = 1'b0;

  logic ts_ready;
  logic pk_valid;
  logic sweep_done;
  logic bist_done;
  logic bist_fail;
  logic rb_ack;

  int unsigned checks = 0;
  int unsigned unknowns = 0;
  int unsigned unknowns_before_reset = 0;

  always #(40.0 / 11.0) clk = ~clk;

  rcu_channel dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ts_valid    (1'b0),
    .ts_data     (32'd0),
    .ts_ready    (ts_ready),
    .em_valid    (1'b0),
    .em_time     (24'd0),
    .frame_start (1'b0),
    .sweep_start (1'b0),
    .clear_start (1'b0),
    .bist_start  (1'b0),
    .sweep_done  (sweep_done),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .pk_valid    (pk_valid),
    .pk_data     (),
    .pk_ready    (1'b1),
    .rb_req      (1'b0),
    .rb_we       (1'b0),
    .rb_addr     (5'd0),
    .rb_wdata    (32'd0),
    .rb_ack      (rb_ack),
    .rb_rdata    (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    ()
  );

  // reset asserted from an unknown state and judged from its fourth edge on
  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_acted = 1'b1;
    repeat (RESET_CYCLES - 4) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_CYCLES) @(negedge clk);
    done = 1'b1;
  end

  always @(negedge clk) begin
    if (!reset_acted && $isunknown({ts_ready, pk_valid, sweep_done, bist_done, bist_fail, rb_ack})) begin
      unknowns_before_reset++;
    end
    if (reset_acted && !done) begin
      checks++;
      if ($isunknown({ts_ready, pk_valid, sweep_done, bist_done, bist_fail, rb_ack})) begin
        if (unknowns < 10) begin
          $display("%t: ts_ready %b pk_valid %b sweep_done %b bist_done %b bist_fail %b rb_ack %b", $time,
                   ts_ready, pk_valid, sweep_done, bist_done, bist_fail, rb_ack);
        end
        unknowns++;
      end
    end
  end

  initial begin
    wait (done);
    $display("%0d clk cycles with an unknown control output before reset", unknowns_before_reset);
    $display("checked %0d clk cycles, %0d with an unknown control output", checks, unknowns);
    if (unknowns == 0 && checks > RUN_CYCLES) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL");
    end
    $finish;
  end

endmodule
