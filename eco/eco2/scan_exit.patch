--- a/tests/scan/scan_exit_tb.sv
+++ b/tests/scan/scan_exit_tb.sv
@@ -22,6 +22,7 @@
   localparam logic [7:0] CAPABILITY = 8'h00;
   localparam logic [7:0] STATUS = 8'h01;
   localparam logic [7:0] ECC_INJECT = 8'h03;
+  localparam logic [7:0] CONTROL = 8'h04;
   localparam logic [7:0] ECC_COUNTS = 8'h05;
   localparam logic [7:0] FRAME_COUNTS = 8'h06;
   localparam logic [7:0] DISPLAY = 8'h07;
@@ -35,7 +36,7 @@
   localparam logic [7:0] LAST_COLUMN = 8'h1F;
 
   // REGISTER RESET VALUES
-  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0203;  // version 2 from release 1.1
+  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0303;  // version 3 from release 1.4
   localparam logic [31:0] GEOMETRY_RESET = 32'h0438_0008;
   localparam logic [31:0] RC_START_RESET = 32'h0000_0004;
   localparam logic [31:0] RC_MODEL_RESET = 32'h0033_1000;
@@ -575,6 +576,7 @@
       fail("register", $sformatf("STATUS reads %h, reset value 0", value));
     expect_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY");
     expect_register(ECC_INJECT, 32'h0, "ECC_INJECT");
+    expect_register(CONTROL, 32'h0, "CONTROL");
     expect_register(GEOMETRY, GEOMETRY_RESET, "GEOMETRY");
     expect_register(RC_START, RC_START_RESET, "RC_START");
     expect_register(RC_MODEL, RC_MODEL_RESET, "RC_MODEL");
