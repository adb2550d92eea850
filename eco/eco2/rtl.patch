diff --git a/rtl/buffer_control.v b/rtl/buffer_control.v
index 7c023dd..420d5e2 100644
--- a/rtl/buffer_control.v
+++ b/rtl/buffer_control.v
@@ -8,7 +8,7 @@ module buffer_control (
     store_read, store_read_buffer, store_read_address,
     read_tag_valid, read_tag_entry,
     frame_restart, rate_released,
-    active_pps, frame_started,
+    active_pps, display_hold, frame_started,
     line_toggle, line_first, line_black, line_entry_base, line_number, line_pps,
     frames_completed, underruns, shown_sequence, newest_sequence
 );
@@ -46,6 +46,7 @@ module buffer_control (
     input  wire [12:0] rate_released;
 
     input  wire [PPS_WIDTH-1:0] active_pps;
+    input  wire                 display_hold;
     output wire                 frame_started;
 
     output wire                 line_toggle;
@@ -126,6 +127,7 @@ module buffer_control (
         .row_entry_base(row_entry_base),
         .row_stop(row_stop),
         .active_pps(active_pps),
+        .display_hold(display_hold),
         .frame_started(frame_started),
         .frame_restart(frame_restart),
         .line_toggle(line_toggle),
diff --git a/rtl/buffer_state.v b/rtl/buffer_state.v
index d60d61d..5d463f8 100644
--- a/rtl/buffer_state.v
+++ b/rtl/buffer_state.v
@@ -5,7 +5,7 @@ module buffer_state (
     sample_row_lines, sample_row_time, sample_line_period,
     writer_start, writer_buffer, writer_words, writing, write_target, words_done,
     row_start, row_buffer, row_word_base, row_words, row_entry_base, row_stop,
-    active_pps, frame_started,
+    active_pps, display_hold, frame_started,
     frame_restart, line_toggle, line_first, line_black, line_entry_base, line_number, line_pps,
     frames_completed, underruns, shown_sequence, newest_sequence
 );
@@ -39,6 +39,7 @@ module buffer_state (
     output reg         row_stop;
 
     input  wire [PPS_WIDTH-1:0] active_pps;
+    input  wire                 display_hold;
     output reg                  frame_started;
 
     output reg                  frame_restart;
@@ -271,7 +272,9 @@ module buffer_state (
 
     // Decision outcome and row check outcome for this cycle
     wire take_candidate = candidate_valid & progress_flags[candidate] & accept;
-    wire [1:0] decided = take_candidate ? candidate : (fallback ? newest : display);
+    // While display_hold is on and D exists, the decision takes D again; row checks are unchanged.
+    wire hold_display = display_hold & (display != NONE);
+    wire [1:0] decided = hold_display ? display : (take_candidate ? candidate : (fallback ? newest : display));
     wire underrun = step_line & row_first & ~beyond & (display != NONE) & ~row_ok;
     wire [1:0] checked = underrun ? (fallback ? newest : NONE) : display;
     wire [1:0] line_source = row_first ? (beyond ? NONE : checked) : (source_black ? NONE : source);
diff --git a/rtl/reg_bridge.v b/rtl/reg_bridge.v
index 42b0903..5725037 100644
--- a/rtl/reg_bridge.v
+++ b/rtl/reg_bridge.v
@@ -6,6 +6,8 @@ module reg_bridge (
     commit_pps,
     commit_acknowledge,
     commit_rejected,
+    commit_hold,
+    display_hold,
     inject_request,
     request_bit0,
     request_bit1,
@@ -42,6 +44,8 @@ module reg_bridge (
     input      [PPS_WIDTH-1:0] commit_pps;             // held with the request
     output reg                 commit_acknowledge;
     output reg                 commit_rejected;
+    input                      commit_hold;            // held with the request
+    output reg                 display_hold;           // active display_hold
     input                      inject_request;
     input      [8:0]           request_bit0;           // held with the request
     input      [8:0]           request_bit1;
@@ -117,6 +121,15 @@ module reg_bridge (
         end
     end
 
+    // Every commit that is taken loads the hold, accepted or refused, so that a refused commit
+    // still clears it.
+    always @(posedge clk) begin
+        if (rst)
+            display_hold <= 1'b0;
+        else if (commit_take)
+            display_hold <= commit_hold;
+    end
+
     // ECC INJECTION
     // The acknowledge waits until the write path has flipped the bits. If the
     // request falls meanwhile, the injection still completes but is not acknowledged.
diff --git a/rtl/reg_ring.v b/rtl/reg_ring.v
index 022a667..e42bd0f 100644
--- a/rtl/reg_ring.v
+++ b/rtl/reg_ring.v
@@ -18,6 +18,7 @@ module reg_ring (
     commit_pps,
     commit_acknowledge,
     commit_rejected,
+    commit_hold,
     inject_request,
     inject_bit0,
     inject_bit1,
@@ -52,6 +53,7 @@ module reg_ring (
     output reg [PPS_WIDTH-1:0] commit_pps;
     input                      commit_acknowledge;
     input                      commit_rejected;        // held with the acknowledge
+    output reg                 commit_hold;            // sent display_hold, held with the request
     output reg                 inject_request;
     output reg [8:0]           inject_bit0;
     output reg [8:0]           inject_bit1;
@@ -61,12 +63,13 @@ module reg_ring (
     input      [111:0]         status_data;            // held with the request
     output reg                 status_acknowledge;
 
-    localparam [7:0] VERSION = 8'd2;
+    localparam [7:0] VERSION = 8'd3;
 
     localparam [7:0] ADDRESS_CAPABILITY    = 8'h00;
     localparam [7:0] ADDRESS_STATUS        = 8'h01;
     localparam [7:0] ADDRESS_COMMIT        = 8'h02;
     localparam [7:0] ADDRESS_ECC_INJECT    = 8'h03;
+    localparam [7:0] ADDRESS_CONTROL       = 8'h04;
     localparam [7:0] ADDRESS_ECC_COUNTS    = 8'h05;
     localparam [7:0] ADDRESS_FRAME_COUNTS  = 8'h06;
     localparam [7:0] ADDRESS_DISPLAY       = 8'h07;
@@ -100,6 +103,7 @@ module reg_ring (
     reg                 status_reference;       // a copy has been taken since the ring reset
     reg                 underrun_seen;
     reg                 uncorrectable_seen;
+    reg                 control_hold;           // staged display_hold
 
     // ACCESS DECODE
     wire own_packet   = reg_in_valid && (reg_in_column == tile_column);
@@ -250,6 +254,23 @@ module reg_ring (
             commit_rejected_flag <= 1'b0;
     end
 
+    // CONTROL
+    // display_hold is staged beside the parameter set, not inside it, and sent with every commit
+    // that is started, as the parameter set is.
+    wire control_write = write_access && (reg_in_address == ADDRESS_CONTROL);
+
+    always @(posedge clk) begin
+        if (rst)
+            control_hold <= 1'b0;
+        else if (control_write)
+            control_hold <= reg_in_data[0];
+    end
+
+    always @(posedge clk) begin
+        if (commit_write && !commit_busy)
+            commit_hold <= control_hold;
+    end
+
     // ECC INJECTION HANDSHAKE
     wire inject_ack_sync;
     reg  inject_ack_previous;
@@ -370,6 +391,7 @@ module reg_ring (
             ADDRESS_STATUS:        read_value = {26'd0, uncorrectable_seen, underrun_seen, inject_busy, commit_busy,
                                                  commit_rejected_flag, geometry_error};
             ADDRESS_ECC_INJECT:    read_value = {inject_busy, inject_double, 5'd0, inject_bit1, 7'd0, inject_bit0};
+            ADDRESS_CONTROL:       read_value = {31'd0, control_hold};
             ADDRESS_ECC_COUNTS:    read_value = status_shadow[31:0];
             ADDRESS_FRAME_COUNTS:  read_value = status_shadow[63:32];
             ADDRESS_DISPLAY:       read_value = {16'd0, status_shadow[79:64]};
diff --git a/rtl/tiree_frc.v b/rtl/tiree_frc.v
index 7691635..649f6dd 100644
--- a/rtl/tiree_frc.v
+++ b/rtl/tiree_frc.v
@@ -176,6 +176,7 @@ module tiree_frc #(
     wire                 frame_restart;
     wire [12:0]          rate_released;
     wire [PPS_WIDTH-1:0] active_pps;
+    wire                 display_hold;
     wire                 frame_started;
     wire                 line_toggle;
     wire                 line_first;
@@ -213,6 +214,7 @@ module tiree_frc #(
         .frame_restart       (frame_restart),
         .rate_released       (rate_released),
         .active_pps          (active_pps),
+        .display_hold        (display_hold),
         .frame_started       (frame_started),
         .line_toggle         (line_toggle),
         .line_first          (line_first),
@@ -360,6 +362,7 @@ module tiree_frc #(
     wire [PPS_WIDTH-1:0] commit_pps;
     wire                 commit_acknowledge;
     wire                 commit_rejected;
+    wire                 commit_hold;
     wire                 inject_request;
     wire [8:0]           staged_bit0;
     wire [8:0]           staged_bit1;
@@ -390,6 +393,7 @@ module tiree_frc #(
         .commit_pps         (commit_pps),
         .commit_acknowledge (commit_acknowledge),
         .commit_rejected    (commit_rejected),
+        .commit_hold        (commit_hold),
         .inject_request     (inject_request),
         .inject_bit0        (staged_bit0),
         .inject_bit1        (staged_bit1),
@@ -407,6 +411,8 @@ module tiree_frc #(
         .commit_pps         (commit_pps),
         .commit_acknowledge (commit_acknowledge),
         .commit_rejected    (commit_rejected),
+        .commit_hold        (commit_hold),
+        .display_hold       (display_hold),
         .inject_request     (inject_request),
         .request_bit0       (staged_bit0),
         .request_bit1       (staged_bit1),
