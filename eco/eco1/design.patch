--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "brg",
   "files": [
-    "rtl/brg_clock_gate.v",
-    "rtl/brg_clock_mux.v",
-    "rtl/brg_sync.v",
-    "rtl/brg_reset_sync.v",
-    "rtl/brg_band_ram.v",
-    "rtl/brg_fifo_ram.v",
-    "rtl/brg_ingress.v",
-    "rtl/brg_pack.v",
-    "rtl/brg_crc.v",
-    "rtl/brg_sigstore.v",
-    "rtl/brg_band_buffer.v",
-    "rtl/brg_window.v",
-    "rtl/brg_formatter.v",
-    "rtl/brg_egress.v",
-    "rtl/brg_status.v",
-    "rtl/brg.v"
+    "build/eco1/src/rtl/brg_clock_gate.v",
+    "build/eco1/src/rtl/brg_clock_mux.v",
+    "build/eco1/src/rtl/brg_sync.v",
+    "build/eco1/src/rtl/brg_reset_sync.v",
+    "build/eco1/src/rtl/brg_band_ram.v",
+    "build/eco1/src/rtl/brg_fifo_ram.v",
+    "build/eco1/src/rtl/brg_ingress.v",
+    "build/eco1/src/rtl/brg_pack.v",
+    "build/eco1/src/rtl/brg_crc.v",
+    "build/eco1/src/rtl/brg_sigstore.v",
+    "build/eco1/src/rtl/brg_band_buffer.v",
+    "build/eco1/src/rtl/brg_window.v",
+    "build/eco1/src/rtl/brg_formatter.v",
+    "build/eco1/src/rtl/brg_egress.v",
+    "build/eco1/src/rtl/brg_status.v",
+    "build/eco1/src/rtl/brg.v"
   ],
   "inc": [],
   "clocks": [
@@ -61,31 +61,31 @@
   "bench": {
     "top": "brg_tb",
     "files": [
-      "tb/brg_tb.sv"
+      "build/eco1/src/tb/brg_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/eco1/src/tests/cases"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=static",
-      "+test=windows",
-      "+test=widths",
-      "+test=config",
-      "+test=drop",
-      "+test=dsi_reset",
-      "+test=resets",
-      "+test=reset_random +seed=3",
-      "+test=irq",
-      "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=workload +cases=build/eco1/src/tests/cases",
+      "+test=static +cases=build/eco1/src/tests/cases",
+      "+test=windows +cases=build/eco1/src/tests/cases",
+      "+test=widths +cases=build/eco1/src/tests/cases",
+      "+test=config +cases=build/eco1/src/tests/cases",
+      "+test=drop +cases=build/eco1/src/tests/cases",
+      "+test=dsi_reset +cases=build/eco1/src/tests/cases",
+      "+test=resets +cases=build/eco1/src/tests/cases",
+      "+test=reset_random +seed=3 +cases=build/eco1/src/tests/cases",
+      "+test=irq +cases=build/eco1/src/tests/cases",
+      "+test=random +seed=1 +cases=build/eco1/src/tests/cases",
+      "+test=random +seed=2 +cases=build/eco1/src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/brg_model.py",
+  "model": "build/eco1/src/model/brg_model.py",
   "macros": [
     "fakeram7_256x256",
     "fakeregfile_64x64"
