# ============================================================================
# pulse_reject_tb.patch   Testbench of the pulse-reject revision
# ============================================================================

diff -ru a/tb/curlew_cfe_tb.sv b/tb/curlew_cfe_tb.sv
--- a/tb/curlew_cfe_tb.sv
+++ b/tb/curlew_cfe_tb.sv
@@ -11,7 +11,7 @@
   // ==========================================================================
 
   localparam int LANES           = 1;
-  localparam int REVISION        = 0;
+  localparam int REVISION        = 1;
   localparam int BEATS_PER_PULSE = 16 * 256 / LANES;
   localparam int DATA_BITS       = 32 * LANES;
   localparam int BEAT_BITS       = DATA_BITS + 4;
