// Race probe of the register port, bound into rcu_regport

// Only the race check compiles this file in, because sign-off's bench may not
// reach inside the design. A zero-delay simulation resolves a reset that
// lands in the setup window of a reg_clk edge the same way for every flop.
// In silicon the flops that sample ack_sync can split between its old and new
// value, so the probe first checks that ack_sync only changes at a reg_clk
// edge or with the port reset, and then plays the split: at the first edge
// after rst_n falls, the flops named in rcu_tb_pkg::race_split take the value
// they would take from ack_sync as it was before the fall. Where ack_sync
// never moves on rst_n, both values are equal and the probe changes nothing.
module rcu_regport_race;

  import rcu_tb_pkg::*;

  initial race_probes++;

  // ack_sync changes only at a reg_clk edge
  realtime edge_at = -1.0;

  always @(posedge rcu_regport.port_clk) edge_at = $realtime;

  always @(rcu_regport.ack_sync) begin
    if (checks_on && rcu_regport.port_rst_n && $realtime != edge_at) begin
      fail($sformatf("%m: ack_sync changed %.3f ns after a reg_clk edge, with the port out of reset",
                     $realtime - edge_at));
    end
  end

  // ack_sync as it settled after each edge, and as it was when rst_n fell
  logic ack_settled = 1'b0;
  logic ack_earlier  = 1'b0;
  bit   armed   = 1'b0;

  always @(posedge rcu_regport.port_clk) begin
    #1;
    ack_settled = rcu_regport.ack_sync;
  end

  always @(negedge rcu_regport.rst_n) begin
    ack_earlier = ack_settled;
    armed  = 1'b1;
  end

  // the split, played at the first edge after the fall
  always @(posedge rcu_regport.port_clk) begin
    logic        request;
    logic        acknowledge;
    logic        held;
    logic        fresh;
    logic        request_before;
    logic        acknowledge_before;
    logic        load_before;
    logic [31:0] rdata_before;
    if (armed && rcu_regport.port_rst_n) begin
      armed       = 1'b0;
      request     = rcu_regport.request;
      acknowledge = rcu_regport.reg_ack;
      held        = rcu_regport.reg_req;
      race_edges++;
      if (ack_earlier) race_acknowledged++;

      // next state of each flop from the old ack_sync
      fresh              = held && !request && !acknowledge && !ack_earlier;
      request_before     = fresh ? 1'b1 : (ack_earlier ? 1'b0 : request);
      acknowledge_before = (request && ack_earlier) ? 1'b1 : ((!held && !ack_earlier) ? 1'b0 : acknowledge);
      load_before        = request && ack_earlier;
      rdata_before       = load_before ? rcu_regport.host_rdata : rcu_regport.reg_rdata;

      // after the edge's own updates
      #0.001;
      if (race_split[0] && rcu_regport.request != request_before) begin
        rcu_regport.request = request_before;
        race_changes++;
      end
      if (race_split[1] && rcu_regport.reg_ack != acknowledge_before) begin
        rcu_regport.reg_ack = acknowledge_before;
        race_changes++;
      end
      if (race_split[2] && rcu_regport.reg_rdata != rdata_before) begin
        rcu_regport.reg_rdata = rdata_before;
        race_changes++;
      end
    end
  end

endmodule

bind rcu_regport rcu_regport_race u_race ();
