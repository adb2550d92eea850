`timescale 1ns/1ps

module decoder_wait_tb;

  localparam int CHUNK_WORDS = 15;
  localparam int LINE_PIXELS = 80;
  localparam int TILE_SLOTS = 40;
  localparam int MAX_LINES = 16;

  localparam logic [7:0] R_STATUS = 8'h01;
  localparam logic [7:0] R_COMMIT = 8'h02;
  localparam logic [7:0] R_DECODE_CYCLES = 8'h08;
  localparam logic [7:0] R_PARAMETERS = 8'h10;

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
  logic [31:0] stream_words [MAX_LINES * CHUNK_WORDS];
  logic [23:0] pixels [MAX_LINES * LINE_PIXELS];
  int picture_lines = 0;

  task automatic load_vectors(input string folder);
    string names [3] = '{"pps.hex", "stream.hex", "pixels.hex"};
    int fd;
    foreach (names[i]) begin
      fd = $fopen({folder, names[i]}, "r");
      if (fd == 0) begin
        $display("ERROR vectors missing: %s%s", folder, names[i]);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({folder, "pps.hex"}, pps_words);
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "pixels.hex"}, pixels);
    picture_lines = int'(pps_words[0][26:16]);
    if (picture_lines < 8 || picture_lines > MAX_LINES) begin
      $display("ERROR %s: %0d lines in pps.hex", folder, picture_lines);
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

  task automatic ring_drain();
    while (ring_queue.size() != 0)
      @(posedge clk_fast);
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
      if (panel_on && out_line >= 0 && out_line < picture_lines && out_slot >= TILE_SLOTS * int'(tile_column)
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
      fsync_line = panel_on && t > 0 && t % panel_period == 0 && t / panel_period <= picture_lines;
      pix_in_valid = 1'($urandom);
      pix_in_data = {16'($urandom), 32'($urandom)};
      pix_in_line = 1'b0;
      pix_in_frame = 1'b0;
      if (panel_on && t > panel_marker && (t - panel_marker) % panel_period == 0) begin
        j = int'((t - panel_marker) / panel_period) - 1;
        if (j < picture_lines) begin
          pix_in_line = 1'b1;
          pix_in_frame = j == 0;
        end
      end
      if (panel_on && slot >= panel_end_slot)
        panel_on = 1'b0;
    end
  end

  task automatic panel_frame(input int period, input int marker);
    panel_period = period;
    panel_marker = marker;
    @(posedge clk_fast);
    panel_start_slot = slot + 2;
    panel_end_slot = panel_start_slot + longint'(picture_lines + 1) * period + marker + 2 * TILE_SLOTS;
    panel_on = 1'b1;
  endtask

  task automatic until_slot(input longint target);
    while (slot < target)
      @(posedge clk_fast);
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

  task automatic program_and_commit();
    logic [31:0] status;
    for (int i = 0; i < 16; i++)
      reg_write(R_PARAMETERS + 8'(i), pps_words[i]);
    reg_write(R_COMMIT, 32'h1);
    for (int i = 0; i < 400; i++) begin
      reg_read(R_STATUS, status);
      if (!status[2])
        return;
    end
    fail("commit_busy stays set");
  endtask

  task automatic power_up();
    repeat (6) @(posedge ring_clk);
    ring_reset_level = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (40) @(posedge clk_fast);
    rst_n = 1'b1;
    repeat (200) @(posedge clk_fast);
  endtask

  task automatic check_panel(input string run);
    if (own_checked != picture_lines * TILE_SLOTS || lines_seen != picture_lines)
      fail($sformatf("%s: %0d own slots in %0d lines checked, expected %0d in %0d", run, own_checked,
                     lines_seen, picture_lines * TILE_SLOTS, picture_lines));
  endtask

  // HEAVY GROUPS
  // qp is held at 0, where the noise groups of lines 0 and 11 take 74 to 101 bits each. The decoder
  // reads one 64-bit rate buffer entry a cycle, so it waits between groups, and the repeats that
  // follow are decoded from the colour history. The frame is complete before it is shown.
  task automatic run_heavy();
    logic [31:0] cycles;
    load_vectors("tests/decoder/heavy/");
    power_up();
    program_and_commit();
    for (int line = 0; line < picture_lines; line++)
      push_chunk(int'(tile_column), line, line == 0);
    ring_drain();
    repeat (400) @(posedge clk_fast);
    panel_frame(96, 128);
    until_slot(panel_end_slot + 8);
    check_panel("heavy");
    status_settle();
    reg_read(R_DECODE_CYCLES, cycles);
    $display("DECODE_CYCLES %h", cycles);
    if (cycles[15:8] <= 8'd27)
      fail($sformatf("longest line took %0d cycles, so the decoder never waited inside a line", cycles[15:8]));
  endtask

  // LATE CHUNKS
  // This sequence is outside the interface, which sends the chunks of a line in column order. No
  // legal sequence keeps a line waiting for 128 cycles, which the top bit of DECODE_CYCLES needs,
  // or stops the decoder in front of a group coded from the colour history, because the rate
  // buffer is never short of written entries inside a line. Column 1 is LAST_COLUMN, and the
  // chunks of this column (0) for lines 2 to 7 are held back until 320 slots after the first
  // fsync_line. The one slice row is counted as written, so the incomplete frame is shown while
  // it is written. Line 0 runs out of data at group 21, a history group, and takes over 320
  // cycles, so its 8-bit count must stop at 255 as every counter of the interface does.
  task automatic run_late();
    logic [31:0] cycles;
    longint release_slot;
    load_vectors("tests/decoder/late/");
    power_up();
    program_and_commit();
    for (int line = 0; line < picture_lines; line++) begin
      if (line < 2)
        push_chunk(0, line, line == 0);
      push_chunk(1, line, line == 0);
    end
    ring_drain();
    repeat (400) @(posedge clk_fast);
    panel_frame(512, 480);
    release_slot = panel_start_slot + 512 + 320;
    until_slot(release_slot);
    for (int line = 2; line < picture_lines; line++)
      push_chunk(0, line, 1'b0);
    until_slot(panel_end_slot + 8);
    check_panel("late");
    status_settle();
    reg_read(R_DECODE_CYCLES, cycles);
    $display("DECODE_CYCLES %h", cycles);
    if (cycles[15:8] != 8'hff)
      fail($sformatf("longest line took %0d cycles, expected the count to saturate at 255", cycles[15:8]));
    if (cycles[31:16] < 16'd320)
      fail($sformatf("%0d cycles from fsync_line to a complete line, expected at least 320", cycles[31:16]));
  endtask

  // RUNS
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "heavy";
    fork
      begin
        #200000;
        $display("ERROR watchdog after 200 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    case (test)
      "heavy": run_heavy();
      "late": run_late();
      default: fail({"unknown test ", test});
    endcase
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
