# ============================================================================
# pulse_reject.patch   RTL change of the pulse-reject revision
# ============================================================================

diff -ru a/rtl/cfe_input.v b/rtl/cfe_input.v
--- a/rtl/cfe_input.v
+++ b/rtl/cfe_input.v
@@ -13,6 +13,7 @@
     input  [32*LANES-1:0]     iq_data,
     input                     iq_first,
     input                     iq_last,
+    input                     iq_reject,
     output                    iq_ready,
 
     input                     core_configured,
@@ -24,7 +25,8 @@
     output                    beat_valid,
     output [32*LANES-1:0]     beat_data,
     output                    beat_first,
-    output                    beat_last
+    output                    beat_last,
+    output                    beat_reject
 );
 
     localparam [7:0] CREDIT_LIMIT = QUEUE_DEPTH - LANES;
@@ -41,14 +43,16 @@
     reg  [32*LANES-1:0]   data_port;
     reg                   first_port;
     reg                   last_port;
+    reg                   reject_port;
     reg                   ready_port;
     reg                   ready_seen;
 
     always @(posedge clk) begin
-        valid_port <= iq_valid;
-        data_port  <= iq_data;
-        first_port <= iq_first;
-        last_port  <= iq_last;
+        valid_port  <= iq_valid;
+        data_port   <= iq_data;
+        first_port  <= iq_first;
+        last_port   <= iq_last;
+        reject_port <= iq_reject;
     end
 
     always @(posedge clk) begin
@@ -60,10 +64,11 @@
         end
     end
 
-    assign beat_valid = valid_port & ready_seen;
-    assign beat_data  = data_port;
-    assign beat_first = first_port;
-    assign beat_last  = last_port;
+    assign beat_valid  = valid_port & ready_seen;
+    assign beat_data   = data_port;
+    assign beat_first  = first_port;
+    assign beat_last   = last_port;
+    assign beat_reject = reject_port;
 
     // ------------------------------------------------------------------------
     // Pixels taken at the east edge
diff -ru a/rtl/cfe_registers.v b/rtl/cfe_registers.v
--- a/rtl/cfe_registers.v
+++ b/rtl/cfe_registers.v
@@ -47,7 +47,7 @@
   localparam TILE_COUNT    = 7;
 
   localparam [7:0]  LANE_COUNT = LANES;
-  localparam [31:0] ID_VALUE   = {16'hCFE1, 8'h00, LANE_COUNT};
+  localparam [31:0] ID_VALUE   = {16'hCFE1, 8'h01, LANE_COUNT};
 
   localparam [6:0]  ENSEMBLE_RESET      = 7'd8;
   localparam [16:0] F_DEMOD_RESET       = 17'h08000;
diff -ru a/rtl/cfe_sequencer.v b/rtl/cfe_sequencer.v
--- a/rtl/cfe_sequencer.v
+++ b/rtl/cfe_sequencer.v
@@ -12,6 +12,7 @@
     input  [32*LANES-1:0]     beat_data,
     input                     beat_first,
     input                     beat_last,
+    input                     beat_reject,
 
     input  [6:0]              core_ensemble,
     input  [16:0]             core_f_demod,
@@ -143,6 +144,26 @@
     end
 
     // ------------------------------------------------------------------------
+    // Pulse reject
+    // ------------------------------------------------------------------------
+
+    // The flag is loaded from each pulse's first beat, the tile's first beat
+    // included, so it needs no reset. A rejected pulse goes on as zero
+    // samples: it adds nothing to any pixel but still clears and releases
+    // them, and the line buffer gives the next pulse zeros as its slow-time
+    // reference.
+    reg  pulse_reject;
+
+    wire pulse_begin = beat_first | ((depth == 8'd0) & (line == 4'd0));
+    wire reject_now  = pulse_begin ? beat_reject : pulse_reject;
+
+    always @(posedge clk) begin
+        if (beat_valid) begin
+            pulse_reject <= reject_now;
+        end
+    end
+
+    // ------------------------------------------------------------------------
     // Kept sample
     // ------------------------------------------------------------------------
 
@@ -161,7 +182,7 @@
 
     always @(posedge clk) begin
         if (beat_valid) begin
-            sample_data <= beat_data;
+            sample_data <= reject_now ? {32*LANES{1'b0}} : beat_data;
         end
     end
 
diff -ru a/rtl/curlew_cfe.v b/rtl/curlew_cfe.v
--- a/rtl/curlew_cfe.v
+++ b/rtl/curlew_cfe.v
@@ -12,9 +12,7 @@
     input  [32*LANES-1:0]  iq_data,
     input                  iq_first,
     input                  iq_last,
-    /* verilator lint_off UNUSEDSIGNAL */
     input                  iq_reject,
-    /* verilator lint_on UNUSEDSIGNAL */
     output                 iq_ready,
 
     output                 px_valid,
@@ -160,6 +158,7 @@
     wire [32*LANES-1:0]    beat_data;
     wire                   beat_first;
     wire                   beat_last;
+    wire                   beat_reject;
     wire                   pixel_commit;
 
     cfe_input #(
@@ -172,6 +171,7 @@
         .iq_data         (iq_data),
         .iq_first        (iq_first),
         .iq_last         (iq_last),
+        .iq_reject       (iq_reject),
         .iq_ready        (iq_ready),
         .core_configured (core_configured),
         .core_enable     (core_enable),
@@ -181,7 +181,8 @@
         .beat_valid      (beat_valid),
         .beat_data       (beat_data),
         .beat_first      (beat_first),
-        .beat_last       (beat_last)
+        .beat_last       (beat_last),
+        .beat_reject     (beat_reject)
     );
 
     wire                   sample_valid;
@@ -205,6 +206,7 @@
         .beat_data          (beat_data),
         .beat_first         (beat_first),
         .beat_last          (beat_last),
+        .beat_reject        (beat_reject),
         .core_ensemble      (core_ensemble),
         .core_f_demod       (core_f_demod),
         .core_power_floor   (core_power_floor),
@@ -357,8 +359,7 @@
     // Scan
     // ------------------------------------------------------------------------
 
-    // The chains are stitched by the flow. iq_reject and scan_in are unread
-    // in this revision.
+    // The chains are stitched by the flow, and scan_in is unread.
     assign scan_out = 16'd0;
 
 endmodule
