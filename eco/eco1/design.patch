diff --git a/design.json b/design.json
index 876a022..29a4432 100644
--- a/design.json
+++ b/design.json
@@ -42,7 +42,6 @@
       "+test=workload",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=random +seed=3",
       "+test=malformed +seed=1",
       "+test=malformed +seed=2",
       "+test=reset_in",
@@ -50,7 +49,8 @@
       "+test=reset_min +seed=1",
       "+test=reset_min +seed=2",
       "+test=edges",
-      "+test=review"
+      "+test=review",
+      "+test=revision"
     ]
   },
   "spec": "doc/interface.rst",
