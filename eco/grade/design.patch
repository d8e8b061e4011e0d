--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "wadena_bpu",
   "files": [
-    "build/freeze/src/rtl/bpu_pkg.sv",
-    "build/freeze/src/rtl/bpu_sync.sv",
-    "build/freeze/src/rtl/bpu_clock_gate.sv",
-    "build/freeze/src/rtl/bpu_regfile_128x64.sv",
-    "build/freeze/src/rtl/bpu_ckpt_ram.sv",
-    "build/freeze/src/rtl/bpu_reset.sv",
-    "build/freeze/src/rtl/bpu_hash.sv",
-    "build/freeze/src/rtl/bpu_history.sv",
-    "build/freeze/src/rtl/bpu_table.sv",
-    "build/freeze/src/rtl/bpu_base_table.sv",
-    "build/freeze/src/rtl/bpu_select.sv",
-    "build/freeze/src/rtl/bpu_update.sv",
-    "build/freeze/src/rtl/bpu_regport.sv",
-    "build/freeze/src/rtl/bpu_regs.sv",
-    "build/freeze/src/rtl/wadena_bpu.sv"
+    "build/grade/src/rtl/bpu_pkg.sv",
+    "build/grade/src/rtl/bpu_sync.sv",
+    "build/grade/src/rtl/bpu_clock_gate.sv",
+    "build/grade/src/rtl/bpu_regfile_128x64.sv",
+    "build/grade/src/rtl/bpu_ckpt_ram.sv",
+    "build/grade/src/rtl/bpu_reset.sv",
+    "build/grade/src/rtl/bpu_hash.sv",
+    "build/grade/src/rtl/bpu_history.sv",
+    "build/grade/src/rtl/bpu_table.sv",
+    "build/grade/src/rtl/bpu_base_table.sv",
+    "build/grade/src/rtl/bpu_select.sv",
+    "build/grade/src/rtl/bpu_update.sv",
+    "build/grade/src/rtl/bpu_regport.sv",
+    "build/grade/src/rtl/bpu_regs.sv",
+    "build/grade/src/rtl/wadena_bpu.sv"
   ],
   "inc": [],
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.851,
-      "target_ns": 0.851
+      "period_ns": 0.8,
+      "target_ns": 0.8
     },
     {
       "port": "reg_clk",
@@ -45,10 +45,10 @@
   "bench": {
     "top": "wadena_bpu_tb",
     "files": [
-      "build/freeze/src/model/bpu_model_pkg.sv",
-      "build/freeze/src/model/bpu_model.sv",
-      "build/freeze/src/tb/bpu_tb_pkg.sv",
-      "build/freeze/src/tb/wadena_bpu_tb.sv"
+      "build/grade/src/model/bpu_model_pkg.sv",
+      "build/grade/src/model/bpu_model.sv",
+      "build/grade/src/tb/bpu_tb_pkg.sv",
+      "build/grade/src/tb/wadena_bpu_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -69,7 +69,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "build/freeze/src/model/bpu_model.sv",
+  "model": "build/grade/src/model/bpu_model.sv",
   "macros": [
     "fakeregfile_128x64",
     "fakeram7_64x256"
@@ -78,8 +78,8 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/wadena_bpu_func.sdc",
-      "constraints/wadena_bpu_shift.sdc"
+      "grade/wadena_bpu_1250_func.sdc",
+      "grade/wadena_bpu_1250_shift.sdc"
     ]
   },
   "goal": {
