--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -30 +30 @@
-  localparam logic [31:0] ID_VALUE = 32'h5350_4703;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4705;
