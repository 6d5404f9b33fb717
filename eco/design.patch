--- a/design.json
+++ b/design.json
@@ -71,7 +71,9 @@
       "+test=off_grid",
       "+test=settings",
       "+test=core_reset",
-      "+test=reg_reset"
+      "+test=reg_reset",
+      "+test=eco_crc_alternate",
+      "+test=eco_failed_strong"
     ]
   },
   "spec": "doc/plan.rst",
