--- a/tests/scan/scan_exit_tb.sv
+++ b/tests/scan/scan_exit_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] LAST_COLUMN = 8'h1F;
 
   // REGISTER RESET VALUES
-  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0103;
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0203;  // version 2 from release 1.1
   localparam logic [31:0] GEOMETRY_RESET = 32'h0438_0008;
   localparam logic [31:0] RC_START_RESET = 32'h0000_0004;
   localparam logic [31:0] RC_MODEL_RESET = 32'h0033_1000;
