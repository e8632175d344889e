--- a/rtl/ppu_apb.sv
+++ b/rtl/ppu_apb.sv
@@ -62,6 +62,8 @@
     logic [1:0] guard;          // edges left before a cut request may be raised again
     logic       held;           // request kept up across a sample reset that began before it
     logic [1:0] settle;         // edges with the sample side back, saturating
+    logic       waited;         // three edges into the access, with no request for three edges
+    logic       overdue;        // waited already at the edge before
     logic       launch;
     logic       answered;
     logic       cut;
@@ -90,9 +92,12 @@
 
     assign cut = req & ~ack_sync & (sample_up ? (held & (settle == 2'd3)) : late_reset);
 
-    // A reset still seen three edges after the start, with no request in flight, overlapped the access.
-    assign finish_error = pending & ~answered & ~sample_up &
-                          (req ? late_reset : ((age == 2'd3) & (launch_age == 2'd3)));
+    // With no request in flight, a reset still seen four edges after the start overlapped the
+    // access. The copy lags a reset that ended before the setup cycle by at most four edges,
+    // the last when its first stage resolves late, so such an access waits and runs normally.
+    assign waited = (age == 2'd3) & (launch_age == 2'd3);
+
+    assign finish_error = pending & ~answered & ~sample_up & (req ? late_reset : (waited & overdue));
 
     assign launch = pending & ~req & sample_up & ~ack_sync & (guard == 2'd0);
 
@@ -140,6 +145,14 @@
         end
     end
 
+    always_ff @(posedge pclk or negedge presetn_sync) begin
+        if (!presetn_sync) begin
+            overdue <= 1'b0;
+        end else begin
+            overdue <= waited;
+        end
+    end
+
     always_ff @(posedge pclk or negedge presetn_sync) begin
         if (!presetn_sync) begin
             settle <= 2'd0;
