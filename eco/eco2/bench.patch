--- a/tb/tiree_frc_tb.sv
+++ b/tb/tiree_frc_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] R_STATUS = 8'h01;
   localparam logic [7:0] R_COMMIT = 8'h02;
   localparam logic [7:0] R_ECC_INJECT = 8'h03;
+  localparam logic [7:0] R_CONTROL = 8'h04;
   localparam logic [7:0] R_ECC_COUNTS = 8'h05;
   localparam logic [7:0] R_FRAME_COUNTS = 8'h06;
   localparam logic [7:0] R_DISPLAY = 8'h07;
@@ -35,7 +36,7 @@
   localparam logic [7:0] R_TOOLS = 8'h13;
   localparam logic [7:0] R_LAST_COLUMN = 8'h1F;
 
-  localparam logic [7:0] VERSION = 8'd2;               // CAPABILITY[15:8]
+  localparam logic [7:0] VERSION = 8'd3;               // CAPABILITY[15:8]
   localparam logic [31:0] UNDERRUN_SEEN = 32'h10;      // STATUS bits
   localparam logic [31:0] UNCORRECTABLE_SEEN = 32'h20;
 
@@ -290,10 +291,12 @@
   endfunction
 
   logic [31:0] staged [16];             // what the tile holds in 0x10..0x1F
+  bit staged_hold = 1'b0;               // CONTROL[0] as the tile holds it
 
   function automatic void staged_reset();
     for (int i = 0; i < 16; i++)
       staged[i] = pps_reset(i);
+    staged_hold = 1'b0;
   endfunction
 
   // TIME BASE
@@ -429,6 +432,8 @@
   bit model_frame_started = 1'b0;
   bit model_active_known = 1'b0;
   logic [31:0] model_active [16];
+  bit model_hold_sent = 1'b0;           // display_hold sent with the last COMMIT
+  bit model_hold = 1'b0;                // active display_hold
   int model_frames = 0;
   int model_underruns = 0;
   int model_corrected = 0;
@@ -489,6 +494,7 @@
     model_restart_wait = 1'b0;
     model_frame_started = 1'b0;
     model_active_known = 1'b0;
+    model_hold = 1'b0;
     model_frames = 0;
     model_underruns = 0;
     model_corrected = 0;
@@ -670,16 +676,18 @@
     longint lead;
     longint need;
     bit take;
+    bit held;
     int previous;
     int previous_shown;
     previous = model_d;
     previous_shown = model_shown;
     take = 1'b0;
-    if (model_guard && model_last_complete > t - GUARD_BEFORE)
+    held = model_hold && model_d >= 0;
+    if (model_guard && !held && model_last_complete > t - GUARD_BEFORE)
       hazard($sformatf("frame completes at cycle %0d just before fsync_frame", model_last_complete));
-    if (model_guard && model_last_abandon > t - GUARD_BEFORE)
+    if (model_guard && !held && model_last_abandon > t - GUARD_BEFORE)
       hazard($sformatf("frame start at cycle %0d abandons a candidate just before fsync_frame", model_last_abandon));
-    if (model_writing && buf_pps_known[model_w] && buf_rows[model_w] >= 1 && buf_start[model_w] < t) begin
+    if (!held && model_writing && buf_pps_known[model_w] && buf_rows[model_w] >= 1 && buf_start[model_w] < t) begin
       if (model_line_count < 2) begin
         hazard("read-while-write candidate before any line period was measured");
       end else begin
@@ -694,13 +702,17 @@
         note($sformatf("model: candidate %0d rows %0d, %0d against %0d, %s", model_w, rows, lead, need, take ? "taken" : "refused"));
       end
     end
+    // A held decision takes D whatever the writer does, so it opens no window.
     guard_frame = 1'b1;
     guard_take = take;
-    guard_decision_window(t);
+    if (!held)
+      guard_decision_window(t);
     if (model_black_fallen && !take && model_n != model_d)
       hazard("panel frame after a black fallback depends on whether D was kept");
     model_black_fallen = 1'b0;
-    if (take)
+    if (held)
+      note($sformatf("model: display_hold keeps buffer %0d", model_d));
+    else if (take)
       model_d = model_w;
     else if (model_n >= 0 && model_n != model_d)
       model_d = model_n;
@@ -779,7 +791,9 @@
 
   logic [31:0] commit_set [16];
 
+  // Every commit that is taken loads the hold, the refused one too.
   function automatic bit model_commit();
+    model_hold = model_hold_sent;
     if (model_frame_started && model_active_known
         && (pps_sh(commit_set[0]) != pps_sh(model_active[0]) || pps_ph(commit_set[0]) != pps_ph(model_active[0])))
       return 1'b1;
@@ -1334,6 +1348,8 @@
     endtask
 
     static function automatic void staged_write(input logic [7:0] address, input logic [31:0] data);
+      if (address == R_CONTROL)
+        staged_hold = data[0];
       if (address >= 8'h10 && address <= 8'h1F) begin
         if (address != R_GEOMETRY || geometry_legal(data))
           staged[address - 8'h10] = data & pps_mask(int'(address - 8'h10));
@@ -1418,6 +1434,7 @@
       logic [31:0] value;
       for (int i = 0; i < 16; i++)
         commit_set[i] = staged[i];
+      model_hold_sent = staged_hold;
       reg_write(R_COMMIT, 32'h1);
       wait_commit_idle();
       @(posedge clk_fast);
@@ -1927,6 +1944,7 @@
     static task automatic commit_with_ring_reset(input int delay, input int length);
       for (int i = 0; i < 16; i++)
         commit_set[i] = staged[i];
+      model_hold_sent = staged_hold;
       ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
       repeat (delay) @(posedge ring_clk);
       ring_pin_post = 1'b0;
@@ -2789,7 +2807,7 @@
     static task automatic run_registers();
       logic [31:0] value;
       logic [31:0] ones;
-      int unused [9];
+      int unused [8];
       bit seen;
       start_run("registers", 1200.0);
       power_up(23);
@@ -2800,6 +2818,7 @@
         fail($sformatf("CAPABILITY %h", value));
       reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
       reg_expect(R_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "ECC_INJECT after reset");
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
       reg_expect(R_ECC_COUNTS, 32'h0, 32'hFFFF_FFFF, "ECC_COUNTS after reset");
       reg_expect(R_FRAME_COUNTS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNTS after reset");
       reg_expect(R_DISPLAY, 32'h0, 32'hFFFF_FFFF, "DISPLAY after reset");
@@ -2808,8 +2827,8 @@
         reg_expect(8'h10 + 8'(i), pps_reset(i), 32'hFFFF_FFFF, "parameter register after reset");
 
       // unused addresses read 0 and ignore writes
-      unused = '{4, 9, 12, 15, 32, 64, 127, 128, 255};
-      for (int i = 0; i < 9; i++) begin
+      unused = '{9, 12, 15, 32, 64, 127, 128, 255};
+      for (int i = 0; i < 8; i++) begin
         reg_write(8'(unused[i]), 32'hFFFF_FFFF);
         reg_expect(8'(unused[i]), 32'h0, 32'hFFFF_FFFF, "unused address");
       end
@@ -3109,6 +3128,7 @@
             program_set(NOFLAT, -1, -1);
             for (int i = 0; i < 16; i++)
               commit_set[i] = staged[i];
+            model_hold_sent = staged_hold;
             ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
             @(posedge ring_clk);
             rst_length = 2;
@@ -3234,7 +3254,8 @@
       finish_frame(frame_at(1));
       expect_rows("after rst_n", 0, 2, SHORT_B, 0);
       check_counters("after rst_n");
-      finish_run();
+      // CONTROL of release 1.4 is checked in the same run, after a new power-up.
+      run_control();
     endtask
 
     // STATUS FLAGS
@@ -3640,6 +3661,268 @@
       finish_run();
     endtask
 
+    // CONTROL
+    // The decision is applied 255 clk_fast cycles after the sample, which is
+    // taken 3 x tile_column + 8 cycles after fsync_frame is seen. A hold
+    // committed HOLD_LEAD cycles before the pulse has been taken by then, and
+    // one sent HOLD_LAG cycles after the pulse is taken after the decision.
+    localparam int HOLD_LEAD = 400;
+    localparam int HOLD_LAG = 420;
+
+    static function automatic longint frame_after(input longint t);
+      longint frame;
+      frame = seq_frame_at;
+      while (frame <= t)
+        frame += frame_cycles();
+      return frame;
+    endfunction
+
+    static task automatic commit_before(input longint frame);
+      if (cycle > frame - HOLD_LEAD - 16)
+        hazard($sformatf("commit for the decision at %0d starts at %0d", frame, cycle));
+      until_cycle(frame - HOLD_LEAD);
+      commit(1'b0);
+      if (cycle > frame - 16)
+        hazard($sformatf("commit for the decision at %0d taken only at %0d", frame, cycle));
+    endtask
+
+    static task automatic commit_after(input longint frame);
+      until_cycle(frame + HOLD_LAG + 3 * int'(tile_column));
+      commit(1'b0);
+      if (cycle > row_check_at(frame, 1) - 16)
+        hazard($sformatf("commit after the decision at %0d taken only at %0d", frame, cycle));
+    endtask
+
+    // commit clear of the decision windows
+    static task automatic commit_between(input bit check);
+      longint rel;
+      for (int i = 0; i < 2000 && seq_on; i++) begin
+        rel = (cycle - seq_frame_at) % frame_cycles();
+        if (rel > HOLD_LAG + 3 * int'(tile_column) && rel < frame_cycles() - HOLD_LEAD)
+          break;
+        nap();
+      end
+      commit(check);
+    endtask
+
+    // Row 0 is written ahead of the decision at `frame` and the rest after
+    // the check of row 1, so the frame is taken and falls back at row 1.
+    static task automatic write_behind(input longint frame, input int c, input int first_row);
+      longint start;
+      start = plan_write(start_for(frame - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
+      write_lines(0, 7, start, FAST, 1'b1, c, first_row);
+      start = plan_write(row_check_at(frame, 1) + 400, 8, 23, CHUNK_WORDS, 8, 1'b1);
+      write_lines(8, 23, start, CHUNK_WORDS, 1'b0, c, first_row);
+    endtask
+
+    static function automatic longint frame_with_lead();
+      longint frame;
+      frame = frame_at(1);
+      while (start_for(frame - 1100, FAST, 8) < ing_next_slot() + 64)
+        frame += frame_cycles();
+      return frame;
+    endfunction
+
+    static task automatic run_control();
+      logic [31:0] value;
+      longint frame;
+      longint start;
+      int underruns;
+      start_run("control", 800.0);
+      power_up(0);
+
+      // reset value and writable bits
+      reg_read(R_CAPABILITY, value);
+      if (value[15:8] != VERSION || value[1:0] == 2'd0 || (value & 32'hFFFF_00FC) != 32'h0)
+        fail($sformatf("CAPABILITY %h, expected version %0d", value, VERSION));
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after reset");
+      reg_write(R_CONTROL, 32'hFFFF_FFFF);
+      reg_expect(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL written with ones");
+      reg_write(R_CONTROL, 32'hFFFF_FFFE);
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL written with ones above bit 0");
+      program_set(SHORT_A, -1, 0);
+      commit(1'b1);
+      panel_start(short_period(), 128);
+      write_frame(SHORT_A, 0);
+      finish_frame(frame_at(1));
+      expect_rows("first frame", 0, 2, SHORT_A, 0);
+
+      // staged hold without a commit
+      reg_write(R_CONTROL, 32'h1);
+      reg_expect(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL staged before any commit");
+      write_frame(SHORT_B, 0);
+      finish_frame(frame_at(1));
+      expect_rows("hold staged only", 0, 2, SHORT_B, 0);
+
+      // hold committed just before a decision
+      write_frame(SHORT_C, 0);
+      frame = frame_after(cycle + HOLD_LEAD + 64);
+      commit_before(frame);
+      finish_frame(frame);
+      expect_rows("hold committed before the decision", 0, 2, SHORT_B, 0);
+      check_counters("hold committed before the decision");
+      reg_expect(R_FRAME_COUNTS, 32'h0000_0003, 32'hFFFF_FFFF, "FRAME_COUNTS under the hold");
+      reg_expect(R_DISPLAY, 32'h0000_0302, 32'hFFFF_FFFF, "DISPLAY under the hold");
+
+      // frame read while written under the hold
+      frame = frame_with_lead();
+      start = plan_write(start_for(frame - 1100, FAST, 8), 0, 23, FAST, 8, 1'b1);
+      write_lines(0, 23, start, FAST, 1'b1, SHORT_A, 1);
+      finish_frame(frame);
+      expect_rows("frame read while written under the hold", 0, 2, SHORT_B, 0);
+      check_counters("frame completed under the hold");
+      reg_expect(R_FRAME_COUNTS, 32'h0000_0004, 32'hFFFF_FFFF, "FRAME_COUNTS after a frame under the hold");
+      reg_expect(R_DISPLAY, 32'h0000_0402, 32'hFFFF_FFFF, "DISPLAY after a frame under the hold");
+      reg_expect(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL under the hold");
+
+      // hold cleared just after a decision
+      reg_write(R_CONTROL, 32'h0);
+      frame = frame_after(cycle + 64);
+      commit_after(frame);
+      finish_frame(frame);
+      expect_rows("hold cleared after the decision", 0, 2, SHORT_B, 0);
+      finish_frame(frame + frame_cycles());
+      expect_rows("first decision after the hold", 0, 2, SHORT_A, 1);
+
+      // hold set just after a decision, CONTROL written behind COMMIT
+      write_frame(SHORT_B, 1);
+      reg_write(R_CONTROL, 32'h1);
+      frame = frame_after(cycle + 64);
+      until_cycle(frame + HOLD_LAG + 3 * int'(tile_column));
+      for (int i = 0; i < 16; i++)
+        commit_set[i] = staged[i];
+      model_hold_sent = staged_hold;
+      ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
+      ring_post_packet(ring_packet(1'b1, tile_column, R_CONTROL, 32'h0));
+      staged_hold = 1'b0;
+      wait_commit_idle();
+      @(posedge clk_fast);
+      void'(model_commit());
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL written while a commit crosses");
+      finish_frame(frame);
+      expect_rows("hold set after the decision", 0, 2, SHORT_B, 1);
+      write_frame(SHORT_C, 1);
+      finish_frame(frame_at(1));
+      expect_rows("hold set after the decision, next frame", 0, 2, SHORT_B, 1);
+
+      // hold cleared just before a decision
+      frame = frame_after(cycle + HOLD_LEAD + 64);
+      commit_before(frame);
+      finish_frame(frame);
+      expect_rows("hold cleared before the decision", 0, 2, SHORT_C, 1);
+      check_counters("hold cleared");
+
+      // refused commits load the hold all the same
+      reg_write(R_CONTROL, 32'h1);
+      reg_write(R_GEOMETRY, pps_mem[TALL * 16]);
+      commit_between(1'b1);
+      write_frame(SHORT_A, 2);
+      finish_frame(frame_at(1));
+      expect_rows("hold set by a refused commit", 0, 2, SHORT_C, 1);
+      reg_write(R_CONTROL, 32'h0);
+      commit_between(1'b1);
+      finish_frame(frame_at(1));
+      expect_rows("hold cleared by a refused commit", 0, 2, SHORT_A, 2);
+      reg_write(R_GEOMETRY, pps_mem[SHORT_A * 16]);
+      check_counters("refused commits");
+
+      // ring_rst_n alone
+      reg_write(R_CONTROL, 32'h1);
+      commit_between(1'b0);
+      write_frame(SHORT_B, 2);
+      ring_reset(6);
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after ring_rst_n");
+      finish_frame(frame_at(1));
+      expect_rows("hold across ring_rst_n", 0, 2, SHORT_A, 2);
+      program_set(SHORT_A, -1, 0);
+      commit_between(1'b1);
+      finish_frame(frame_at(1));
+      expect_rows("commit after ring_rst_n", 0, 2, SHORT_B, 2);
+
+      // rst_n alone with the staged bit at 1
+      reg_write(R_CONTROL, 32'h1);
+      commit_between(1'b0);
+      functional_reset(8, cycle + 200);
+      wait_locked();
+      reg_expect(R_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after rst_n");
+      commit(1'b1);
+      panel_start(short_period(), 128);
+      frame = seq_frame_at + frame_cycles();
+      write_behind(frame, SHORT_B, 0);
+      finish_frame(frame);
+      expect_rows("first frame after rst_n under the hold", 0, 0, SHORT_B, 0);
+      expect_rows("first frame after rst_n under the hold", 1, 2, -1, 0);
+      expect_underruns("first frame after rst_n under the hold", 1);
+      finish_frame(frame + frame_cycles());
+      expect_rows("first frame after rst_n complete", 0, 2, SHORT_B, 0);
+      write_frame(SHORT_C, 2);
+      finish_frame(frame_at(1));
+      expect_rows("first frame after rst_n held", 0, 2, SHORT_B, 0);
+      check_counters("hold after rst_n");
+
+      // fallback to N under the hold, then N held
+      reg_write(R_CONTROL, 32'h0);
+      commit_between(1'b0);
+      finish_frame(frame_at(1));
+      expect_rows("hold cleared after rst_n", 0, 2, SHORT_C, 2);
+      underruns = model_underruns;
+      reg_write(R_CONTROL, 32'h1);
+      frame = frame_with_lead();
+      write_behind(frame, SHORT_A, 1);
+      commit_after(frame);
+      finish_frame(frame);
+      expect_rows("fallback under the hold", 0, 0, SHORT_A, 1);
+      expect_rows("fallback under the hold", 1, 2, SHORT_C, 2);
+      expect_underruns("fallback under the hold", underruns + 1);
+      finish_frame(frame + frame_cycles());
+      expect_rows("fallback frame held", 0, 2, SHORT_C, 2);
+      check_counters("fallback frame held");
+
+      // hold cleared
+      reg_write(R_CONTROL, 32'h0);
+      commit_between(1'b0);
+      finish_frame(frame_at(1));
+      expect_rows("hold cleared at the end", 0, 2, SHORT_A, 1);
+
+      // A COMMIT that reaches the tile during rst_n waits for the reset
+      // sequence, so a CONTROL write behind it must leave the bit that was
+      // sent with it. Without rst_n the take is faster than the ring.
+      reg_write(R_CONTROL, 32'h1);
+      fork
+        functional_reset(200, cycle + 20);
+        begin
+          while (rst_n)
+            @(posedge clk_fast);
+          for (int i = 0; i < 16; i++)
+            commit_set[i] = staged[i];
+          model_hold_sent = staged_hold;
+          ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
+          ring_post_packet(ring_packet(1'b1, tile_column, R_CONTROL, 32'h0));
+          staged_hold = 1'b0;
+        end
+      join
+      wait_locked();
+      wait_commit_idle();
+      @(posedge clk_fast);
+      void'(model_commit());
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL written while a commit waits out rst_n");
+      panel_start(short_period(), 128);
+      write_frame(SHORT_B, 1);
+      finish_frame(frame_at(1));
+      expect_rows("first frame after a commit across rst_n", 0, 2, SHORT_B, 1);
+      write_frame(SHORT_C, 0);
+      finish_frame(frame_at(1));
+      expect_rows("hold sent with a commit across rst_n", 0, 2, SHORT_B, 1);
+      reg_write(R_CONTROL, 32'h0);
+      commit_between(1'b0);
+      finish_frame(frame_at(1));
+      expect_rows("hold cleared after the commit across rst_n", 0, 2, SHORT_C, 0);
+      reg_expect(R_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL at the end");
+      reg_expect(R_CAPABILITY, {16'h0, VERSION, 8'h0}, 32'hFFFF_FFFC, "CAPABILITY at the end");
+      check_counters("end of control");
+      finish_run();
+    endtask
+
     static task automatic run_test(input string test);
       case (test)
         "workload": run_workload();
@@ -3653,6 +3936,7 @@
         "reset_min": run_reset_min();
         "frame_gap": run_frame_gap();
         "status_flags": run_status_flags();
+        "control": run_control();
         default: begin
           $display("BENCH FAIL unknown test %s", test);
           $finish;
