--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "dugong_tae",
   "files": [
-    "build/rel24/src/rtl/tae_sync2.sv",
-    "build/rel24/src/rtl/tae_clock_mux.sv",
-    "build/rel24/src/rtl/tae_clock_gate.sv",
-    "build/rel24/src/rtl/tae_ram_256x32.sv",
-    "build/rel24/src/rtl/tae_ram_256x64.sv",
-    "build/rel24/src/rtl/tae_rf_128x64.sv",
-    "build/rel24/src/rtl/tae_detport.sv",
-    "build/rel24/src/rtl/tae_align.sv",
-    "build/rel24/src/rtl/tae_surv.sv",
-    "build/rel24/src/rtl/tae_extract_trace.sv",
-    "build/rel24/src/rtl/tae_extract_error.sv",
-    "build/rel24/src/rtl/tae_extract.sv",
-    "build/rel24/src/rtl/tae_stats.sv",
-    "build/rel24/src/rtl/tae_grad_lane.sv",
-    "build/rel24/src/rtl/tae_grad.sv",
-    "build/rel24/src/rtl/tae_update.sv",
-    "build/rel24/src/rtl/tae_ctrl.sv",
-    "build/rel24/src/rtl/tae_ahb.sv",
-    "build/rel24/src/rtl/dugong_tae.sv"
+    "build/rel25/src/rtl/tae_sync2.sv",
+    "build/rel25/src/rtl/tae_clock_mux.sv",
+    "build/rel25/src/rtl/tae_clock_gate.sv",
+    "build/rel25/src/rtl/tae_ram_256x32.sv",
+    "build/rel25/src/rtl/tae_ram_256x64.sv",
+    "build/rel25/src/rtl/tae_rf_128x64.sv",
+    "build/rel25/src/rtl/tae_detport.sv",
+    "build/rel25/src/rtl/tae_align.sv",
+    "build/rel25/src/rtl/tae_surv.sv",
+    "build/rel25/src/rtl/tae_extract_trace.sv",
+    "build/rel25/src/rtl/tae_extract_error.sv",
+    "build/rel25/src/rtl/tae_extract.sv",
+    "build/rel25/src/rtl/tae_stats.sv",
+    "build/rel25/src/rtl/tae_grad_lane.sv",
+    "build/rel25/src/rtl/tae_grad.sv",
+    "build/rel25/src/rtl/tae_update.sv",
+    "build/rel25/src/rtl/tae_ctrl.sv",
+    "build/rel25/src/rtl/tae_ahb.sv",
+    "build/rel25/src/rtl/dugong_tae.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,13 +54,13 @@
   "bench": {
     "top": "tb_dugong_tae",
     "files": [
-      "build/rel24/src/tb/tb_tae_pkg.sv",
-      "build/rel24/src/tb/tb_port_checks.sv",
-      "build/rel24/src/tb/tb_dugong_tae.sv"
+      "build/rel25/src/tb/tb_tae_pkg.sv",
+      "build/rel25/src/tb/tb_port_checks.sv",
+      "build/rel25/src/tb/tb_dugong_tae.sv"
     ],
     "inc": [],
     "data": [
-      "build/rel24/src/tests/cases"
+      "build/rel25/src/tests/cases"
     ],
     "timescale": "1ns/1ps",
     "plusargs": [
@@ -79,7 +79,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/rel24/src/model/tae_model.py",
+  "model": "build/rel25/src/model/tae_model.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
