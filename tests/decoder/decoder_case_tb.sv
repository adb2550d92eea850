`timescale 1ns/1ps

module decoder_case_tb;

  localparam int CHUNK_WORDS = 15;
  localparam int LINE_PIXELS = 80;
  localparam int TILE_SLOTS = 40;
  localparam int MAX_LINES = 16;

  localparam logic [7:0] R_STATUS = 8'h01;
  localparam logic [7:0] R_COMMIT = 8'h02;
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

  // CASE FILES
  logic [31:0] pps_words [16];
  logic [31:0] stream_words [MAX_LINES * CHUNK_WORDS];
  logic [23:0] pixels [MAX_LINES * LINE_PIXELS];
  int picture_lines = 0;

  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    string files [3] = '{"pps.hex", "stream.hex", "pixels.hex"};
    int fd;
    foreach (files[i]) begin
      fd = $fopen({folder, files[i]}, "r");
      if (fd == 0) begin
        $display("ERROR case file missing: %s%s", folder, files[i]);
        $display("BENCH FAIL");
        $finish;
      end
      $fclose(fd);
    end
    $readmemh({folder, "pps.hex"}, pps_words);
    picture_lines = int'(pps_words[0][26:16]);
    if (picture_lines < 8 || picture_lines > MAX_LINES || pps_words[15][4:0] != 5'd0) begin
      $display("ERROR %s: %0d lines, last column %0d, but the bench takes 8 to %0d lines of column 0 alone",
               name, picture_lines, pps_words[15][4:0], MAX_LINES);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "pixels.hex"}, pixels);
    $display("case %s: %0d lines", name, picture_lines);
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

  function automatic void push_chunk(input int line, input bit frame);
    for (int w = 0; w < CHUNK_WORDS; w++)
      ring_queue.push_back({1'b1, w == 0, (w == 0) ? frame : 1'($urandom), tile_column,
                            stream_words[line * CHUNK_WORDS + w]});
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
  int pixel_errors = 0;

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
          pixel_errors++;
          if (pixel_errors <= 8)
            fail($sformatf("line %0d pixels %0d and %0d: valid %b, %h, expected %h from the model",
                           out_line, 2 * j, 2 * j + 1, pix_out_valid, pix_out_data, expected_pair(out_line, j)));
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

  task automatic panel_frame();
    @(posedge clk_fast);
    panel_start_slot = slot + 2;
    panel_end_slot = panel_start_slot + longint'(picture_lines + 1) * panel_period + panel_marker + 2 * TILE_SLOTS;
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

  // CASE RUN
  // The whole frame is written before it is shown, and every pixel pair of the tile's slots is
  // compared with the model's output in pixels.hex.
  task automatic run_case(input string name);
    load_case(name);
    power_up();
    program_and_commit();
    for (int line = 0; line < picture_lines; line++)
      push_chunk(line, line == 0);
    ring_drain();
    repeat (400) @(posedge clk_fast);
    panel_frame();
    until_slot(panel_end_slot + 8);
    if (own_checked != picture_lines * TILE_SLOTS || lines_seen != picture_lines)
      fail($sformatf("%0d own slots in %0d lines checked, expected %0d in %0d", own_checked, lines_seen,
                     picture_lines * TILE_SLOTS, picture_lines));
    if (pixel_errors != 0)
      fail($sformatf("%0d of %0d pixel pairs differ from the model", pixel_errors, own_checked));
    else
      $display("case %s: %0d pixel pairs in %0d lines match the model", name, own_checked, lines_seen);
  endtask

  // RUNS
  initial begin
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "chroma_floor";
    fork
      begin
        #200000;
        $display("ERROR watchdog after 200 us");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    run_case(name);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  end

endmodule
