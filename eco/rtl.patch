--- a/rtl/ahb_bridge.v
+++ b/rtl/ahb_bridge.v
@@ -3,6 +3,7 @@
 module ahb_bridge (
     input  wire        clock,
     input  wire        reset,
+    input  wire        reset_n,
     input  wire        scan_enable,
 
     // AHB-Lite slave
@@ -127,6 +128,27 @@
         request_write_data <= ahb_hwdata;
     end
 
+    // Raise and drop the request
+    // The request flop clears as soon as reset_n falls, ahead of any edge
+    // that the rest of the bridge takes as a reset edge, so no request rises
+    // in the AHB reset. Its input is low while the bridge is in reset, so
+    // its release needs no timing.
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            request <= 1'b0;
+        end else if (reset) begin
+            request <= 1'b0;
+        end else if (state == STATE_START) begin
+            if (settled && !acknowledge_synchronized && !core_in_reset) begin
+                request <= 1'b1;
+            end
+        end else if (state == STATE_WAIT) begin
+            if (core_in_reset || acknowledge_synchronized) begin
+                request <= 1'b0;
+            end
+        end
+    end
+
     // Sequence the transfer
     always @(posedge clock) begin
         ahb_hrdata <= 32'd0;
@@ -138,7 +160,6 @@
         // A wait state with hready high means the fabric has already dropped
         // the transfer in its own reset.
         if (reset) begin
-            request <= 1'b0;
             if (address_phase) begin
                 state <= STATE_ERROR_FIRST;
             end else if (ahb_hready) begin
@@ -172,7 +193,6 @@
                         if (core_in_reset) begin
                             state <= STATE_ERROR_FIRST;
                         end else begin
-                            request <= 1'b1;
                             state <= STATE_WAIT;
                         end
                     end
@@ -183,10 +203,8 @@
                 // request that is still high when it leaves reset.
                 STATE_WAIT: begin
                     if (core_in_reset) begin
-                        request <= 1'b0;
                         state <= STATE_ERROR_FIRST;
                     end else if (acknowledge_synchronized) begin
-                        request <= 1'b0;
                         if (response_error) begin
                             state <= STATE_ERROR_FIRST;
                         end else begin
--- a/rtl/async_reset_synchronizer.v
+++ b/rtl/async_reset_synchronizer.v
@@ -0,0 +1,29 @@
+// Reset synchronizer with asynchronous assertion
+
+module async_reset_synchronizer (
+    input  wire clock,
+    input  wire reset_n,
+    output wire reset
+);
+
+    reg first_stage;
+    reg second_stage;
+
+    // Assert at once and release on the clock
+    // Both stages clear while reset_n is low, so the reset output rises
+    // without a clock edge and stays high for at least two edges after
+    // reset_n rises. The kit's only flop with a clear, DFFASRHQNx1, is not a
+    // scan flop, so neither stage is on a scan chain.
+    always @(posedge clock or negedge reset_n) begin
+        if (!reset_n) begin
+            first_stage <= 1'b0;
+            second_stage <= 1'b0;
+        end else begin
+            first_stage <= 1'b1;
+            second_stage <= first_stage;
+        end
+    end
+
+    assign reset = !second_stage;
+
+endmodule
--- a/rtl/next_fetch_predictor.v
+++ b/rtl/next_fetch_predictor.v
@@ -74,7 +74,7 @@
         .reset(core_reset)
     );
 
-    reset_synchronizer u_ahb_reset_synchronizer (
+    async_reset_synchronizer u_ahb_reset_synchronizer (
         .clock(ahb_clk),
         .reset_n(ahb_reset_n),
         .reset(ahb_reset)
@@ -508,6 +508,7 @@
     ahb_bridge u_ahb_bridge (
         .clock(ahb_clk),
         .reset(ahb_reset),
+        .reset_n(ahb_reset_n),
         .scan_enable(scan_enable),
         .ahb_hsel(ahb_hsel),
         .ahb_haddr(ahb_haddr),
