--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "dugong_tae",
   "files": [
-    "build/eco3/src/rtl/tae_sync2.sv",
-    "build/eco3/src/rtl/tae_clock_mux.sv",
-    "build/eco3/src/rtl/tae_clock_gate.sv",
-    "build/eco3/src/rtl/tae_ram_256x32.sv",
-    "build/eco3/src/rtl/tae_ram_256x64.sv",
-    "build/eco3/src/rtl/tae_rf_128x64.sv",
-    "build/eco3/src/rtl/tae_detport.sv",
-    "build/eco3/src/rtl/tae_align.sv",
-    "build/eco3/src/rtl/tae_surv.sv",
-    "build/eco3/src/rtl/tae_extract_trace.sv",
-    "build/eco3/src/rtl/tae_extract_error.sv",
-    "build/eco3/src/rtl/tae_extract.sv",
-    "build/eco3/src/rtl/tae_stats.sv",
-    "build/eco3/src/rtl/tae_grad_lane.sv",
-    "build/eco3/src/rtl/tae_grad.sv",
-    "build/eco3/src/rtl/tae_update.sv",
-    "build/eco3/src/rtl/tae_ctrl.sv",
-    "build/eco3/src/rtl/tae_ahb.sv",
-    "build/eco3/src/rtl/dugong_tae.sv"
+    "build/eco5/src/rtl/tae_sync2.sv",
+    "build/eco5/src/rtl/tae_clock_mux.sv",
+    "build/eco5/src/rtl/tae_clock_gate.sv",
+    "build/eco5/src/rtl/tae_ram_256x32.sv",
+    "build/eco5/src/rtl/tae_ram_256x64.sv",
+    "build/eco5/src/rtl/tae_rf_128x64.sv",
+    "build/eco5/src/rtl/tae_detport.sv",
+    "build/eco5/src/rtl/tae_align.sv",
+    "build/eco5/src/rtl/tae_surv.sv",
+    "build/eco5/src/rtl/tae_extract_trace.sv",
+    "build/eco5/src/rtl/tae_extract_error.sv",
+    "build/eco5/src/rtl/tae_extract.sv",
+    "build/eco5/src/rtl/tae_stats.sv",
+    "build/eco5/src/rtl/tae_grad_lane.sv",
+    "build/eco5/src/rtl/tae_grad.sv",
+    "build/eco5/src/rtl/tae_update.sv",
+    "build/eco5/src/rtl/tae_ctrl.sv",
+    "build/eco5/src/rtl/tae_ahb.sv",
+    "build/eco5/src/rtl/dugong_tae.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,13 +54,14 @@
   "bench": {
     "top": "tb_dugong_tae",
     "files": [
-      "build/eco3/src/tb/tb_tae_pkg.sv",
-      "build/eco3/src/tb/tb_port_checks.sv",
-      "build/eco3/src/tb/tb_dugong_tae.sv"
+      "build/eco5/src/tb/tb_tae_pkg.sv",
+      "build/eco5/src/tb/tb_port_checks.sv",
+      "build/eco5/src/tb/tb_dugong_tae.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases",
+      "build/eco5/src/tests/cases"
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -79,7 +80,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/eco3/src/model/tae_model.py",
+  "model": "build/eco5/src/model/tae_model.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
