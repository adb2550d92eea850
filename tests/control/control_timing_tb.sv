`timescale 1ns/1ps

module control_timing_tb;

  localparam int CHUNK_WORDS = 15;
  localparam int LINE_PIXELS = 80;
  localparam int TILE_SLOTS = 40;
  localparam int LINES = 24;
  localparam string CASE_FOLDER = "tests/cases/short_a/";

  localparam logic [7:0] R_STATUS = 8'h01;
  localparam logic [7:0] R_COMMIT = 8'h02;
  localparam logic [7:0] R_ECC_COUNTS = 8'h05;
  localparam logic [7:0] R_FRAME_COUNTS = 8'h06;
  localparam logic [7:0] R_DISPLAY = 8'h07;
  localparam logic [7:0] R_DECODE_CYCLES = 8'h08;
  localparam logic [7:0] R_PARAMETERS = 8'h10;
  localparam logic [7:0] R_LAST_COLUMN = 8'h1F;

  // CLOCKS
  real fast_period = 0.6803;
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", fast_period));
    forever #(fast_period / 2.0) clk_fast = ~clk_fast;
  end

  // The ring clock starts off the clk_fast grid so that no two edges meet.
  initial begin
    #1.77;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // PORTS
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [4:0] tile_column = 5'd0;
  wire [15:0] scan_out;

  logic ing_in_valid = 1'b0;
  logic [31:0] ing_in_data = 32'h0;
  logic ing_in_start = 1'b0;
  logic ing_in_frame = 1'b0;
  logic [4:0] ing_in_column = 5'd0;
  wire ing_out_valid;
  wire [31:0] ing_out_data;
  wire ing_out_start;
  wire ing_out_frame;
  wire [4:0] ing_out_column;

  logic pix_in_valid = 1'b0;
  logic [47:0] pix_in_data = 48'h0;
  logic pix_in_line = 1'b0;
  logic pix_in_frame = 1'b0;
  wire pix_out_valid;
  wire [47:0] pix_out_data;
  wire pix_out_line;
  wire pix_out_frame;
  logic fsync_frame = 1'b0;
  logic fsync_line = 1'b0;

  logic reg_in_valid = 1'b0;
  logic reg_in_write = 1'b0;
  logic [4:0] reg_in_column = 5'd0;
  logic [7:0] reg_in_address = 8'h0;
  logic [31:0] reg_in_data = 32'h0;
  wire reg_out_valid;
  wire reg_out_write;
  wire [4:0] reg_out_column;
  wire [7:0] reg_out_address;
  wire [31:0] reg_out_data;

  tiree_frc dut (
    .clk_fast(clk_fast), .ring_clk(ring_clk), .scan_clk(1'b0),
    .rst_n(rst_n), .ring_rst_n(ring_rst_n), .tile_column(tile_column),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .ing_in_valid(ing_in_valid), .ing_in_data(ing_in_data), .ing_in_start(ing_in_start),
    .ing_in_frame(ing_in_frame), .ing_in_column(ing_in_column),
    .ing_out_valid(ing_out_valid), .ing_out_data(ing_out_data), .ing_out_start(ing_out_start),
    .ing_out_frame(ing_out_frame), .ing_out_column(ing_out_column),
    .pix_in_valid(pix_in_valid), .pix_in_data(pix_in_data), .pix_in_line(pix_in_line),
    .pix_in_frame(pix_in_frame),
    .pix_out_valid(pix_out_valid), .pix_out_data(pix_out_data), .pix_out_line(pix_out_line),
    .pix_out_frame(pix_out_frame),
    .fsync_frame(fsync_frame), .fsync_line(fsync_line),
    .reg_in_valid(reg_in_valid), .reg_in_write(reg_in_write), .reg_in_column(reg_in_column),
    .reg_in_address(reg_in_address), .reg_in_data(reg_in_data),
    .reg_out_valid(reg_out_valid), .reg_out_write(reg_out_write), .reg_out_column(reg_out_column),
    .reg_out_address(reg_out_address), .reg_out_data(reg_out_data)
  );

  // ERRORS
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // VECTORS
  logic [31:0] pps_words [16];
  logic [31:0] stream_words [LINES * CHUNK_WORDS];
  logic [23:0] pixels [LINES * LINE_PIXELS];

  task automatic load_vectors();
    string names [3] = '{"pps.hex", "stream.hex", "pixels.hex"};
    int fd;
    foreach (names[i]) begin
      fd = $fopen({CASE_FOLDER, names[i]}, "r");
      if (fd == 0) begin
        $display("ERROR vectors missing: %s%s", CASE_FOLDER, names[i]);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({CASE_FOLDER, "pps.hex"}, pps_words);
    $readmemh({CASE_FOLDER, "stream.hex"}, stream_words);
    $readmemh({CASE_FOLDER, "pixels.hex"}, pixels);
    if (int'(pps_words[0][26:16]) != LINES) begin
      $display("ERROR %s: %0d lines in pps.hex, expected %0d", CASE_FOLDER, pps_words[0][26:16], LINES);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [47:0] expected_pair(input int line, input int pair);
    return {pixels[line * LINE_PIXELS + 2 * pair + 1], pixels[line * LINE_PIXELS + 2 * pair]};
  endfunction

  // INGRESS RING
  // One word a clk_fast cycle from the queue, idle when it is empty.
  logic [39:0] ring_queue [$];           // valid, start, frame, column, data
  longint cycle = 0;

  always @(negedge clk_fast) begin
    logic [39:0] word;
    cycle++;
    word = (ring_queue.size() != 0) ? ring_queue.pop_front() : {1'b0, 7'($urandom), 32'($urandom)};
    {ing_in_valid, ing_in_start, ing_in_frame, ing_in_column, ing_in_data} = word;
  end

  function automatic void push_chunk(input int column, input int line, input bit frame);
    logic [31:0] data;
    for (int w = 0; w < CHUNK_WORDS; w++) begin
      data = (column == int'(tile_column)) ? stream_words[line * CHUNK_WORDS + w] : $urandom;
      ring_queue.push_back({1'b1, w == 0, (w == 0) ? frame : 1'($urandom), 5'(column), data});
    end
  endfunction

  function automatic void push_idle(input int cycles);
    repeat (cycles)
      ring_queue.push_back({1'b0, 7'($urandom), 32'($urandom)});
  endfunction

  task automatic ring_drain();
    while (ring_queue.size() != 0)
      @(posedge clk_fast);
    repeat (64) @(posedge clk_fast);
  endtask

  // PANEL SEQUENCER AND PIXEL RING
  // A slot is four clk_fast cycles. Inputs change once a slot and outputs are sampled once a slot,
  // both on a clk_fast falling edge, so each is taken by exactly one clk_qtr edge whatever its phase.
  int panel_period = 96;
  int panel_marker = 128;
  bit panel_on = 1'b0;
  longint slot = 0;
  longint panel_start_slot = 0;
  longint panel_end_slot = 0;
  int out_line = -1;
  int out_slot = 1 << 20;
  int lines_seen = 0;
  int own_checked = 0;
  int reported_line = -1;

  always @(negedge clk_fast) begin
    longint t;
    int j;
    if (cycle % 4 == 0) begin
      slot++;

      // pixel ring check
      if (panel_on && pix_out_line === 1'b1) begin
        out_line = (pix_out_frame === 1'b1) ? 0 : out_line + 1;
        out_slot = 0;
        lines_seen++;
      end else begin
        out_slot++;
      end
      if (panel_on && out_line >= 0 && out_line < LINES && out_slot >= TILE_SLOTS * int'(tile_column)
          && out_slot < TILE_SLOTS * (int'(tile_column) + 1)) begin
        j = out_slot - TILE_SLOTS * int'(tile_column);
        own_checked++;
        if (pix_out_valid !== 1'b1 || pix_out_data !== expected_pair(out_line, j)) begin
          if (reported_line != out_line)
            fail($sformatf("line %0d slot %0d: valid %b pixels %h, expected %h from the model",
                           out_line, j, pix_out_valid, pix_out_data, expected_pair(out_line, j)));
          reported_line = out_line;
        end
      end

      // frame sync and line markers
      t = slot - panel_start_slot;
      fsync_frame = panel_on && t == 0;
      fsync_line = panel_on && t > 0 && t % panel_period == 0 && t / panel_period <= LINES;
      pix_in_valid = 1'($urandom);
      pix_in_data = {16'($urandom), 32'($urandom)};
      pix_in_line = 1'b0;
      pix_in_frame = 1'b0;
      if (panel_on && t > panel_marker && (t - panel_marker) % panel_period == 0) begin
        j = int'((t - panel_marker) / panel_period) - 1;
        if (j < LINES) begin
          pix_in_line = 1'b1;
          pix_in_frame = j == 0;
        end
      end
      if (panel_on && slot >= panel_end_slot)
        panel_on = 1'b0;
    end
  end

  // Starts one panel frame at the given slot and returns when its last own slot has passed.
  task automatic panel_frame(input longint start_slot, input string what);
    if (start_slot <= slot + 1)
      fail($sformatf("bench: %s planned for slot %0d, which has passed (slot %0d)", what, start_slot, slot));
    panel_start_slot = start_slot;
    panel_end_slot = start_slot + longint'(LINES + 1) * panel_period + panel_marker + 2 * TILE_SLOTS;
    out_line = -1;
    out_slot = 1 << 20;
    lines_seen = 0;
    own_checked = 0;
    reported_line = -1;
    panel_on = 1'b1;
    while (slot < panel_end_slot + 8)
      @(posedge clk_fast);
    if (own_checked != LINES * TILE_SLOTS || lines_seen != LINES)
      fail($sformatf("%s: %0d own slots in %0d lines checked, expected %0d in %0d", what, own_checked,
                     lines_seen, LINES * TILE_SLOTS, LINES));
  endtask

  // REGISTER RING
  // Packets are posted here and put on the ports at the next ring_clk falling edge.
  logic [46:0] ring_post = '0;
  bit ring_posted = 1'b0;
  bit ring_reset_level = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_posted)
      {reg_in_valid, reg_in_write, reg_in_column, reg_in_address, reg_in_data} = ring_post;
    else
      {reg_in_valid, reg_in_write, reg_in_column, reg_in_address, reg_in_data} = {1'b0, 46'($urandom)};
    ring_posted = 1'b0;
    ring_rst_n = ring_reset_level;
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    @(posedge ring_clk);
    ring_post = {1'b1, write, tile_column, address, data};
    ring_posted = 1'b1;
    @(negedge ring_clk);
    @(negedge ring_clk);
    answer = reg_out_data;
    if (reg_out_valid !== 1'b1 || reg_out_address !== address)
      fail($sformatf("register packet for 0x%02h not passed on", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, $urandom, data);
  endtask

  // Status copies are refreshed at least every 2 us.
  task automatic status_settle();
    #3000;
  endtask

  task automatic commit();
    logic [31:0] status;
    reg_write(R_COMMIT, 32'h1);
    for (int i = 0; i < 400; i++) begin
      reg_read(R_STATUS, status);
      if (!status[2])
        return;
    end
    fail("commit_busy stays set");
  endtask

  // The staged set stays on the ring side through rst_n, so each functional reset is followed by a
  // commit only.
  task automatic program_set(input int last_column);
    for (int i = 0; i < 15; i++)
      reg_write(R_PARAMETERS + 8'(i), pps_words[i]);
    reg_write(R_LAST_COLUMN, 32'(last_column));
  endtask

  task automatic power_up();
    repeat (6) @(posedge ring_clk);
    ring_reset_level = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (40) @(posedge clk_fast);
    rst_n = 1'b1;
    repeat (200) @(posedge clk_fast);
  endtask

  // Releases rst_n on the falling clk_fast edge that opens slot `release_slot`, so that the divided
  // clocks keep one phase against the slots from trial to trial.
  task automatic functional_reset(output longint release_slot);
    @(posedge clk_fast);
    rst_n = 1'b0;
    repeat (16) @(posedge clk_fast);
    while (cycle % 4 != 3)
      @(posedge clk_fast);
    @(negedge clk_fast);
    rst_n = 1'b1;
    @(posedge clk_fast);
    release_slot = slot;
    repeat (200) @(posedge clk_fast);
  endtask

  task automatic expect_counts(input string what, input int completed, input int shown, input int newest);
    logic [31:0] counts;
    logic [31:0] display;
    reg_read(R_FRAME_COUNTS, counts);
    reg_read(R_DISPLAY, display);
    if (counts[15:0] != 16'(completed))
      fail($sformatf("%s: %0d frames completed, expected %0d", what, counts[15:0], completed));
    if (counts[31:16] != 16'd0)
      fail($sformatf("%s: %0d underruns, expected none", what, counts[31:16]));
    if (display[7:0] != 8'(shown) || display[15:8] != 8'(newest))
      fail($sformatf("%s: DISPLAY shows frame %0d with newest %0d, expected %0d and %0d", what,
                     display[7:0], display[15:8], shown, newest));
  endtask

  // COMPLETION WAIT
  // This sequence is outside the interface, which sends the chunks of a line in column order. Column
  // 1 is LAST_COLUMN, and this column's (0) chunk of the last line is held back behind column 1's.
  // The line count reaches picture_height at column 1's chunk, and the completion event then waits
  // up to 63 clk_half cycles for this column's last word. In legal traffic only the tile of
  // LAST_COLUMN waits at all, for a few cycles, so no legal sequence reaches the end of the wait.
  // A hold of 75 clk_fast cycles lands the word about 47 clk_half cycles into the wait, and one of
  // 200 about 110 cycles in, after the wait has given up, which leaves the frame incomplete.
  task automatic completion_trial(input int hold, input bit complete);
    longint release_slot;
    string what;
    what = $sformatf("last chunk %0d cycles behind LAST_COLUMN", hold);
    functional_reset(release_slot);
    commit();
    for (int line = 0; line < LINES - 1; line++) begin
      push_chunk(0, line, line == 0);
      push_chunk(1, line, line == 0);
    end
    push_chunk(1, LINES - 1, 1'b0);
    push_idle(hold);
    push_chunk(0, LINES - 1, 1'b0);
    ring_drain();
    status_settle();
    if (complete) begin
      expect_counts(what, 1, 0, 1);
      panel_frame(slot + 16, what);
      status_settle();
      expect_counts({what, ", shown"}, 1, 1, 1);
    end else begin
      expect_counts(what, 0, 0, 0);
    end
  endtask

  task automatic run_completion();
    power_up();
    program_set(1);
    completion_trial(75, 1'b1);
    completion_trial(200, 1'b0);
  endtask

  // ROW FETCH
  // The reader issues a frame store read as soon as no read was issued in the three cycles before
  // and the word is written and fits, so the first read of a slice row follows the row check by a
  // fixed number of cycles. The first line of each row waits for that read, and DECODE_CYCLES
  // reports its latency. Two trials place the panel frame one clk_qtr cycle apart against the reset
  // release, and each must report the same latency and decode the frame as the model does.
  task automatic fetch_trial(input int shift, output logic [31:0] cycles);
    longint release_slot;
    string what;
    what = $sformatf("panel frame %0d slots after reset", 1200 + shift);
    functional_reset(release_slot);
    commit();
    for (int line = 0; line < LINES; line++)
      push_chunk(0, line, line == 0);
    ring_drain();
    panel_frame(release_slot + 1200 + shift, what);
    status_settle();
    expect_counts(what, 1, 1, 1);
    reg_read(R_DECODE_CYCLES, cycles);
    $display("%s: DECODE_CYCLES %h", what, cycles);
    if (cycles[15:8] < 8'd27)
      fail($sformatf("%s: longest line took %0d cycles, under the 27 of a line", what, cycles[15:8]));
  endtask

  task automatic run_fetch();
    logic [31:0] first;
    logic [31:0] second;
    power_up();
    program_set(0);
    fetch_trial(0, first);
    fetch_trial(1, second);
    if (second[31:16] != first[31:16])
      fail($sformatf("line latency %0d cycles with the panel one clk_qtr cycle later, %0d before",
                     second[31:16], first[31:16]));
    if (second[15:8] != first[15:8])
      fail($sformatf("longest decode %0d cycles with the panel one clk_qtr cycle later, %0d before",
                     second[15:8], first[15:8]));
  endtask

  // READ AND WRITE ON ONE BUFFER
  // The second frame after reset goes to buffer B, and the next panel frame takes it while it is
  // written. Each slice row is sent while the row before it is fetched, so reads and writes of
  // buffer B interleave, and a write that meets a read or follows it by one cycle lands in the
  // cycle after the read. The macro then returns the old word at the write address one cycle after
  // the read data, just after the read path has captured it, so a macro clocked early would hand
  // over the old word instead.
  // Chunks sent back to back give a word every four cycles, the read spacing, so one phase holds for
  // the whole row, and in half of the phases no write lands after a read. A one-cycle gap after each
  // chunk slows the words by about a quarter of a cycle each, so a row's 15 words pass every phase.
  localparam int SLICE_LINES = 8;

  task automatic wait_slot(input longint target);
    while (slot < target)
      @(posedge clk_fast);
  endtask

  function automatic void push_row(input int row);
    for (int line = row * SLICE_LINES; line < (row + 1) * SLICE_LINES; line++) begin
      push_chunk(0, line, line == 0);
      push_idle(1);
    end
  endfunction

  task automatic run_collision();
    longint release_slot;
    longint start;
    logic [31:0] ecc;
    string what;
    if (int'(pps_words[0][10:0]) != SLICE_LINES)
      fail($sformatf("%s: slice height %0d, expected %0d", CASE_FOLDER, pps_words[0][10:0], SLICE_LINES));
    power_up();
    program_set(0);
    functional_reset(release_slot);
    commit();

    // first frame, in buffer A, shown once so that the line period is known at the next decision
    for (int row = 0; row < LINES / SLICE_LINES; row++)
      push_row(row);
    ring_drain();
    panel_frame(slot + 16, "first frame");
    status_settle();
    expect_counts("first frame", 1, 1, 1);

    // second frame, in buffer B, read while written
    what = "second frame read while written";
    start = slot + 200;
    fork
      panel_frame(start, what);
      begin
        wait_slot(start - 64);
        push_row(0);
        for (int row = 1; row < LINES / SLICE_LINES; row++) begin
          wait_slot(start + longint'((row - 1) * SLICE_LINES + 1) * panel_period);
          push_row(row);
        end
      end
    join
    status_settle();
    expect_counts(what, 2, 2, 2);
    reg_read(R_ECC_COUNTS, ecc);
    if (ecc != 32'd0)
      fail($sformatf("%s: ECC_COUNTS %h, expected 0", what, ecc));
  endtask

  // RUNS
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "completion";
    fork
      begin
        #200000;
        $display("ERROR watchdog after 200 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    load_vectors();
    case (test)
      "completion": run_completion();
      "fetch": run_fetch();
      "collision": run_collision();
      default: fail({"unknown test ", test});
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
