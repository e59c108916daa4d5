--- a/tb/tic_tb.sv
+++ b/tb/tic_tb.sv
@@ -29,6 +29,8 @@
   localparam logic [31:0] CTRL_RESET = 32'h0000_0401;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0002;
   localparam logic [31:0] STEP_RESET = 32'h1710_0D04;
+  localparam logic [3:0]  REVISION = 4'd1;
+  localparam logic [31:0] CONFIG_VALUE = {16'h0, REVISION, 4'(NCOEF), 4'h0, 4'(ORDER)};
 
   localparam int FREEZE = 0;
   localparam int CAL_ON = 1;
@@ -37,6 +39,7 @@
   localparam int PGOOD = 2;
   localparam int REFRESH_BUSY = 3;
   localparam int LIMIT = 4;
+  localparam int PGOOD_LOST = 5;
 
   // ports
 
@@ -1037,15 +1040,26 @@
 
   int reconcile_applied = 0;
   bit reconcile_partial = 1'b0;
+  bit reconcile_cut = 1'b0;
 
-  // read back adapted coefficients and settle which pending updates the design applied
-  task automatic reconcile(bit [3:0] indices, bit require_all);
+  // each slice of column i as one set or the other holds it
+  function automatic bit column_of_either(coef_set_t readback, coef_set_t a, coef_set_t b, int i);
+    for (int s = 0; s < 16; s++) begin
+      if (coef_get(readback, s, i) != coef_get(a, s, i) && coef_get(readback, s, i) != coef_get(b, s, i)) return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // Read back adapted coefficients and settle which pending updates the design applied. With
+  // cut_allowed, one column may hold part of a burst, as a region cut off mid-burst leaves it.
+  task automatic reconcile(bit [3:0] indices, bit require_all, bit cut_allowed = 1'b0);
     coef_set_t readback;
     coef_set_t chain [$];
     logic [31:0] data;
     int applied;
     bit partial;
     bit exact;
+    int mixed;
     int count;
     longint keep;
 
@@ -1072,16 +1086,20 @@
       end
       if (exact) applied = m;
     end
+    reconcile_cut = 1'b0;
     for (int m = count - 1; m >= 0 && applied < 0; m--) begin
       exact = 1'b1;
+      mixed = 0;
       for (int i = 0; i < 4; i++) begin
         if (indices[i] && !same_column(readback, chain[m], i) && !same_column(readback, chain[m + 1], i)) begin
-          exact = 1'b0;
+          if (cut_allowed && column_of_either(readback, chain[m], chain[m + 1], i)) mixed++;
+          else exact = 1'b0;
         end
       end
-      if (exact) begin
+      if (exact && mixed <= 1) begin
         applied = m;
         partial = 1'b1;
+        reconcile_cut = mixed == 1;
       end
     end
 
@@ -1213,7 +1231,7 @@
     read_reg(A_STEP, data);
     step_reset = data;
     step_model = data;
-    expect_reg(A_CONFIG, {20'h0, 4'(NCOEF), 4'h0, 4'(ORDER)});
+    expect_reg(A_CONFIG, CONFIG_VALUE);
   endtask
 
   task automatic write_steps(int offset, int gain, int skew, int c2);
@@ -1779,8 +1797,9 @@
 
       // nothing moves while the region is off
       read_reg(A_STATUS, status);
+      if (status[PGOOD_LOST]) error("PGOOD_LOST set by a power-down that the host requested");
       wait_cycles(1200);
-      expect_reg(A_STATUS, status, 32'hFFFF_0017);
+      expect_reg(A_STATUS, status, 32'hFFFF_0037);
       reconcile(4'b1111, 1'b1);
 
       power_up(0, 1'b0);
@@ -1791,7 +1810,7 @@
     wait_cycles($urandom_range(400));
     cal_pgood = 1'b0;
     wait_cycles(8);
-    expect_reg(A_STATUS, 32'h2, 32'h7);
+    expect_reg(A_STATUS, 32'h22, 32'h27);
     region_off();
     expect_reg(A_REGION, 32'h0, 32'hFFFF_FFFF, SLVERR);
     reconcile(4'b1111, 1'b0);
@@ -1929,7 +1948,7 @@
     step_before = step_model;
     pulse_rst_n(8);
     read_first_after_reset(A_STATUS, data);
-    if (data[31:16] != 16'h0 || data[LIMIT] || data[REFRESH_BUSY] || data[CAL_READY]) begin
+    if (data[31:16] != 16'h0 || data[PGOOD_LOST] || data[LIMIT] || data[REFRESH_BUSY] || data[CAL_READY]) begin
       error($sformatf("STATUS 0x%08h right after rst_n", data));
     end
     expect_reg(A_CTRL, ctrl_before);
@@ -1965,7 +1984,7 @@
       wait_cycles($urandom_range(1500));
       pulse_both();
       expect_reg(A_CTRL, CTRL_RESET);
-      expect_reg(A_STATUS, 32'h0000_0002, 32'hFFFF_001B);
+      expect_reg(A_STATUS, 32'h0000_0002, 32'hFFFF_003B);
       expect_reg(coef_addr(int'($urandom_range(15)), OFFSET), 32'h0);
     end
 
@@ -2546,10 +2565,10 @@
     write_reg(A_ID, 32'h0);
     expect_reg(A_ID, 32'h5449_4331);
     write_reg(A_CONFIG, 32'h0);
-    expect_reg(A_CONFIG, {20'h0, 4'(NCOEF), 4'h0, 4'(ORDER)});
+    expect_reg(A_CONFIG, CONFIG_VALUE);
     write_reg(A_SNAP, 32'hFFFF_FFFF);
     check_snap_count();
-    write_reg(A_STATUS, 32'hFFFF_FFEF);
+    write_reg(A_STATUS, 32'hFFFF_FFCF);
     expect_reg(A_STATUS, STATUS_RESET);
 
     // a commit needs its strobe
@@ -2621,6 +2640,217 @@
     wait_cycles(100);
   endtask
 
+  task automatic expect_pgood_lost(input bit want, input string when);
+    logic [31:0] data;
+    read_reg(A_STATUS, data);
+    if (data[PGOOD_LOST] != want) error($sformatf("STATUS.PGOOD_LOST %0b %s, expected %0b", data[PGOOD_LOST], when, want));
+  endtask
+
+  task automatic test_pgood_lost();
+    logic [31:0] data;
+    longint seen;
+
+    watchdog_cycles = 60000;
+    start();
+    set_stimulus(STIM_RANDOM, 0, 0);
+    expect_pgood_lost(1'b0, "after rst_n");
+
+    // a fall with the region off
+    cal_pgood = 1'b0;
+    wait_cycles(8);
+    expect_reg(A_STATUS, 32'h2, 32'h27);
+    cal_pgood = 1'b1;
+    wait_cycles(8);
+
+    // a fall with the region on
+    power_up(0, 1'b1);
+    cal_pgood = 1'b0;
+    wait_cycles(8);
+    region_off();
+    expect_reg(A_STATUS, 32'h22, 32'h27);
+
+    // writes that leave it set
+    write_reg(A_STATUS, 32'h0);
+    expect_pgood_lost(1'b1, "after a write of 0");
+    write_reg(A_STATUS, 32'hFFFF_FFDF);
+    expect_pgood_lost(1'b1, "after a write of 0 beside ones");
+    write_reg(A_STATUS, 32'h20, OKAY, 4'b1110);
+    expect_pgood_lost(1'b1, "after a write of 1 with strobe 0 low");
+
+    // the region's own reset and s_axi_aresetn leave it set
+    cal_pgood = 1'b1;
+    poll_status(CAL_READY, 1'b1, 400, seen);
+    expect_pgood_lost(1'b1, "after the region's reset");
+    pulse_axi_resetn(4);
+    poll_status(CAL_OFF, 1'b1, 400, seen);
+    expect_pgood_lost(1'b1, "after s_axi_aresetn");
+
+    // a write of 1 clears it
+    write_reg(A_STATUS, 32'h20, OKAY, 4'b0001);
+    expect_pgood_lost(1'b0, "after a write of 1");
+
+    // a power-down that the host requested, then a fall with the region off
+    power_up(0, 1'b1);
+    power_down(1'b1);
+    expect_pgood_lost(1'b0, "after a power-down that the host requested");
+    cal_pgood = 1'b0;
+    wait_cycles(8);
+    expect_reg(A_STATUS, 32'h2, 32'h27);
+
+    // falls during the region's reset, the isolation wait and just after the release
+    write_reg(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
+    for (int delay = 6; delay <= 30; delay += 2) begin
+      cal_pgood = 1'b1;
+      wait_cycles(delay);
+      cal_pgood = 1'b0;
+      wait_cycles(8);
+      read_reg(A_STATUS, data);
+      if ((data & 32'h27) != 32'h22) error($sformatf("STATUS 0x%08h after cal_pgood fell %0d cycles into the power-up", data, delay));
+      write_reg(A_STATUS, 32'h20);
+    end
+
+    pgood_lost_sweep();
+    pgood_lost_in_burst();
+
+    // rst_n clears it, and the power-down that rst_n forces is no loss
+    cal_pgood = 1'b1;
+    poll_status(CAL_READY, 1'b1, 400, seen);
+    cal_pgood = 1'b0;
+    wait_cycles(8);
+    cal_pgood = 1'b1;
+    poll_status(CAL_READY, 1'b1, 400, seen);
+    expect_pgood_lost(1'b1, "before rst_n");
+    pulse_rst_n(8);
+    read_first_after_reset(A_STATUS, data);
+    if (data[PGOOD_LOST] || data[31:16] != 16'h0) error($sformatf("STATUS 0x%08h right after rst_n", data));
+    poll_status(CAL_READY, 1'b1, 400, seen);
+    expect_pgood_lost(1'b0, "after the region came up again from rst_n");
+    wait_cycles(100);
+  endtask
+
+  // A fall of cal_pgood while a power-down that the host requested waits for an LMS write burst.
+  // The burst timing is not specified, so each trial clears CAL_ON a few cycles later in the
+  // update's write phase and drops cal_pgood as soon as that write is answered. The request
+  // alone lets a burst finish, so a column left holding part of a burst shows that the fall
+  // reached the controller during that burst, with CAL_ON already 0 and the region still on.
+  task automatic pgood_lost_in_burst();
+    localparam int SPACING = 5;
+    // 16 writes and two closing cycles
+    localparam int BURST = 18;
+    logic [31:0] data;
+    int switches;
+    int decisions;
+    longint epoch_end;
+    longint write_end;
+    longint c;
+    longint accepted;
+    longint fall;
+    bit cut;
+
+    for (int s = 0; s < 16; s++) stim_bias[s] = ((s * 3) % 7) - 3;
+    set_stimulus(STIM_NOISE, 0, 150);
+    write_steps(4, 20, 22, 30);
+    cal_pgood = 1'b1;
+    wait_cycles(8);
+    power_up(0, 1'b0);
+
+    // the last burst ends before the refresh that the tiles take
+    switches = switch_count;
+    decisions = lms_count;
+    while (lms_count == decisions && cycle < watchdog_cycles) @(negedge clk);
+    epoch_end = last_epoch_end;
+    while (switch_count == switches && cycle < watchdog_cycles) @(negedge clk);
+    write_end = last_switch - epoch_end - LATENCY - 16 * NCOEF;
+    $display("write phase ends by %0d cycles after the epoch's last snapshot", write_end);
+
+    cut = 1'b0;
+    for (longint offset = write_end - 4 * BURST; offset <= write_end && !cut; offset += SPACING) begin
+      c = epoch_end_candidate();
+      wait_until(c + offset);
+      write_reg(A_CTRL, ctrl_value(1'b0, 1'b0, 0));
+      accepted = axi_accept_cycle;
+      cal_pgood = 1'b0;
+      fall = cycle;
+      wait_cycles(8);
+      expect_reg(A_STATUS, 32'h2, 32'h7);
+      region_off();
+      reconcile(4'b1111, 1'b0, 1'b1);
+      cut = reconcile_cut;
+      read_reg(A_STATUS, data);
+      $display("CAL_ON cleared %0d cycles after the epoch, cal_pgood low %0d cycles later: %0s, PGOOD_LOST %0b",
+               accepted - c, fall - accepted, cut ? "a burst cut" : "no burst cut", data[PGOOD_LOST]);
+      if (cut && !data[PGOOD_LOST]) error("PGOOD_LOST not set by a fall while a requested power-down waited for a burst");
+      write_reg(A_STATUS, 32'h20);
+      if (!cut) begin
+        cal_pgood = 1'b1;
+        wait_cycles(8);
+        power_up(0, 1'b0);
+      end
+    end
+    if (!cut) error("no fall of cal_pgood cut a write burst");
+
+    write_reg(A_CTRL, ctrl_value(1'b1, 1'b1, 0));
+    clear_bias();
+    set_stimulus(STIM_RANDOM, 0, 0);
+  endtask
+
+  // A write of 1 keeps a loss that a read accepted at the same edge would not yet return. Each
+  // trial moves the fall of cal_pgood one cycle earlier against a STATUS access at a fixed
+  // axi_clk edge, first a read and then, on the same timing, a write of 1.
+  task automatic pgood_lost_sweep();
+    localparam int TRIALS = 16;
+    logic [31:0] data;
+    longint base;
+    longint fall;
+    longint offset [2][TRIALS];
+    bit seen [TRIALS];
+    bit kept [TRIALS];
+    int first_seen;
+
+    for (int k = 0; k < TRIALS; k++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        cal_pgood = 1'b1;
+        wait_cycles(40);
+        axi_drive_point();
+        base = cycle + 40;
+        fall = base + 8 - k;
+        fork
+          begin
+            wait_until(fall);
+            cal_pgood = 1'b0;
+          end
+          begin
+            wait_until(base - 1);
+            if (pass == 0) read_reg(A_STATUS, data);
+            else write_reg(A_STATUS, 32'h20);
+          end
+        join
+        offset[pass][k] = axi_accept_cycle - fall;
+        if (pass == 0) seen[k] = data[PGOOD_LOST];
+        wait_cycles(8);
+        read_reg(A_STATUS, data);
+        if (pass == 1) kept[k] = data[PGOOD_LOST];
+        else if (!data[PGOOD_LOST]) error("PGOOD_LOST not set by a fall with the region on");
+        write_reg(A_STATUS, 32'h20);
+      end
+    end
+
+    first_seen = -1;
+    for (int k = 0; k < TRIALS; k++) begin
+      if (offset[0][k] != offset[0][0] + k || offset[1][k] != offset[0][k]) begin
+        error($sformatf("meeting sweep accepted its accesses at offsets %0d and %0d in trial %0d", offset[0][k], offset[1][k], k));
+      end
+      if (first_seen >= 0 && !seen[k]) error($sformatf("PGOOD_LOST read 0 again at offset %0d", offset[0][k]));
+      if (seen[k] && first_seen < 0) first_seen = k;
+      if (kept[k] == seen[k]) begin
+        error($sformatf("write of 1 at offset %0d %s a loss that a read %s", offset[1][k], kept[k] ? "kept" : "cleared",
+                        seen[k] ? "returned" : "did not return"));
+      end
+    end
+    if (first_seen <= 0) error("meeting sweep did not see PGOOD_LOST rise against the read");
+    else $display("a read returns PGOOD_LOST from offset %0d", offset[0][first_seen]);
+  endtask
+
   // run
 
   initial begin
@@ -2636,6 +2866,7 @@
       "power": test_power();
       "resets": test_resets();
       "axi": test_axi();
+      "pgood_lost": test_pgood_lost();
       "vectors": test_vectors();
       default: error($sformatf("unknown test %s", test_name));
     endcase
--- /dev/null
+++ b/tests/cases/bench_pgood_lost_in_burst.sed
@@ -0,0 +1,2 @@
+# expect: PGOOD_LOST not set by a fall while a requested power-down waited for a burst
+s/assign pgood_drop = !pgood \&\& !cal_off;/assign pgood_drop = !pgood \&\& !cal_off \&\& !(state == ON \&\& !cal_on);/
