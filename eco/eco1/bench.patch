--- a/tb/tiree_frc_tb.sv
+++ b/tb/tiree_frc_tb.sv
@@ -35,6 +35,10 @@
   localparam logic [7:0] R_TOOLS = 8'h13;
   localparam logic [7:0] R_LAST_COLUMN = 8'h1F;
 
+  localparam logic [7:0] VERSION = 8'd2;               // CAPABILITY[15:8]
+  localparam logic [31:0] UNDERRUN_SEEN = 32'h10;      // STATUS bits
+  localparam logic [31:0] UNCORRECTABLE_SEEN = 32'h20;
+
   // ROW KINDS OF A PANEL FRAME
   localparam int KIND_NONE = 0;
   localparam int KIND_BLACK = 1;
@@ -2787,12 +2791,12 @@
       logic [31:0] ones;
       int unused [9];
       bit seen;
-      start_run("registers", 400.0);
+      start_run("registers", 1200.0);
       power_up(23);
 
       // reset values
       reg_read(R_CAPABILITY, value);
-      if (value[15:8] != 8'd1 || value[1:0] == 2'd0 || (value & 32'hFFFF_00FC) != 32'h0)
+      if (value[15:8] != VERSION || value[1:0] == 2'd0 || (value & 32'hFFFF_00FC) != 32'h0)
         fail($sformatf("CAPABILITY %h", value));
       reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
       reg_expect(R_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "ECC_INJECT after reset");
@@ -2828,7 +2832,7 @@
       // read-only registers ignore writes
       reg_write(R_CAPABILITY, 32'hFFFF_FFFF);
       reg_read(R_CAPABILITY, value);
-      if (value[15:8] != 8'd1)
+      if (value[15:8] != VERSION)
         fail("CAPABILITY changed by a write");
       reg_write(R_ECC_COUNTS, 32'hFFFF_FFFF);
       reg_write(R_FRAME_COUNTS, 32'hFFFF_FFFF);
@@ -2877,7 +2881,8 @@
       wait_quiet_status();
       reg_expect(R_FRAME_COUNTS, 32'h1, 32'hFFFF_FFFF, "FRAME_COUNTS after a committed frame");
       reg_expect(R_DISPLAY, 32'h100, 32'hFFFF_FFFF, "DISPLAY after a committed frame");
-      finish_run();
+      // The status flags of release 1.1 are checked in the same run, after a new power-up.
+      run_status_flags();
     endtask
 
     // RESET TRAFFIC
@@ -3232,6 +3237,409 @@
       finish_run();
     endtask
 
+    // STATUS FLAGS
+    // A panel frame of 2,048 clk_qtr cycles lasts exactly 16 status copy
+    // periods, so an event that repeats in every panel frame is taken by
+    // copies 557.056 ring cycles apart, that is 557 or 558 ring edges.
+    localparam int FLAG_FRAME = 2048;
+    localparam int FLAG_SPACING = 557;
+
+    static function automatic logic [7:0] flag_counts(input logic [31:0] flag);
+      return (flag == UNDERRUN_SEEN) ? R_FRAME_COUNTS : R_ECC_COUNTS;
+    endfunction
+
+    static function automatic string flag_name(input logic [31:0] flag);
+      return (flag == UNDERRUN_SEEN) ? "underrun_seen" : "uncorrectable_seen";
+    endfunction
+
+    // The flag is read between two reads of its count, and the three reads
+    // are repeated until no copy has moved the count in between.
+    static task automatic flag_sample(input logic [31:0] flag, output bit seen, output int count);
+      logic [31:0] earlier;
+      logic [31:0] status;
+      logic [31:0] later;
+      seen = 1'b0;
+      count = -1;
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        reg_read(flag_counts(flag), earlier);
+        reg_read(R_STATUS, status);
+        reg_read(flag_counts(flag), later);
+        if (earlier[31:16] == later[31:16]) begin
+          seen = (status & flag) != 32'h0;
+          count = int'(later[31:16]);
+          return;
+        end
+      end
+      fail($sformatf("%s: the count moves between every two reads", flag_name(flag)));
+    endtask
+
+    static task automatic flag_expect(input logic [31:0] flag, input bit expected, input string what, output int count);
+      bit seen;
+      flag_sample(flag, seen, count);
+      if (seen != expected)
+        fail($sformatf("%s: %s reads %b with the count at %0d, expected %b", what, flag_name(flag), seen, count, expected));
+    endtask
+
+    // Writes STATUS and reads the flag back, both between two reads of its
+    // count, and repeats when a copy has moved the count in between.
+    static task automatic flag_write(input logic [31:0] data, input logic [31:0] flag, input bit expected, input string what);
+      logic [31:0] earlier;
+      logic [31:0] status;
+      logic [31:0] later;
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        reg_read(flag_counts(flag), earlier);
+        reg_write(R_STATUS, data);
+        reg_read(R_STATUS, status);
+        reg_read(flag_counts(flag), later);
+        if (earlier[31:16] == later[31:16]) begin
+          if (((status & flag) != 32'h0) != expected)
+            fail($sformatf("%s: %s reads %b after STATUS was written with %h, expected %b", what, flag_name(flag),
+                           (status & flag) != 32'h0, data, expected));
+          return;
+        end
+      end
+      fail($sformatf("%s: the count of %s moves during every write", what, flag_name(flag)));
+    endtask
+
+    // Row 0 of a frame is written ahead of the panel frame that takes it,
+    // and row 1 only after that row's check, so the panel frame falls back at
+    // row 1. With stall set, row 1 never comes and every later panel frame
+    // takes the frame and falls back again. With inject set, the frame's first
+    // code word takes a double error.
+    static task automatic flag_underrun(input int c, input bit inject, input bit stall, input string what);
+      longint frame;
+      longint start;
+      int underruns;
+      underruns = model_underruns;
+      if (inject) begin
+        reg_write(R_ECC_INJECT, 32'hC014_0005);
+        model_pending_inject = 2;
+        model_pending_inject_row = 0;
+      end
+      frame = frame_at(2);
+      start = plan_write(start_for(frame - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
+      write_lines(0, 7, start, FAST, 1'b1, c, 0);
+      if (!stall) begin
+        start = plan_write(row_check_at(frame, 1) + 400, 8, 15, CHUNK_WORDS, 8, 1'b1);
+        write_lines(8, 15, start, CHUNK_WORDS, 1'b0, c, 0);
+      end
+      finish_frame(frame);
+      if (!inject)
+        expect_rows(what, 0, 0, c, 0);
+      expect_underruns(what, underruns + 1);
+      writer_drain();
+      if (inject)
+        expect_inject_done();
+    endtask
+
+    // Reads the flag's count on every ring cycle until it moves, and returns
+    // the ring edge of the copy that moved it. A read returns the value from
+    // before the edge that takes it.
+    static task automatic copy_search(input logic [31:0] flag, input int span, output longint copy, output int count);
+      int first;
+      first = -1;
+      copy = -1;
+      count = -1;
+      @(negedge ring_clk);
+      for (int i = 0; i <= span; i++) begin
+        @(posedge ring_clk);
+        if (i < span) begin
+          ring_post = ring_packet(1'b0, tile_column, flag_counts(flag), $urandom);
+          ring_posted = 1'b1;
+        end
+        @(negedge ring_clk);
+        if (i > 0) begin
+          if (reg_out_valid !== 1'b1) begin
+            fail("copy search: a read was not answered");
+            return;
+          end
+          if (first < 0) begin
+            first = int'(reg_out_data[31:16]);
+          end else if (int'(reg_out_data[31:16]) != first) begin
+            copy = ring_cycle - 1;
+            count = int'(reg_out_data[31:16]);
+            @(negedge ring_clk);
+            return;
+          end
+        end
+      end
+      fail($sformatf("copy search: the count of %s stays at %0d for %0d ring cycles", flag_name(flag), first, span));
+    endtask
+
+    // The clear of the flag is taken on ring edge `clear_edge`, with its count
+    // read on the six edges before it and on edges clear_edge + 2 to
+    // clear_edge + 7, and STATUS on edges clear_edge + 1 and clear_edge + 8.
+    // Returns the edge of the copy that raised the count, and the flag after
+    // the clear and at the end.
+    static task automatic clear_trial(input logic [31:0] flag, input longint clear_edge, output longint copy,
+                                      output bit after_clear, output bit at_end);
+      logic [46:0] packet;
+      logic [31:0] answer [15];
+      int old_count;
+      int new_count;
+      copy = -1;
+      after_clear = 1'b0;
+      at_end = 1'b0;
+      @(negedge ring_clk);
+      if (ring_cycle > clear_edge - 8) begin
+        fail($sformatf("bench: clear trial for ring edge %0d starts at edge %0d", clear_edge, ring_cycle));
+        return;
+      end
+      while (ring_cycle < clear_edge - 8)
+        @(negedge ring_clk);
+      for (int k = 0; k <= 15; k++) begin
+        @(posedge ring_clk);
+        if (k < 15) begin
+          if (k == 6)
+            packet = ring_packet(1'b1, tile_column, R_STATUS, flag);
+          else if (k == 7 || k == 14)
+            packet = ring_packet(1'b0, tile_column, R_STATUS, $urandom);
+          else
+            packet = ring_packet(1'b0, tile_column, flag_counts(flag), $urandom);
+          ring_post = packet;
+          ring_posted = 1'b1;
+        end
+        @(negedge ring_clk);
+        if (k > 0)
+          answer[k - 1] = reg_out_data;
+      end
+      after_clear = (answer[7] & flag) != 32'h0;
+      at_end = (answer[14] & flag) != 32'h0;
+
+      // read k of the count is taken on clear_edge - 6 + k
+      old_count = int'(answer[0][31:16]);
+      new_count = old_count;
+      for (int k = 1; k < 14 && copy < 0; k++) begin
+        if (k == 6 || k == 7 || int'(answer[k][31:16]) == old_count)
+          continue;
+        new_count = int'(answer[k][31:16]);
+        if (k != 8)
+          copy = clear_edge - 7 + k;
+        else if (!after_clear && !at_end)
+          copy = clear_edge - 1;
+        else if (after_clear && at_end)
+          copy = clear_edge;
+        else if (!after_clear && at_end)
+          copy = clear_edge + 1;
+        else
+          fail($sformatf("clear on ring edge %0d: %s reads 1 after the clear and 0 later", clear_edge, flag_name(flag)));
+      end
+      if (copy < 0) begin
+        fail($sformatf("bench: no copy raised the count of %s within the trial on ring edge %0d", flag_name(flag), clear_edge));
+        return;
+      end
+      for (int k = 0; k < 14; k++)
+        if (k != 6 && k != 7 && int'(answer[k][31:16]) != ((clear_edge - 7 + k >= copy) ? new_count : old_count))
+          fail($sformatf("clear on ring edge %0d: read %0d of the count gives %0d around a copy on edge %0d", clear_edge, k,
+                         answer[k][31:16], copy));
+      if (new_count <= old_count)
+        fail($sformatf("clear on ring edge %0d: the count falls from %0d to %0d", clear_edge, old_count, new_count));
+      if (copy < clear_edge && (after_clear || at_end))
+        fail($sformatf("copy on ring edge %0d, clear on %0d: %s reads %b after the clear and %b at the end, expected 0",
+                       copy, clear_edge, flag_name(flag), after_clear, at_end));
+      if (copy > clear_edge && (after_clear || !at_end))
+        fail($sformatf("copy on ring edge %0d, clear on %0d: %s reads %b after the clear and %b at the end, expected 0 and 1",
+                       copy, clear_edge, flag_name(flag), after_clear, at_end));
+    endtask
+
+    // The flag's count must rise once in every panel frame. Each trial aims
+    // the clear at an offset from the edge that the copy cadence gives for the
+    // next rising copy, and the trial's reads give the actual edge for the
+    // next aim. Offset 0 is tried again until one clear has met its copy.
+    static task automatic clear_sweep(input logic [31:0] flag);
+      longint copy;
+      longint aim;
+      int count;
+      int offset;
+      int hits;
+      int distance;
+      bit after_clear;
+      bit at_end;
+      string side;
+      copy_search(flag, 2 * FLAG_SPACING, copy, count);
+      hits = 0;
+      for (int trial = 0; trial < 10 && copy >= 0 && (trial < 7 || hits == 0); trial++) begin
+        offset = (trial < 7) ? trial - 3 : 0;
+        aim = copy + FLAG_SPACING;
+        clear_trial(flag, aim + offset, copy, after_clear, at_end);
+        if (copy < 0)
+          break;
+        distance = (aim + offset < copy) ? int'(copy - aim - offset) : int'(aim + offset - copy);
+        side = (distance == 1) ? "ring edge" : "ring edges";
+        side = {side, (aim + offset < copy) ? " before" : " after"};
+        if (distance == 0)
+          $display("%s cleared on the edge of a rising copy: %b after the clear, %b at the end",
+                   flag_name(flag), after_clear, at_end);
+        else
+          $display("%s cleared %0d %s a rising copy: %b after the clear, %b at the end", flag_name(flag),
+                   distance, side, after_clear, at_end);
+        if (copy != aim && copy != aim + 1)
+          fail($sformatf("clear trial %0d: rising copy on ring edge %0d, where the copy cadence gives %0d or %0d",
+                         trial, copy, aim, aim + 1));
+        if (copy == aim + offset)
+          hits++;
+      end
+      if (hits == 0)
+        fail($sformatf("no clear of %s was taken on the edge of a copy that sets it", flag_name(flag)));
+    endtask
+
+    static task automatic run_status_flags();
+      logic [31:0] value;
+      longint copy;
+      int count;
+      int rising;
+      int underruns;
+      int first;
+      start_run("status_flags", 800.0);
+      power_up(0);
+      reg_read(R_CAPABILITY, value);
+      if (value[15:8] != VERSION)
+        fail($sformatf("CAPABILITY %h, expected version %0d", value, VERSION));
+      reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
+      program_set(SHORT_A, (16 << 16) | 8, 0);
+      commit(1'b1);
+      panel_start(short_period(), 128);
+      seq_frame_len = FLAG_FRAME;
+      write_frame(SHORT_A, 0);
+      finish_frame(frame_at(1));
+      expect_rows("first frame", 0, 1, SHORT_A, 0);
+      flag_expect(UNDERRUN_SEEN, 1'b0, "first frame", count);
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "first frame", count);
+
+      // underruns in every panel frame from a frame whose row 1 never comes
+      flag_underrun(SHORT_B, 1'b0, 1'b1, "stalled frame");
+      flag_expect(UNDERRUN_SEEN, 1'b1, "stalled frame", rising);
+      if (rising != 1)
+        fail($sformatf("stalled frame: FRAME_COUNTS gives %0d underruns", rising));
+      finish_frame(frame_at(1));
+      flag_expect(UNDERRUN_SEEN, 1'b1, "stalled frame again", count);
+      if (count <= rising)
+        fail($sformatf("stalled frame again: the underrun count stays at %0d", count));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "stalled frame again", rising);
+      flag_write(32'h0, UNDERRUN_SEEN, 1'b1, "write of 0");
+      flag_write(UNCORRECTABLE_SEEN | 32'hF, UNDERRUN_SEEN, 1'b1, "write of 1 to the other bits");
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "write of 1 to uncorrectable_seen while clear", count);
+      flag_write(UNDERRUN_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1");
+      flag_expect(UNDERRUN_SEEN, 1'b0, "after the clear", rising);
+      finish_frame(frame_at(1));
+      flag_expect(UNDERRUN_SEEN, 1'b1, "next rising copy after the clear", count);
+      if (count <= rising)
+        fail($sformatf("next rising copy after the clear: the underrun count stays at %0d", count));
+      clear_sweep(UNDERRUN_SEEN);
+
+      // a new frame ends the underruns, and the cleared flag stays clear
+      write_frame(SHORT_A, 0);
+      finish_frame(frame_at(1));
+      expect_rows("frame after the stalled one", 0, 1, SHORT_A, 0);
+      flag_write(UNDERRUN_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1 once the underruns have ended");
+      fast_cycles(8 * 512);
+      flag_expect(UNDERRUN_SEEN, 1'b0, "eight copies after the clear", underruns);
+      check_counters("after the stalled frame");
+
+      // a double error in row 0 of the frame shown counts in every panel frame
+      reg_write(R_ECC_INJECT, 32'hC014_0005);
+      model_pending_inject = 2;
+      model_pending_inject_row = 0;
+      write_frame(SHORT_C, 0);
+      expect_inject_done();
+      finish_frame(frame_at(1));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "double error shown", rising);
+      if (rising < 1)
+        fail("double error shown: ECC_COUNTS gives no uncorrectable code word");
+      finish_frame(frame_at(1));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "double error shown again", count);
+      if (count <= rising)
+        fail($sformatf("double error shown again: the uncorrectable count stays at %0d", count));
+      flag_expect(UNDERRUN_SEEN, 1'b0, "double error shown again", count);
+      flag_write(32'h0, UNCORRECTABLE_SEEN, 1'b1, "write of 0");
+      flag_write(UNDERRUN_SEEN | 32'hF, UNCORRECTABLE_SEEN, 1'b1, "write of 1 to the other bits");
+      flag_expect(UNDERRUN_SEEN, 1'b0, "write of 1 to underrun_seen while clear", count);
+      flag_write(UNCORRECTABLE_SEEN, UNCORRECTABLE_SEEN, 1'b0, "write of 1");
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "after the clear", rising);
+      finish_frame(frame_at(1));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "next rising copy after the clear", count);
+      if (count <= rising)
+        fail($sformatf("next rising copy after the clear: the uncorrectable count stays at %0d", count));
+      clear_sweep(UNCORRECTABLE_SEEN);
+
+      // one more underrun, from a frame that then stays on the panel with a double error
+      flag_underrun(SHORT_A, 1'b1, 1'b0, "one more underrun");
+      flag_expect(UNDERRUN_SEEN, 1'b1, "one more underrun", count);
+      if (count != underruns + 1)
+        fail($sformatf("one more underrun: FRAME_COUNTS gives %0d underruns, expected %0d", count, underruns + 1));
+      underruns = count;
+      check_counters("one more underrun");
+
+      // register ring reset just after a rising copy, with a packet on every cycle
+      copy_search(UNCORRECTABLE_SEEN, 2 * FLAG_SPACING, copy, count);
+      first = -1;
+      for (int i = 0; i <= 24; i++) begin
+        if (i < 24)
+          ring_post_packet(ring_packet(1'b0, tile_column, R_STATUS, $urandom));
+        else
+          @(posedge ring_clk);
+        if (i == 6)
+          ring_pin_post = 1'b0;
+        if (i == 12)
+          ring_pin_post = 1'b1;
+        @(negedge ring_clk);
+        if (reg_out_valid === 1'b1 && i >= 1 && i <= 6 && (reg_out_data & 32'h30) !== 32'h30)
+          fail($sformatf("STATUS %h before the register ring reset, both flags expected", reg_out_data));
+        if (reg_out_valid === 1'b1 && i - 1 > 12 && first < 0) begin
+          first = i - 1;
+          if ((reg_out_data & 32'h30) !== 32'h0)
+            fail($sformatf("STATUS %h right after the register ring reset", reg_out_data));
+        end
+      end
+      staged_reset();
+      if (first < 0)
+        fail("no STATUS read answered after the register ring reset");
+      fast_cycles(8 * 512);
+      flag_expect(UNDERRUN_SEEN, 1'b0, "copies after the register ring reset", count);
+      if (count != underruns)
+        fail($sformatf("copies after the register ring reset: FRAME_COUNTS gives %0d underruns, expected %0d", count, underruns));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "copies after the register ring reset", count);
+      if (count == 0)
+        fail("copies after the register ring reset: ECC_COUNTS gives no uncorrectable code word");
+      copy_search(UNCORRECTABLE_SEEN, 2 * FLAG_SPACING, copy, count);
+      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "rising copy after the register ring reset", count);
+      flag_expect(UNDERRUN_SEEN, 1'b0, "rising copy after the register ring reset", count);
+
+      // functional reset with one flag set and both counts above 0
+      functional_reset(8, cycle + 200);
+      wait_locked();
+      for (int pass = 0; pass < 2; pass++) begin
+        wait_quiet_status();
+        flag_expect(UNDERRUN_SEEN, 1'b0, "copies after rst_n", count);
+        if (count != 0)
+          fail($sformatf("copies after rst_n: FRAME_COUNTS gives %0d underruns", count));
+        flag_expect(UNCORRECTABLE_SEEN, 1'b1, "copies after rst_n", count);
+        if (count != 0)
+          fail($sformatf("copies after rst_n: ECC_COUNTS gives %0d uncorrectable code words", count));
+      end
+
+      // the first underrun after rst_n is judged against the copy of the drop
+      program_set(SHORT_A, (16 << 16) | 8, 0);
+      commit(1'b1);
+      panel_start(short_period(), 128);
+      seq_frame_len = FLAG_FRAME;
+      write_frame(SHORT_B, 0);
+      finish_frame(frame_at(1));
+      flag_underrun(SHORT_C, 1'b0, 1'b0, "first underrun after rst_n");
+      flag_expect(UNDERRUN_SEEN, 1'b1, "first underrun after rst_n", count);
+      if (count != 1)
+        fail($sformatf("first underrun after rst_n: FRAME_COUNTS gives %0d underruns", count));
+      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "first underrun after rst_n", count);
+      flag_write(UNDERRUN_SEEN | UNCORRECTABLE_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1 to both flags");
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "write of 1 to both flags", count);
+      fast_cycles(8 * 512);
+      flag_expect(UNDERRUN_SEEN, 1'b0, "eight copies after clearing both flags", count);
+      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "eight copies after clearing both flags", count);
+      reg_expect(R_CAPABILITY, {16'h0, VERSION, 8'h0}, 32'hFFFF_FFFC, "CAPABILITY at the end");
+      check_counters("end of status_flags");
+      finish_run();
+    endtask
+
     static task automatic run_test(input string test);
       case (test)
         "workload": run_workload();
@@ -3244,6 +3652,7 @@
         "reset_traffic": run_reset_traffic();
         "reset_min": run_reset_min();
         "frame_gap": run_frame_gap();
+        "status_flags": run_status_flags();
         default: begin
           $display("BENCH FAIL unknown test %s", test);
           $finish;
