--- a/design.json
+++ b/design.json
@@ -36,8 +36,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 6.313,
-      "target_ns": 6.313
+      "period_ns": 5.739,
+      "target_ns": 5.739
     },
     {
       "port": "ring_clk",
@@ -74,18 +74,18 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=workload",
-      "+test=misses",
-      "+test=folds,reduction",
-      "+test=formats",
-      "+test=resets_paint",
-      "+test=resets_ring",
-      "+test=resets_both",
-      "+test=cdc_sweep",
-      "+test=apply",
-      "+test=axi_errors",
-      "+test=random_start +seed=7",
-      "+test=modulate,modulate_idle"
+      "+test=workload +period_ns=5.739",
+      "+test=misses +period_ns=5.739",
+      "+test=folds,reduction +period_ns=5.739",
+      "+test=formats +period_ns=5.739",
+      "+test=resets_paint +period_ns=5.739",
+      "+test=resets_ring +period_ns=5.739",
+      "+test=resets_both +period_ns=5.739",
+      "+test=cdc_sweep +period_ns=5.739",
+      "+test=apply +period_ns=5.739",
+      "+test=axi_errors +period_ns=5.739",
+      "+test=random_start +seed=7 +period_ns=5.739",
+      "+test=modulate,modulate_idle +period_ns=5.739"
     ]
   },
   "spec": "doc/specification.rst",
@@ -97,7 +97,7 @@
   "flow": {
     "config": "flow/flow.mk",
     "sdc": [
-      "constraints/func.sdc"
+      "constraints/fast.sdc"
     ]
   },
   "goal": {
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -110,7 +110,7 @@
 
   // Revision field, set by tie cells
   revision_tie #(
-    .VALUE(8'h03)
+    .VALUE(8'h04)
   ) u_revision (
     .value(revision)
   );
