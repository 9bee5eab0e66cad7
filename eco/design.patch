--- a/design.json	2026-12-25 14:52:49.401038119 +0000
+++ b/design.json	2026-12-25 15:05:01.374700883 +0000
@@ -4,6 +4,8 @@
     "rtl/ric_sync.sv",
     "rtl/ric_reset_sync.sv",
     "rtl/ric_clock_gate.sv",
+    "rtl/ric_latch.sv",
+    "rtl/ric_bist_port.sv",
     "rtl/ric_sram_512x64.sv",
     "rtl/ric_sram_64x64.sv",
     "rtl/ric_sram_512x32.sv",
@@ -18,6 +20,8 @@
     "rtl/ric_sequencer.sv",
     "rtl/ric_cdc.sv",
     "rtl/ric_apb_regs.sv",
+    "rtl/ric_bist_read.sv",
+    "rtl/ric_bist.sv",
     "rtl/fenite_ric.sv"
   ],
   "inc": [],
@@ -68,12 +72,12 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=registers",
-      "+test=kernel",
-      "+test=framing",
+      "+test=registers+bist",
+      "+test=kernel+bist_requests",
+      "+test=framing+bist_resets",
       "+test=enables+crossing",
-      "+test=overlap",
-      "+test=backpressure",
+      "+test=overlap+bist_start_window",
+      "+test=backpressure+bist_gating",
       "+test=rounding+grid+grid_misses",
       "+test=reset_core",
       "+test=reset_apb",
