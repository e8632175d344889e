--- a/rtl/ppu_apb.sv
+++ b/rtl/ppu_apb.sv
@@ -60,6 +60,8 @@
     logic [1:0] age;            // edges since the access was first seen, saturating
     logic [1:0] launch_age;     // edges since the request was raised, 3 if it never was
     logic [1:0] guard;          // edges left before a cut request may be raised again
+    logic       held;           // request kept up across a sample reset that began before it
+    logic [1:0] settle;         // edges with the sample side back, saturating
     logic       launch;
     logic       answered;
     logic       cut;
@@ -73,15 +75,24 @@
 
     assign finish_normal = pending & answered;
 
-    assign cut = req & ~ack_sync & ~sample_up;
+    // The synchronized copy lags the port by two edges on assertion and four on release,
+    // one more when its first stage resolves late.
+    // A reset first seen within two edges of the launch began before the request rose, so the
+    // register file cannot have taken it before the reset, but may take it once after. The
+    // request is then held until the sample side has been back for three edges, long enough
+    // for that acknowledge to arrive, and is raised again only if none came. If the sample
+    // side is still down four edges after the launch, the access fails: either the register
+    // file was in reset when the request rose and never takes it, or a second reset has
+    // cleared a take together with its acknowledge.
+    // A reset first seen later may have followed a take whose acknowledge it cleared, so the
+    // access fails at once and the request is never raised again.
+    assign late_reset = held ? (launch_age == 2'd3) : (launch_age >= 2'd2);
 
-    // The synchronized copy lags the port by two edges on assertion and four on release.
-    // A reset first seen within two edges of the request may have ended before it, and the
-    // register file may then take the request, so it is raised again rather than failed.
-    // A reset still seen three edges after the start, with no request in flight, overlapped the access.
-    assign late_reset = req ? (launch_age >= 2'd2) : ((age == 2'd3) & (launch_age == 2'd3));
+    assign cut = req & ~ack_sync & (sample_up ? (held & (settle == 2'd3)) : late_reset);
 
-    assign finish_error = pending & ~sample_up & ~answered & late_reset;
+    // A reset still seen three edges after the start, with no request in flight, overlapped the access.
+    assign finish_error = pending & ~answered & ~sample_up &
+                          (req ? late_reset : ((age == 2'd3) & (launch_age == 2'd3)));
 
     assign launch = pending & ~req & sample_up & ~ack_sync & (guard == 2'd0);
 
@@ -119,6 +130,26 @@
         end
     end
 
+    always_ff @(posedge pclk or negedge presetn_sync) begin
+        if (!presetn_sync) begin
+            held <= 1'b0;
+        end else if (!req || answered || cut) begin
+            held <= 1'b0;
+        end else if (!sample_up && launch_age < 2'd2) begin
+            held <= 1'b1;
+        end
+    end
+
+    always_ff @(posedge pclk or negedge presetn_sync) begin
+        if (!presetn_sync) begin
+            settle <= 2'd0;
+        end else if (!held || !sample_up) begin
+            settle <= 2'd0;
+        end else if (settle != 2'd3) begin
+            settle <= settle + 2'd1;
+        end
+    end
+
     // REQUEST
 
     always_ff @(posedge pclk or negedge presetn_sync) begin
