--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -27,6 +27,7 @@
   // Status copy, ring side
   output logic          status_applied,
   output logic          status_config_error,
+  output logic          status_colour_error,
   output logic          status_read_error,
   output logic          status_id_error,
   output logic          status_idle,
@@ -133,6 +134,8 @@
   logic load_snapshot;
   logic snapshot_applied;
   logic snapshot_config_error;
+  logic colour_error;
+  logic snapshot_colour_error;
   logic snapshot_read_error;
   logic snapshot_id_error;
   logic snapshot_idle;
@@ -311,6 +314,16 @@
     end
   end
 
+  // Refused colour, ring side
+  // A ring reset alone keeps the copy, as it keeps the rest of the status copy.
+  always_ff @(posedge ring_clk) begin
+    if (ring_both_clear) begin
+      status_colour_error <= 1'b0;
+    end else if (copy_status) begin
+      status_colour_error <= snapshot_colour_error;
+    end
+  end
+
   // Both resets, paint side
   always_ff @(posedge clk) begin
     paint_both_history <= {paint_both_history[PAINT_BOTH_CYCLES-2:0], !paint_reset_port_n & !ring_reset_seen_n};
@@ -467,6 +480,19 @@
     end
   end
 
+  // Refused colour
+  // It clears in APPLY_CHECK and sets in APPLY_START on the same edges as cfg.error, so it is
+  // never set while cfg.error is clear.
+  always_ff @(posedge clk) begin
+    if (!rst_both_n) begin
+      colour_error <= 1'b0;
+    end else if (check_config) begin
+      colour_error <= 1'b0;
+    end else if (check_colour && colour_invalid) begin
+      colour_error <= 1'b1;
+    end
+  end
+
   // Apply progress
   // An apply cut short by a paint reset after its load leaves apply_open set, and the
   // state machine then starts the divider again on the configuration already loaded.
@@ -516,6 +542,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_both_n) begin
+      snapshot_colour_error <= 1'b0;
+    end else if (load_snapshot) begin
+      snapshot_colour_error <= colour_error;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_both_n) begin
       snapshot_applied <= 1'b0;
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -32,6 +32,7 @@
   // Status copy
   input  logic          status_applied,
   input  logic          status_config_error,
+  input  logic          status_colour_error,
   input  logic          status_read_error,
   input  logic          status_id_error,
   input  logic          status_idle,
@@ -110,7 +111,7 @@
 
   // Revision field, set by tie cells
   revision_tie #(
-    .VALUE(8'h03)
+    .VALUE(8'h06)
   ) u_revision (
     .value(revision)
   );
@@ -120,7 +121,7 @@
     case (in_address)
       ADDR_ID: read_value = {NODE_IDENTITY, revision};
       ADDR_CONTROL: read_value = {31'd0, apply_pending};
-      ADDR_STATUS: read_value = {26'd0, status_idle, status_id_error, status_read_error, status_config_error, apply_pending, status_applied};
+      ADDR_STATUS: read_value = {25'd0, status_colour_error, status_idle, status_id_error, status_read_error, status_config_error, apply_pending, status_applied};
       ADDR_TEX_BASE: read_value = tex_base;
       ADDR_TEX_PITCH: read_value = {16'd0, tex_pitch};
       ADDR_TEX_SIZE: read_value = {4'd0, tex_height, 4'd0, tex_width};
--- a/rtl/shingle_pg.sv
+++ b/rtl/shingle_pg.sv
@@ -84,6 +84,7 @@
   // Status
   logic status_applied;
   logic status_config_error;
+  logic status_colour_error;
   logic status_read_error;
   logic status_id_error;
   logic status_idle;
@@ -230,6 +231,7 @@
     .apply_clear(apply_clear),
     .status_applied(status_applied),
     .status_config_error(status_config_error),
+    .status_colour_error(status_colour_error),
     .status_read_error(status_read_error),
     .status_id_error(status_id_error),
     .status_idle(status_idle),
@@ -252,6 +254,7 @@
     .apply_clear(apply_clear),
     .status_applied(status_applied),
     .status_config_error(status_config_error),
+    .status_colour_error(status_colour_error),
     .status_read_error(status_read_error),
     .status_id_error(status_id_error),
     .status_idle(status_idle),
