--- a/design_1175.json
+++ b/design_1175.json
@@ -21,8 +21,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.8,
-      "target_ns": 0.8
+      "period_ns": 0.851,
+      "target_ns": 0.851
     },
     {
       "port": "reg_clk",
@@ -79,8 +79,8 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "grade/wadena_bpu_1250_func.sdc",
-      "grade/wadena_bpu_1250_shift.sdc"
+      "constraints/wadena_bpu_func.sdc",
+      "constraints/wadena_bpu_shift.sdc"
     ]
   },
   "goal": {
