--- a/tests/fourstate/fourstate_tb.sv
+++ b/tests/fourstate/fourstate_tb.sv
@@ -285,7 +285,7 @@
 
     // a read presented in the first cycle after the resets, then ordinary traffic
     expect_read(12'h000, 32'h5449_4331, 32'hFFFF_FFFF, 2'b00);
-    expect_read(12'h004, {20'h0, 4'(ORDER + 2), 4'h0, 4'(ORDER)}, 32'hFFFF_FFFF, 2'b00);
+    expect_read(12'h004, {16'h0, 4'd1, 4'(ORDER + 2), 4'h0, 4'(ORDER)}, 32'hFFFF_FFFF, 2'b00);
     expect_write(12'h008, 32'h0000_0003, 2'b00);
     waited = 0;
     do begin
