--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -110,7 +110,7 @@
 
   // Revision field, set by tie cells
   revision_tie #(
-    .VALUE(8'h03)
+    .VALUE(8'h05)
   ) u_revision (
     .value(revision)
   );
--- a/rtl/shingle_pg.sv
+++ b/rtl/shingle_pg.sv
@@ -1,7 +1,12 @@
 // Shingle-PG pattern paint generator, one flat block
 
+// The single-lane derivative sets the lane count in its design description
+`ifndef SHINGLE_PG_LANES
+`define SHINGLE_PG_LANES 3
+`endif
+
 module shingle_pg #(
-  parameter int LANES = 3,
+  parameter int LANES = `SHINGLE_PG_LANES,
   parameter logic [5:0] NODE_ID = 6'h21
 ) (
   // Paint clock and reset
