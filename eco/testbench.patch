diff -ruN a/tb/rcu_counter_deposit.sv b/tb/rcu_counter_deposit.sv
--- a/tb/rcu_counter_deposit.sv
+++ b/tb/rcu_counter_deposit.sv
@@ -0,0 +1,49 @@
+// Counter deposits on the RTL, bound into the merger and the sequencer
+
+// Only the saturation check compiles this file in, because sign-off's bench
+// may not reach inside the design. The value replaces what the counter takes
+// at its next clock edge: it is written at the falling edge after that edge,
+// with a plain assignment. A netlist's flop gets the same through its D input
+// from the hooks that scripts/netlist_deposit.py writes. Both clocks are
+// gated, so the bench deposits while frames run, at an edge that brings no
+// count.
+module rcu_merger_deposit;
+
+  initial rcu_tb_pkg::counter_hooks++;
+
+  always @(rcu_tb_pkg::deposit) begin
+    if (rcu_tb_pkg::deposit_drops >= 0) begin
+      @(posedge rcu_merger.clk);
+      @(negedge rcu_merger.clk);
+      rcu_merger.report_drops = 16'(rcu_tb_pkg::deposit_drops);
+      $display("RTL deposit: u_merger.report_drops set to %0d", rcu_merger.report_drops);
+    end
+    rcu_tb_pkg::deposits_made++;
+  end
+
+endmodule
+
+module rcu_sequencer_deposit;
+
+  initial rcu_tb_pkg::counter_hooks++;
+
+  always @(rcu_tb_pkg::deposit) begin
+    if (rcu_tb_pkg::deposit_starts >= 0 || rcu_tb_pkg::deposit_frames >= 0) begin
+      @(posedge rcu_sequencer.count_clk);
+      @(negedge rcu_sequencer.count_clk);
+      if (rcu_tb_pkg::deposit_starts >= 0) begin
+        rcu_sequencer.late_starts = 16'(rcu_tb_pkg::deposit_starts);
+        $display("RTL deposit: u_sequencer.late_starts set to %0d", rcu_sequencer.late_starts);
+      end
+      if (rcu_tb_pkg::deposit_frames >= 0) begin
+        rcu_sequencer.frame_count = 16'(rcu_tb_pkg::deposit_frames);
+        $display("RTL deposit: u_sequencer.frame_count set to %0d", rcu_sequencer.frame_count);
+      end
+    end
+    rcu_tb_pkg::deposits_made++;
+  end
+
+endmodule
+
+bind rcu_merger rcu_merger_deposit u_deposit ();
+bind rcu_sequencer rcu_sequencer_deposit u_deposit ();
diff -ruN a/tb/rcu_model.sv b/tb/rcu_model.sv
--- a/tb/rcu_model.sv
+++ b/tb/rcu_model.sv
@@ -241,6 +241,11 @@
 
   endclass
 
+  // REPORT_DROPS and LATE_STARTS stop at 65,535 until the core reset
+  function automatic int unsigned error_count(longint events);
+    return events > MAX_COUNT ? MAX_COUNT : int'(events);
+  endfunction
+
   // register map
   localparam logic [7:0] REG_ID           = 8'h00;
   localparam logic [7:0] REG_CTRL         = 8'h01;
diff -ruN a/tb/rcu_tb_pkg.sv b/tb/rcu_tb_pkg.sv
--- a/tb/rcu_tb_pkg.sv
+++ b/tb/rcu_tb_pkg.sv
@@ -105,6 +105,16 @@
     return -1;
   endfunction
 
+  // Counter deposits, made by hooks that the saturation check compiles in,
+  // for the RTL or for a netlist. A value below 0 leaves that counter alone,
+  // and each hook counts itself in deposits_made once it is done.
+  int   counter_hooks  = 0;
+  int   deposits_made  = 0;
+  int   deposit_drops  = -1;
+  int   deposit_starts = -1;
+  int   deposit_frames = -1;
+  event deposit;
+
   int marches_solid   = 0;
   int marches_checker = 0;
 
diff -ruN a/tb/tb_elnath_rcu.sv b/tb/tb_elnath_rcu.sv
--- a/tb/tb_elnath_rcu.sv
+++ b/tb/tb_elnath_rcu.sv
@@ -41,9 +41,9 @@
   int unsigned seed      = 1;
   real         period_ns = 80.0 / 11.0;
 
-  // Metal revision that ID must report. It is 0 until a metal-only fix
-  // raises it, and +metal_revision=N sets it for such a netlist.
-  int unsigned metal_revision = 0;
+  // Metal revision that ID must report, 1 since the metal-only fix of
+  // Release 1.2. +metal_revision=N sets another.
+  int unsigned metal_revision = 1;
 
   // -------------------------------------------------------------------------
   // ports
@@ -221,6 +221,10 @@
   int          dropped_sum   = 0;
   int          delayed_sum   = 0;
   bit          delays_expected = 1'b0;
+  bit          every_start_delayed = 1'b0;
+  int          header_drops_top = 0;
+  int          header_delays_top = 0;
+  int unsigned frame_number_start = 0;
   peak_t       received[4][4];
   bit          pt_hold_valid = 1'b0;
   logic [63:0] pt_hold_data  = '0;
@@ -387,6 +391,7 @@
     int skip;
     int want;
     int dropped;
+    bit follows;
     int unsigned stamp;
     longint      relative;
     longint      start;
@@ -407,12 +412,14 @@
       frame_base = number - expected_q[skip].frame;
       base_known = 1'b1;
       $display("first report after the reset: frame number %0d for the bench's frame %0d", number, expected_q[skip].frame);
-      if (frame_base != 0 && frame_base != -1) begin
-        fail($sformatf("frame number %0d for the bench's frame %0d", number, expected_q[skip].frame));
+      if (!(((frame_base - frame_number_start) & 16'hFFFF) inside {16'h0000, 16'hFFFF})) begin
+        fail($sformatf("frame number %0d for the bench's frame %0d, with FRAME_COUNT at %0d before it", number,
+                       expected_q[skip].frame, frame_number_start));
       end
     end
 
-    want    = number - frame_base;
+    // frame numbers wrap at 16 bits
+    want    = (number - frame_base) & 16'hFFFF;
     dropped = 0;
     while (expected_q.size() > 0 && expected_q[0].frame < want) begin
       void'(expected_q.pop_front());
@@ -423,9 +430,10 @@
       return;
     end
     current = expected_q.pop_front();
-    if (last_header >= 0 && number != last_header + dropped + 1) begin
+    if (last_header >= 0 && number != ((last_header + dropped + 1) & 16'hFFFF)) begin
       fail($sformatf("frame number %0d after %0d with %0d drops", number, last_header, dropped));
     end
+    follows     = last_header >= 0;
     last_header = number;
 
     if (d[63:60] != 4'b1000) begin
@@ -440,6 +448,12 @@
     if (!delays_expected && d[31:24] != 0) begin
       fail($sformatf("frame %0d header counts %0d delayed starts, with the frame period longer than a frame", number, d[31:24]));
     end
+    // with the frame period shorter than a frame, every start after the first waits
+    if (every_start_delayed && follows && int'(d[31:24]) != (dropped + 1 > 255 ? 255 : dropped + 1)) begin
+      fail($sformatf("frame %0d header counts %0d delayed starts, expected %0d", number, d[31:24], dropped + 1));
+    end
+    if (int'(d[39:32]) > header_drops_top) header_drops_top = int'(d[39:32]);
+    if (int'(d[31:24]) > header_delays_top) header_delays_top = int'(d[31:24]);
     dropped_sum += int'(d[39:32]);
     delayed_sum += int'(d[31:24]);
 
@@ -557,6 +571,7 @@
     last_header    = -1;
     dropped_sum    = 0;
     delayed_sum    = 0;
+    frame_number_start = 0;
     pt_hold_valid  = 1'b0;
     frame_period   = 20000;
     timer_epoch++;
@@ -2240,6 +2255,203 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // REPORT_DROPS and LATE_STARTS past 65,535, FRAME_COUNT past its wrap
+
+  // The hooks take the values at the counters' next clock edges, which come
+  // only while frames run, because both clocks are gated. A value below 0
+  // leaves that counter alone.
+  task automatic deposit_counters(int drops, int starts, int frames);
+    longint limit;
+    @(negedge core_clk);
+    rcu_tb_pkg::deposits_made  = 0;
+    rcu_tb_pkg::deposit_drops  = drops;
+    rcu_tb_pkg::deposit_starts = starts;
+    rcu_tb_pkg::deposit_frames = frames;
+    -> rcu_tb_pkg::deposit;
+    limit = cycle + 3000;
+    while (rcu_tb_pkg::deposits_made < rcu_tb_pkg::counter_hooks && cycle < limit) @(tick);
+    if (rcu_tb_pkg::deposits_made < rcu_tb_pkg::counter_hooks) begin
+      fail($sformatf("%0d of %0d counter deposits made within 3000 cycles", rcu_tb_pkg::deposits_made,
+                     rcu_tb_pkg::counter_hooks));
+    end
+  endtask
+
+  task automatic wait_frame_start(int timeout_cycles);
+    int     started;
+    longint limit;
+    started = frames_seen;
+    limit   = cycle + timeout_cycles;
+    while (frames_seen == started && cycle < limit) @(tick);
+    if (frames_seen == started) begin
+      fail($sformatf("no frame started within %0d cycles after frame %0d", timeout_cycles, started));
+    end
+  endtask
+
+  // The counters read after a frame start. LATE_STARTS and FRAME_COUNT follow
+  // from the frames started since the counts given, and REPORT_DROPS may step
+  // once, for the report before this frame.
+  task automatic read_counters(int unsigned starts_from, int unsigned frames_from, inout int unsigned drops);
+    logic [31:0] value;
+    int          started;
+    started = frames_seen;
+    reg_read(REG_LATE_STARTS, value);
+    if (value[15:0] != error_count(longint'(starts_from) + started - 1)) begin
+      fail($sformatf("LATE_STARTS reads %0d after frame %0d, expected %0d", value[15:0], started,
+                     error_count(longint'(starts_from) + started - 1)));
+    end
+    reg_read(REG_FRAME_COUNT, value);
+    if (value[15:0] != ((frames_from + started) & 16'hFFFF)) begin
+      fail($sformatf("FRAME_COUNT reads %0d after frame %0d, expected %0d", value[15:0], started,
+                     (frames_from + started) & 16'hFFFF));
+    end
+    reg_read(REG_REPORT_DROPS, value);
+    if (value[15:0] != drops && value[15:0] != error_count(longint'(drops) + 1)) begin
+      fail($sformatf("REPORT_DROPS went from %0d to %0d in frame %0d", drops, value[15:0], started));
+    end
+    drops = value[15:0];
+    if (frames_seen != started) begin
+      fail($sformatf("frame %0d started while the counters were read", frames_seen));
+    end
+  endtask
+
+  // no more timer restarts, then every stored report out
+  task automatic drain_reports();
+    longint quiet;
+    reg_write(REG_FRAME_PERIOD, 200000);
+    quiet = cycle;
+    while (cycle - quiet < 3000) begin
+      @(tick);
+      if (last_fire > quiet - tail_cycles) quiet = cycle;
+    end
+    pt_ready_percent = 100;
+    quiet = cycle;
+    while (cycle - quiet < 1500) begin
+      @(tick);
+      if (pt_valid) quiet = cycle;
+    end
+    reg_expect(REG_PT_LEVEL, 32'h3FF, 0, "PT_LEVEL after the drain");
+    stop_frames();
+  endtask
+
+  task automatic test_counter_saturation();
+    int unsigned drops_from;
+    int unsigned starts_from;
+    int unsigned frames_from;
+    int unsigned drops;
+    bit          saw_65534;
+    int          dropped;
+    int          written;
+
+    // a core reset ends whatever ran before
+    fire_core_reset(real'(random_range(0, 99)) * period_ns / 100.0);
+    wait (rst_n == 1'b0);
+    wait (rst_n == 1'b1);
+    written = headers;
+    wait_idle_after_clear();
+
+    // Three events short of 65,535, and FRAME_COUNT two frames short of its
+    // wrap. Sign-off's runs bind no hook, and there the counters run from 0,
+    // so only the per-frame fields saturate.
+    if (rcu_tb_pkg::counter_hooks == 2) begin
+      drops_from  = 65533;
+      starts_from = 65533;
+      frames_from = 65534;
+      $display("counter deposit: 2 of the 2 hooks bound");
+    end else begin
+      drops_from  = 0;
+      starts_from = 0;
+      frames_from = 0;
+      $display("no deposit: %0d of the 2 hooks bound, so u_merger.report_drops and u_sequencer.late_starts count from 0",
+               rcu_tb_pkg::counter_hooks);
+    end
+    frame_number_start = frames_from;
+
+    // Frames longer than the frame period into a receiver that takes nothing:
+    // every start after the first waits for the report before it, and once
+    // the point buffer is full every report is dropped, 260 or more in a row.
+    pt_ready_percent    = 0;
+    delays_expected     = 1'b1;
+    every_start_delayed = 1'b1;
+    header_drops_top    = 0;
+    header_delays_top   = 0;
+    configure(400, 47, 0, 1, 0);
+    start_frames(4'b1111);
+    wait_frame_start(3000);
+
+    // The deposits land in the first frame's tail, where the sequencer's
+    // clock ticks and its counters stand still, and at the start of its
+    // report, which fits, so no count is lost.
+    if (rcu_tb_pkg::counter_hooks == 2) begin
+      deposit_counters(drops_from, starts_from + frames_seen - 1, frames_from + frames_seen);
+    end
+    drops     = drops_from;
+    saw_65534 = 1'b0;
+    while (frames_seen < 300) begin
+      wait_frame_start(3000);
+      read_counters(starts_from, frames_from, drops);
+      if (drops == 65534) saw_65534 = 1'b1;
+
+      // the register-port reset leaves both counters alone
+      if (frames_seen == 100) begin
+        fire_port_reset(real'(random_range(3, 40)));
+        wait_resets_done();
+        reg_expect(REG_REPORT_DROPS, 32'hFFFF, drops, "REPORT_DROPS after a register-port reset");
+        reg_expect(REG_LATE_STARTS, 32'hFFFF, error_count(longint'(starts_from) + frames_seen - 1),
+                   "LATE_STARTS after a register-port reset");
+      end
+    end
+    if (rcu_tb_pkg::counter_hooks == 2 && (!saw_65534 || drops != 65535)) begin
+      fail($sformatf("REPORT_DROPS %s 65,534 and reads %0d after 300 frames", saw_65534 ? "read" : "never read", drops));
+    end
+
+    // the receiver takes records again, and the next report that fits is written
+    pt_ready_percent = 100;
+    for (int n = 0; n < 3; n++) begin
+      wait_frame_start(3000);
+      read_counters(starts_from, frames_from, drops);
+    end
+    drain_reports();
+    written = headers - written;
+    dropped = frames_seen - written;
+    $display("%0d frames, %0d reports written, %0d dropped, headers counted up to %0d drops and %0d delayed starts",
+             frames_seen, written, dropped, header_drops_top, header_delays_top);
+    reg_expect(REG_REPORT_DROPS, 32'hFFFF, error_count(longint'(drops_from) + dropped), "REPORT_DROPS after the drain");
+    reg_expect(REG_LATE_STARTS, 32'hFFFF, error_count(longint'(starts_from) + frames_seen - 1), "LATE_STARTS after the drain");
+    reg_expect(REG_FRAME_COUNT, 32'hFFFF, (frames_from + frames_seen) & 16'hFFFF, "FRAME_COUNT after the drain");
+    if (dropped < 256 || header_drops_top != 255 || header_delays_top != 255) begin
+      fail($sformatf("%0d reports dropped, header fields up to %0d drops and %0d delayed starts, expected both at 255",
+                     dropped, header_drops_top, header_delays_top));
+    end
+
+    // the core reset clears them, and they count again from 0
+    fire_core_reset(real'(random_range(0, 99)) * period_ns / 100.0);
+    wait (rst_n == 1'b0);
+    wait (rst_n == 1'b1);
+    written = headers;
+    reg_expect(REG_REPORT_DROPS, 32'hFFFF, 0, "REPORT_DROPS after the core reset");
+    reg_expect(REG_LATE_STARTS, 32'hFFFF, 0, "LATE_STARTS after the core reset");
+    reg_expect(REG_FRAME_COUNT, 32'hFFFF, 0, "FRAME_COUNT after the core reset");
+    wait_idle_after_clear();
+    pt_ready_percent = 0;
+    configure(400, 47, 0, 1, 0);
+    start_frames(4'b1111);
+    drops = 0;
+    while (drops < 2 && frames_seen < 60) begin
+      wait_frame_start(3000);
+      read_counters(0, 0, drops);
+    end
+    drain_reports();
+    dropped = frames_seen - (headers - written);
+    reg_expect(REG_REPORT_DROPS, 32'hFFFF, dropped, "REPORT_DROPS counted again after the core reset");
+    reg_expect(REG_LATE_STARTS, 32'hFFFF, frames_seen - 1, "LATE_STARTS counted again after the core reset");
+    if (dropped < 2) begin
+      fail($sformatf("%0d reports dropped after the core reset, the case needs 2", dropped));
+    end
+    delays_expected     = 1'b0;
+    every_start_delayed = 1'b0;
+  endtask
+
+  // -------------------------------------------------------------------------
   // test_mode: every register on scan_clk, the resets straight from the pins
 
   task automatic test_scan_clock();
@@ -2361,7 +2573,7 @@
     end
     reg_expect(REG_PT_LEVEL, 32'h3FF, 0, "PT_LEVEL after the drain");
     reg_expect(REG_FRAME_COUNT, 32'hFFFF, frames_seen, "FRAME_COUNT");
-    reg_expect(REG_REPORT_DROPS, 32'hFFFF, frames_seen - headers, "REPORT_DROPS");
+    reg_expect(REG_REPORT_DROPS, 32'hFFFF, error_count(frames_seen - headers), "REPORT_DROPS");
     reg_read(REG_LATE_STARTS, value);
     if (value[15:0] < delayed_sum || value[15:0] > delayed_sum + frames_seen - (last_header - frame_base) || value[15:0] == 0) begin
       fail($sformatf("LATE_STARTS %0d, headers counted %0d delayed starts", value[15:0], delayed_sum));
@@ -2685,11 +2897,14 @@
     void'(random());
     reg_phase_ns = 1.0 + real'(random() % 4800) / 100.0;
     if (test_name == "saturate") begin
-      watchdog_cycles = 900000;
+      watchdog_cycles = 1500000;
     end
     if (test_name == "frames") begin
       watchdog_cycles = 3000000;
     end
+    if (test_name == "counter_saturation") begin
+      watchdog_cycles = 600000;
+    end
 
     case (test_name)
       "workload":    test_workload();
@@ -2699,7 +2914,14 @@
       "resets":      test_resets();
       "bins":        test_bins();
       "frames":      test_frames();
-      "saturate":    test_saturate();
+      "saturate": begin
+        test_saturate();
+        test_counter_saturation();
+      end
+      "counter_saturation": begin
+        power_up();
+        test_counter_saturation();
+      end
       "scan_clock":  test_scan_clock();
       default:       fail($sformatf("no test named %s", test_name));
     endcase
