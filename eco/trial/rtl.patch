--- a/rtl/uaru_sweep.sv
+++ b/rtl/uaru_sweep.sv
@@ -164,13 +164,30 @@
 
   assign cap_expired = (epoch_cap != 16'd0) & (epoch_timer >= epoch_cap);
 
+  // A header is taken only after it has waited a whole cycle outside an admission, so
+  // that the numbering compare and the admission see a boundary that the ingest port, on
+  // another group clock, has held for one full cycle (trial late fix).
+
+  logic header_waited;
+  logic header_ready;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      header_waited <= 1'b0;
+    end else begin
+      header_waited <= header_pending & ~admit;
+    end
+  end
+
+  assign header_ready = header_pending & header_waited;
+
   // Flush and numbering break
 
   logic numbering_break;
   logic flushing;
   logic stream_end;
 
-  assign numbering_break = header_pending & stream_active & (header_boundary != newest_boundary + 16'd1);
+  assign numbering_break = header_ready & stream_active & (header_boundary != newest_boundary + 16'd1);
   assign flushing = flush_request | numbering_break;
   assign stream_end = flushing & (&is_empty);
 
@@ -178,7 +195,7 @@
 
   logic admit_now;
 
-  assign admit_now = header_pending & ~flushing & ~admit & is_empty[next_free] & ~|is_filling
+  assign admit_now = header_ready & ~flushing & ~admit & is_empty[next_free] & ~|is_filling
                    & (sweeps_done | cap_expired);
 
   always_ff @(posedge clk) begin
