--- a/design.json
+++ b/design.json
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
