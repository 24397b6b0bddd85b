// Counter deposits on the RTL, bound into the merger and the sequencer

// Only the saturation check compiles this file in, because sign-off's bench
// may not reach inside the design. The value replaces what the counter takes
// at its next clock edge: it is written at the falling edge after that edge,
// with a plain assignment. A netlist's flop gets the same through its D input
// from the hooks that scripts/netlist_deposit.py writes. Both clocks are
// gated, so the bench deposits while frames run, at an edge that brings no
// count.
module rcu_merger_deposit;

  initial rcu_tb_pkg::counter_hooks++;

  always @(rcu_tb_pkg::deposit) begin
    if (rcu_tb_pkg::deposit_drops >= 0) begin
      @(posedge rcu_merger.clk);
      @(negedge rcu_merger.clk);
      rcu_merger.report_drops = 16'(rcu_tb_pkg::deposit_drops);
      $display("RTL deposit: u_merger.report_drops set to %0d", rcu_merger.report_drops);
    end
    rcu_tb_pkg::deposits_made++;
  end

endmodule

module rcu_sequencer_deposit;

  initial rcu_tb_pkg::counter_hooks++;

  always @(rcu_tb_pkg::deposit) begin
    if (rcu_tb_pkg::deposit_starts >= 0 || rcu_tb_pkg::deposit_frames >= 0) begin
      @(posedge rcu_sequencer.count_clk);
      @(negedge rcu_sequencer.count_clk);
      if (rcu_tb_pkg::deposit_starts >= 0) begin
        rcu_sequencer.late_starts = 16'(rcu_tb_pkg::deposit_starts);
        $display("RTL deposit: u_sequencer.late_starts set to %0d", rcu_sequencer.late_starts);
      end
      if (rcu_tb_pkg::deposit_frames >= 0) begin
        rcu_sequencer.frame_count = 16'(rcu_tb_pkg::deposit_frames);
        $display("RTL deposit: u_sequencer.frame_count set to %0d", rcu_sequencer.frame_count);
      end
    end
    rcu_tb_pkg::deposits_made++;
  end

endmodule

bind rcu_merger rcu_merger_deposit u_deposit ();
bind rcu_sequencer rcu_sequencer_deposit u_deposit ();
