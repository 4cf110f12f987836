# ============================================================================
# pulse_reject_four_state.patch   Four-state bench of the revision
# ============================================================================

diff -ru a/tests/four_state/curlew_cfe_reset_tb.v b/tests/four_state/curlew_cfe_reset_tb.v
--- a/tests/four_state/curlew_cfe_reset_tb.v
+++ b/tests/four_state/curlew_cfe_reset_tb.v
@@ -6,7 +6,7 @@
 module curlew_cfe_reset_tb;
 
   localparam LANES         = 1;
-  localparam REVISION      = 0;
+  localparam REVISION      = 1;
   localparam CORE_RESET    = 16;
   localparam FABRIC_RESET  = 8;
   localparam ID_VALUE      = 32'hCFE1_0000 | (REVISION << 8) | LANES;
