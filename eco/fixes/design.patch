--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=register_spacing +seed=7",
       "+test=register_core_reset +seed=8",
       "+test=directed +seed=9",
-      "+test=count_freeze +seed=10"
+      "+test=count_freeze +seed=10",
+      "+test=register_read_reset +seed=11"
     ]
   },
   "spec": "doc/plan.rst",
