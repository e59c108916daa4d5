--- a/tests/power_cycle/power_cycle_tb.sv
+++ b/tests/power_cycle/power_cycle_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [11:0] A_REGION = 12'h018;
   localparam logic [11:0] A_COEF = 12'h100;
 
+  localparam int STATUS_PGOOD_LOST = 5;
+
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -552,6 +554,7 @@
     int seen;
     int commits;
     int changed;
+    bit pgood_lost_set;
 
     if (FLOPS < 1000) $fatal(1, "only %0d always-on flops found", FLOPS);
     if (CLAMPS < 1) $fatal(1, "no isolation clamp found");
@@ -574,6 +577,7 @@
     wait_status(0, 200, seen);
     wait_update(1, 0, 3000);
     read(A_STATUS, data);
+    if (data[STATUS_PGOOD_LOST] !== 1'b0) error($sformatf("PGOOD_LOST set after rst_n: STATUS 0x%08h", data));
     baseline();
 
     for (int round = 1; round <= ROUNDS; round++) begin
@@ -599,6 +603,7 @@
       repeat (200) @(negedge clk);
       read(A_STATUS, data);
       if (data[3:0] !== 4'b0010) error($sformatf("STATUS 0x%08h with the region off", data));
+      if (data[STATUS_PGOOD_LOST] !== 1'b0) error($sformatf("PGOOD_LOST set by cal_pgood falling in CAL_OFF: STATUS 0x%08h", data));
       commits = int'(data[31:16]);
       write(A_CTRL, ctrl(1'b1, 1'b1));
       repeat (200) @(negedge clk);
@@ -630,6 +635,8 @@
         repeat (100) @(posedge clk);
         read(A_STATUS, data);
         if (data[2:0] !== 3'b010) error($sformatf("STATUS 0x%08h while cal_pgood is low", data));
+        pgood_lost_set = data[STATUS_PGOOD_LOST] === 1'b1;
+        if (!pgood_lost_set) error($sformatf("PGOOD_LOST not set after cal_pgood fell during the power-up: STATUS 0x%08h", data));
         vdd_cal = 1'b1;
         repeat (20) @(posedge clk);
         cal_pgood = 1'b1;
@@ -641,6 +648,20 @@
       read(A_REGION, data);
       if (data !== '0) error($sformatf("REGION_STATUS 0x%08h after the region's reset", data));
 
+      // PGOOD_LOST holds through the power-up and through a write that clears LIMIT
+      // alone, and a write of 1 to its own bit clears it
+      if (round == 2) begin
+        read(A_STATUS, data);
+        if (data[STATUS_PGOOD_LOST] !== 1'b1) error($sformatf("PGOOD_LOST lost during the power-up: STATUS 0x%08h", data));
+        write(A_STATUS, 32'h0000_0010);
+        read(A_STATUS, data);
+        if (data[STATUS_PGOOD_LOST] !== 1'b1) error($sformatf("PGOOD_LOST cleared by a write to LIMIT: STATUS 0x%08h", data));
+        write(A_STATUS, 32'h0000_0020);
+        read(A_STATUS, data);
+        if (data[STATUS_PGOOD_LOST] !== 1'b0) error($sformatf("PGOOD_LOST not cleared by a write of 1: STATUS 0x%08h", data));
+        else if (pgood_lost_set) $display("cycle %0d: PGOOD_LOST set by the fall of cal_pgood and cleared by the host", cycle);
+      end
+
       // updates resume once FREEZE is cleared, and reach every tile
       phase = "resumed";
       write(A_CTRL, ctrl(1'b0, 1'b1));
--- /dev/null
+++ b/tests/cases/power_cycle_pgood_lost_stuck.sed
@@ -0,0 +1,4 @@
+# expect: PGOOD_LOST not set
+/^ *[A-Za-z0-9_]* \\u_register_file\.pgood_lost[$ ]/,/;/ {
+  s/\.D([^)]*)/.D(1'b0)/
+}
