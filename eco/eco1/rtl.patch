--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -61,7 +61,7 @@
     input      [111:0]         status_data;            // held with the request
     output reg                 status_acknowledge;
 
-    localparam [7:0] VERSION = 8'd1;
+    localparam [7:0] VERSION = 8'd2;
 
     localparam [7:0] ADDRESS_CAPABILITY    = 8'h00;
     localparam [7:0] ADDRESS_STATUS        = 8'h01;
@@ -97,6 +97,9 @@
     reg                 commit_busy;
     reg                 inject_busy;
     reg [111:0]         status_shadow;
+    reg                 status_reference;       // a copy has been taken since the ring reset
+    reg                 underrun_seen;
+    reg                 uncorrectable_seen;
 
     // ACCESS DECODE
     wire own_packet   = reg_in_valid && (reg_in_column == tile_column);
@@ -311,6 +314,8 @@
         .data_out (functional_reset_sync)
     );
 
+    wire status_copy = !functional_reset_sync && status_request_sync && !status_acknowledge;
+
     always @(posedge clk) begin
         if (rst) begin
             status_acknowledge <= 1'b0;
@@ -325,13 +330,45 @@
         end
     end
 
+    // EVENT FLAGS
+    // A copy sets a flag where its count is above the previous copy's. The first copy after the
+    // ring reset only loads the reference. A set wins over a clear in the same cycle.
+    wire underrun_rise      = status_copy && status_reference && (status_data[63:48] > status_shadow[63:48]);
+    wire uncorrectable_rise = status_copy && status_reference && (status_data[31:16] > status_shadow[31:16]);
+
+    always @(posedge clk) begin
+        if (rst)
+            status_reference <= 1'b0;
+        else if (status_copy)
+            status_reference <= 1'b1;
+    end
+
+    always @(posedge clk) begin
+        if (rst)
+            underrun_seen <= 1'b0;
+        else if (underrun_rise)
+            underrun_seen <= 1'b1;
+        else if (status_write && reg_in_data[4])
+            underrun_seen <= 1'b0;
+    end
+
+    always @(posedge clk) begin
+        if (rst)
+            uncorrectable_seen <= 1'b0;
+        else if (uncorrectable_rise)
+            uncorrectable_seen <= 1'b1;
+        else if (status_write && reg_in_data[5])
+            uncorrectable_seen <= 1'b0;
+    end
+
     // READ MUX
     reg [31:0] read_value;
     always @(*) begin
         read_value = 32'd0;
         case (reg_in_address)
             ADDRESS_CAPABILITY:    read_value = {16'd0, VERSION, 6'd0, PIXELS_PER_CYCLE[1:0]};
-            ADDRESS_STATUS:        read_value = {28'd0, inject_busy, commit_busy, commit_rejected_flag, geometry_error};
+            ADDRESS_STATUS:        read_value = {26'd0, uncorrectable_seen, underrun_seen, inject_busy, commit_busy,
+                                                 commit_rejected_flag, geometry_error};
             ADDRESS_ECC_INJECT:    read_value = {inject_busy, inject_double, 5'd0, inject_bit1, 7'd0, inject_bit0};
             ADDRESS_ECC_COUNTS:    read_value = status_shadow[31:0];
             ADDRESS_FRAME_COUNTS:  read_value = status_shadow[63:32];
