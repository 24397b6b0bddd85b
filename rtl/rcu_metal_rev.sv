// Metal revision of the ID register
// Each bit is a tie pair placed side by side: the low cell drives the bit and the high cell is
// left open, so a change on metal layers alone can move a bit to the high cell.
module rcu_metal_rev (
  output logic [3:0] revision
);

  (* keep *) logic [3:0] low;
  (* keep *) logic [3:0] high;

  for (genvar i = 0; i < 4; i++) begin : g_bit
    (* keep *) sg13g2_tielo u_low  (.L_LO(low[i]));
    (* keep *) sg13g2_tiehi u_high (.L_HI(high[i]));
  end

  assign revision = {low[3:1], high[0]};

endmodule
