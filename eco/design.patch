--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
   "top": "dugong_tae",
   "files": [
-    "rtl/tae_sync2.sv",
-    "rtl/tae_clock_mux.sv",
-    "rtl/tae_clock_gate.sv",
-    "rtl/tae_ram_256x32.sv",
-    "rtl/tae_ram_256x64.sv",
-    "rtl/tae_rf_128x64.sv",
-    "rtl/tae_detport.sv",
-    "rtl/tae_align.sv",
-    "rtl/tae_surv.sv",
-    "rtl/tae_extract_trace.sv",
-    "rtl/tae_extract_error.sv",
-    "rtl/tae_extract.sv",
-    "rtl/tae_stats.sv",
-    "rtl/tae_grad_lane.sv",
-    "rtl/tae_grad.sv",
-    "rtl/tae_update.sv",
-    "rtl/tae_ctrl.sv",
-    "rtl/tae_ahb.sv",
-    "rtl/dugong_tae.sv"
+    "build/eco1/src/rtl/tae_sync2.sv",
+    "build/eco1/src/rtl/tae_clock_mux.sv",
+    "build/eco1/src/rtl/tae_clock_gate.sv",
+    "build/eco1/src/rtl/tae_ram_256x32.sv",
+    "build/eco1/src/rtl/tae_ram_256x64.sv",
+    "build/eco1/src/rtl/tae_rf_128x64.sv",
+    "build/eco1/src/rtl/tae_detport.sv",
+    "build/eco1/src/rtl/tae_align.sv",
+    "build/eco1/src/rtl/tae_surv.sv",
+    "build/eco1/src/rtl/tae_extract_trace.sv",
+    "build/eco1/src/rtl/tae_extract_error.sv",
+    "build/eco1/src/rtl/tae_extract.sv",
+    "build/eco1/src/rtl/tae_stats.sv",
+    "build/eco1/src/rtl/tae_grad_lane.sv",
+    "build/eco1/src/rtl/tae_grad.sv",
+    "build/eco1/src/rtl/tae_update.sv",
+    "build/eco1/src/rtl/tae_ctrl.sv",
+    "build/eco1/src/rtl/tae_ahb.sv",
+    "build/eco1/src/rtl/dugong_tae.sv"
   ],
   "inc": [],
   "clocks": [
@@ -54,9 +54,9 @@
   "bench": {
     "top": "tb_dugong_tae",
     "files": [
-      "tb/tb_tae_pkg.sv",
-      "tb/tb_port_checks.sv",
-      "tb/tb_dugong_tae.sv"
+      "build/eco1/src/tb/tb_tae_pkg.sv",
+      "build/eco1/src/tb/tb_port_checks.sv",
+      "build/eco1/src/tb/tb_dugong_tae.sv"
     ],
     "inc": [],
     "data": [
@@ -79,7 +79,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/tae_model.py",
+  "model": "build/eco1/src/model/tae_model.py",
   "macros": [
     "fakeram7_256x32",
     "fakeram_256x64",
