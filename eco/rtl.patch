diff --git a/rtl/rcu_merger.sv b/rtl/rcu_merger.sv
index 1f8fad0..9e14141 100644
--- a/rtl/rcu_merger.sv
+++ b/rtl/rcu_merger.sv
@@ -163,7 +163,9 @@ module rcu_merger
           header_written <= 1'b1;
           drops_recent   <= '0;
         end else begin
-          report_drops <= report_drops + 16'd1;
+          if (report_drops != 16'hFFFF) begin
+            report_drops <= report_drops + 16'd1;
+          end
           if (drops_recent != 8'hFF) begin
             drops_recent <= drops_recent + 8'd1;
           end
diff --git a/rtl/rcu_metal_rev.sv b/rtl/rcu_metal_rev.sv
index 620d827..08f6b55 100644
--- a/rtl/rcu_metal_rev.sv
+++ b/rtl/rcu_metal_rev.sv
@@ -13,6 +13,6 @@ module rcu_metal_rev (
     (* keep *) sg13g2_tiehi u_high (.L_HI(high[i]));
   end
 
-  assign revision = low;
+  assign revision = {low[3:1], high[0]};
 
 endmodule
diff --git a/rtl/rcu_sequencer.sv b/rtl/rcu_sequencer.sv
index 0eb7b16..c82a27a 100644
--- a/rtl/rcu_sequencer.sv
+++ b/rtl/rcu_sequencer.sv
@@ -333,7 +333,9 @@ module rcu_sequencer
       if (launch) begin
         frame_count <= frame_count + 16'd1;
         if ((state == IDLE) ? late : late_frame) begin
-          late_starts <= late_starts + 16'd1;
+          if (late_starts != 16'hFFFF) begin
+            late_starts <= late_starts + 16'd1;
+          end
           if (late_recent != 8'hFF) begin
             late_recent <= late_recent + 8'd1;
           end
