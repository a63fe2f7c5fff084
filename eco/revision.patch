diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
     "rtl/quad_gather.sv",
     "rtl/read_tracker.sv",
     "rtl/reset_sync.sv",
+    "rtl/revision_tie.sv",
     "rtl/ring_node.sv",
     "rtl/shingle_pg.sv",
     "rtl/span_input.sv",
diff -ruN a/rtl/revision_tie.sv b/rtl/revision_tie.sv
--- a/rtl/revision_tie.sv
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,24 @@
+// Revision field from tie cells of both values, so that a metal change can set any bit
+
+module revision_tie #(
+  parameter logic [7:0] VALUE = 8'h00
+) (
+  output logic [7:0] value
+);
+
+  logic [7:0] high;
+  logic [7:0] low;
+
+  for (genvar index = 0; index < 8; index++) begin : g_bit
+    sg13g2_tiehi u_high (
+      .L_HI(high[index])
+    );
+
+    sg13g2_tielo u_low (
+      .L_LO(low[index])
+    );
+
+    assign value[index] = VALUE[index] ? high[index] : low[index];
+  end
+
+endmodule
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -67,7 +67,8 @@
   localparam logic [7:0] ADDR_COUNT_FETCHES = 8'h12;
   localparam logic [7:0] ADDR_COUNT_REPLAYS = 8'h13;
 
-  localparam logic [31:0] NODE_IDENTITY = 32'h5350_4702;
+  // Identity above the revision field
+  localparam logic [23:0] NODE_IDENTITY = 24'h53_5047;
 
   logic [1:0] in_op;
   logic [5:0] in_node;
@@ -76,6 +77,7 @@
   logic accept;
   logic consume;
   logic write;
+  logic [7:0] revision;
   logic [31:0] read_value;
   logic [47:0] response;
   logic output_clk;
@@ -106,10 +108,17 @@
   assign consume = (in_node == NODE_ID) & ((in_op == OP_WRITE) | (in_op == OP_READ));
   assign write = accept & consume & (in_op == OP_WRITE);
 
+  // Revision field, set by tie cells
+  revision_tie #(
+    .VALUE(8'h02)
+  ) u_revision (
+    .value(revision)
+  );
+
   // Register read
   always_comb begin
     case (in_address)
-      ADDR_ID: read_value = NODE_IDENTITY;
+      ADDR_ID: read_value = {NODE_IDENTITY, revision};
       ADDR_CONTROL: read_value = {31'd0, apply_pending};
       ADDR_STATUS: read_value = {26'd0, status_idle, status_id_error, status_read_error, status_config_error, apply_pending, status_applied};
       ADDR_TEX_BASE: read_value = tex_base;
