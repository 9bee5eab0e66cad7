--- a/designs/fenite_ric_dual_lane-low_power.json
+++ b/designs/fenite_ric_dual_lane-low_power.json
@@ -73,21 +73,22 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=registers+bist",
-      "+test=kernel+bist_requests+kernel_copies",
+      "+test=registers+bist+bypass_registers",
+      "+test=kernel+bist_requests+kernel_copies+bypass_kernel",
       "+test=framing+bist_resets+bist_model_faults +sram_stuck_tb1=5:40:0:1380000:1530000 +sram_stuck_kernel1=130:6:0:1380000:1680000",
-      "+test=enables+crossing",
+      "+test=enables+crossing+bypass_changes+bypass_crossing",
       "+test=overlap+lanes+bist_start_window",
       "+test=backpressure+bist_gating",
-      "+test=rounding+grid+grid_misses",
+      "+test=rounding+grid+grid_misses+bypass_lines",
       "+test=reset_core",
-      "+test=reset_apb",
-      "+test=reset_both",
+      "+test=reset_apb+bypass_resets",
+      "+test=reset_both+bypass_disabled",
       "+test=reset_both +seed=2"
     ],
     "timescale": "1ns/1ps",
     "defines": {
-      "LANES": "2"
+      "LANES": "2",
+      "REVISION": "1"
     }
   },
   "spec": "doc/specification.rst",
