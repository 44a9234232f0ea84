diff --git a/rtl/swe_egress.sv b/rtl/swe_egress.sv
index e77779b..95cc8e0 100644
--- a/rtl/swe_egress.sv
+++ b/rtl/swe_egress.sv
@@ -23,7 +23,8 @@ module swe_egress
   output logic                  out_last,
   output logic [31:0]           out_data,
   input  logic                  out_ready,
-  output logic                  result_busy
+  output logic                  result_busy,
+  output logic                  status_sent
 );
 
   localparam logic [6:0] LAST_BEAT = 7'd67;
@@ -44,6 +45,7 @@ module swe_egress
   assign transfer = out_valid && out_ready;
   assign data_update = result_ready || transfer;
   assign result_busy = out_valid;
+  assign status_sent = transfer && beat == 7'd0;
 
   // STATUS WORD
   assign next_count = region_count + 16'd1;
diff --git a/rtl/swe_peak.sv b/rtl/swe_peak.sv
index 8d6174d..e948ce1 100644
--- a/rtl/swe_peak.sv
+++ b/rtl/swe_peak.sv
@@ -15,7 +15,8 @@ module swe_peak
 
   output logic                  done,
   output logic [13:0]           refined,
-  output logic                  edge_peak
+  output logic                  edge_peak,
+  input  logic                  status_sent   // status word of the result transferred
 );
 
   localparam int DIVIDE_WIDTH = 23;    // 2b - a - c stays below 2^22
@@ -123,7 +124,17 @@ module swe_peak
   // REFINED INDEX
   assign refined = {best_speed, 8'h00} + (negative ? -{6'b000000, quotient} : {6'b000000, quotient});
 
-  // Edge-peak flag, reserved and reading zero.
-  assign edge_peak = 1'b0;
+  // EDGE-PEAK FLAG
+  // Set with the result of an edge speed, and held until that result's status word
+  // has been transferred, so that each result reports only its own peak.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      edge_peak <= 1'b0;
+    end else if (state == IDLE && start && edge_speed) begin
+      edge_peak <= 1'b1;
+    end else if (status_sent) begin
+      edge_peak <= 1'b0;
+    end
+  end
 
 endmodule
diff --git a/rtl/swe_radon.sv b/rtl/swe_radon.sv
index 030a276..ba81a76 100644
--- a/rtl/swe_radon.sv
+++ b/rtl/swe_radon.sv
@@ -234,6 +234,7 @@ module swe_radon
   logic [5:0]  peak_index;
   logic [13:0] refined;
   logic        edge_peak;
+  logic        status_sent;
 
   swe_peak u_peak (
     .clk          (clk),
@@ -246,7 +247,8 @@ module swe_radon
     .read_maximum (profile_maximum),
     .done         (region_done),
     .refined      (refined),
-    .edge_peak    (edge_peak)
+    .edge_peak    (edge_peak),
+    .status_sent  (status_sent)
   );
 
   // RESULT PACKET
@@ -271,7 +273,8 @@ module swe_radon
     .out_last     (out_last),
     .out_data     (out_data),
     .out_ready    (out_ready),
-    .result_busy  (result_busy)
+    .result_busy  (result_busy),
+    .status_sent  (status_sent)
   );
 
   // The peak search and the sender never read the profile at the same time.
