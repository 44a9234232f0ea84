diff --git a/rtl/swe_peak.sv b/rtl/swe_peak.sv
index c6aa8b5..e99bd2f 100644
--- a/rtl/swe_peak.sv
+++ b/rtl/swe_peak.sv
@@ -157,7 +157,7 @@ module swe_peak
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       edge_peak <= 1'b0;
-    end else if (state == IDLE && start && edge_speed) begin
+    end else if (state == IDLE && start && (best_speed == 6'd0 || best_speed == 6'd62)) begin
       edge_peak <= 1'b1;
     end else if (status_sent) begin
       edge_peak <= 1'b0;
