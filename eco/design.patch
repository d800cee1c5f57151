--- a/design.json
+++ b/design.json
@@ -2,6 +2,7 @@
   "top": "next_fetch_predictor",
   "files": [
     "rtl/reset_synchronizer.v",
+    "rtl/async_reset_synchronizer.v",
     "rtl/bit_synchronizer.v",
     "rtl/clock_gate.v",
     "rtl/index_hash.v",
@@ -67,7 +68,7 @@
       "+test=power_cycle",
       "+test=fill_pressure",
       "+test=core_reset",
-      "+test=ahb_reset",
+      "+test=ahb_reset,ahb_reset_window",
       "+test=isolation",
       "+test=stalls",
       "+test=registers",
