--- a/tb/tb_pkg.sv
+++ b/tb/tb_pkg.sv
@@ -41 +41 @@
-  localparam logic [31:0] ID_VALUE = 32'h5350_4703;
+  localparam logic [31:0] ID_VALUE = 32'h5350_4705;
