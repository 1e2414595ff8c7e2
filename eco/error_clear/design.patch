--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
             "+test=reset_mem",
             "+test=reset_phases +seed=6",
             "+test=reset_apb",
-            "+test=registers"
+            "+test=registers,error_clear"
         ],
         "seconds": 20
     },
