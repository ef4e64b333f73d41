--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
       "+test=errors",
       "+test=regs",
       "+test=resets",
-      "+test=directed"
+      "+test=directed",
+      "+test=revision"
     ]
   },
   "spec": "doc/plan.rst",
