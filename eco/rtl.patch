--- a/rtl/top/tic_axi_slave.sv
+++ b/rtl/top/tic_axi_slave.sv
@@ -52,7 +52,8 @@
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [31:0] ID = 32'h5449_4331;
-  localparam logic [31:0] CONFIG = {20'd0, 4'(POLY_ORDER + 2), 4'd0, 4'(POLY_ORDER)};
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] CONFIG = {16'd0, REVISION, 4'(POLY_ORDER + 2), 4'd0, 4'(POLY_ORDER)};
 
   localparam logic [3:0] EPOCH_LOG2_RESET = 4'd4;
   localparam logic [5:0] STEP_OFFSET_RESET = 6'd4;
--- a/rtl/top/tic_power_control.sv
+++ b/rtl/top/tic_power_control.sv
@@ -8,6 +8,7 @@
   output logic region_clock_enable,
   output logic region_reset_n,
   output logic pgood,
+  output logic pgood_drop,
   output logic cal_ready,
   output logic cal_off,
   output logic burst_allowed
@@ -94,4 +95,7 @@
   assign cal_off = state == OFF;
   assign burst_allowed = state == ON && cal_on;
 
+  // one cycle: pgood low while the state is not yet forced to OFF
+  assign pgood_drop = !pgood && !cal_off;
+
 endmodule
--- a/rtl/top/tic_register_file.sv
+++ b/rtl/top/tic_register_file.sv
@@ -20,6 +20,7 @@
   input  logic        cal_ready,
   input  logic        cal_off,
   input  logic        pgood,
+  input  logic        pgood_drop,
   input  logic        refresh_busy,
   input  logic [15:0] commit_count,
   input  logic        update_limit,
@@ -43,6 +44,7 @@
   logic in_reset;
   logic ready;
   logic clear_limit;
+  logic clear_pgood_lost;
 
   assign open = request && !acknowledge;
   assign in_reset = !rst_n;
@@ -52,6 +54,7 @@
   assign host_write = host_write_request && host_write_ready;
   assign commit_request = open && rst_n && request_command && request_strobe[0] && request_data[0];
   assign clear_limit = open && rst_n && request_status && request_write && request_strobe[0] && request_data[4];
+  assign clear_pgood_lost = open && rst_n && request_status && request_write && request_strobe[0] && request_data[5];
 
   // STATUS.LIMIT, where a new event wins over a clear in the same cycle
   logic limit;
@@ -66,6 +69,19 @@
     end
   end
 
+  // STATUS.PGOOD_LOST, where a new event wins over a clear in the same cycle
+  logic pgood_lost;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pgood_lost <= 1'b0;
+    end else if (pgood_drop) begin
+      pgood_lost <= 1'b1;
+    end else if (clear_pgood_lost) begin
+      pgood_lost <= 1'b0;
+    end
+  end
+
   // response
   logic        refused;
   logic [31:0] read_value;
@@ -75,7 +91,7 @@
   always_comb begin
     read_value = '0;
     if (request_status) begin
-      read_value = {commit_count, 11'd0, limit, refresh_busy, pgood, cal_off, cal_ready};
+      read_value = {commit_count, 10'd0, pgood_lost, limit, refresh_busy, pgood, cal_off, cal_ready};
     end
     if (request_region_status) begin
       read_value = {update_count, epoch_count};
--- a/rtl/top/tic_top.sv
+++ b/rtl/top/tic_top.sv
@@ -408,6 +408,7 @@
   logic region_clock_enable;
   logic region_reset_n;
   logic pgood;
+  logic pgood_drop;
   logic cal_ready;
   logic cal_off;
   logic burst_allowed;
@@ -423,6 +424,7 @@
     .region_clock_enable(region_clock_enable),
     .region_reset_n     (region_reset_n),
     .pgood              (pgood),
+    .pgood_drop         (pgood_drop),
     .cal_ready          (cal_ready),
     .cal_off            (cal_off),
     .burst_allowed      (burst_allowed)
@@ -600,6 +602,7 @@
     .cal_ready            (cal_ready),
     .cal_off              (cal_off),
     .pgood                (pgood),
+    .pgood_drop           (pgood_drop),
     .refresh_busy         (refresh_busy),
     .commit_count         (commit_count),
     .update_limit         (upd_limit),
