`timescale 1ns/1ps

module tiree_frc_tb;

  // SIZES
  localparam int CASES = 7;
  localparam int MAX_LINES = 1080;
  localparam int MAX_ROWS = 135;
  localparam int CHUNK_WORDS = 15;
  localparam int LINE_PIXELS = 80;
  localparam int TILE_SLOTS = 40;
  localparam int STREAM_SPAN = MAX_LINES * CHUNK_WORDS;
  localparam int PIXEL_SPAN = MAX_LINES * LINE_PIXELS;

  // CASES
  localparam int SHORT_A = 0;
  localparam int SHORT_B = 1;
  localparam int SHORT_C = 2;
  localparam int TALL = 3;
  localparam int NOFLAT = 4;
  localparam int CORRUPT = 5;
  localparam int FULL = 6;

  // REGISTERS
  localparam logic [7:0] R_CAPABILITY = 8'h00;
  localparam logic [7:0] R_STATUS = 8'h01;
  localparam logic [7:0] R_COMMIT = 8'h02;
  localparam logic [7:0] R_ECC_INJECT = 8'h03;
  localparam logic [7:0] R_ECC_COUNTS = 8'h05;
  localparam logic [7:0] R_FRAME_COUNTS = 8'h06;
  localparam logic [7:0] R_DISPLAY = 8'h07;
  localparam logic [7:0] R_DECODE_CYCLES = 8'h08;
  localparam logic [7:0] R_GEOMETRY = 8'h10;
  localparam logic [7:0] R_RC_START = 8'h11;
  localparam logic [7:0] R_TOOLS = 8'h13;
  localparam logic [7:0] R_LAST_COLUMN = 8'h1F;

  localparam logic [7:0] VERSION = 8'd2;               // CAPABILITY[15:8]
  localparam logic [31:0] UNDERRUN_SEEN = 32'h10;      // STATUS bits
  localparam logic [31:0] UNCORRECTABLE_SEEN = 32'h20;

  // ROW KINDS OF A PANEL FRAME
  localparam int KIND_NONE = 0;
  localparam int KIND_BLACK = 1;
  localparam int KIND_EXACT = 2;
  localparam int KIND_ANY = 3;

  // INGRESS EVENT TAGS
  localparam logic [3:0] TAG_OWN_FRAME = 4'b0001;
  localparam logic [3:0] TAG_OWN_END = 4'b0010;
  localparam logic [3:0] TAG_LAST_END = 4'b0100;
  localparam logic [3:0] TAG_LAST_FRAME = 4'b1000;

  // Decisions that read global progress are sampled a fixed latency after
  // the fsync pulse. Writer events inside this window around a decision make
  // the expected outcome depend on that latency, so scenarios keep out of it.
  localparam int GUARD_BEFORE = 128;
  localparam int GUARD_AFTER = 192;

  // CLOCKS, RESETS AND STRAPS
  real fast_period;
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [4:0] tile_column = 5'd0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  // INGRESS RING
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

  // PIXEL RING AND FRAME SYNC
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

  // REGISTER RING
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
    .clk_fast(clk_fast),
    .ring_clk(ring_clk),
    .scan_clk(scan_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .tile_column(tile_column),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_in_valid(ing_in_valid),
    .ing_in_data(ing_in_data),
    .ing_in_start(ing_in_start),
    .ing_in_frame(ing_in_frame),
    .ing_in_column(ing_in_column),
    .ing_out_valid(ing_out_valid),
    .ing_out_data(ing_out_data),
    .ing_out_start(ing_out_start),
    .ing_out_frame(ing_out_frame),
    .ing_out_column(ing_out_column),
    .pix_in_valid(pix_in_valid),
    .pix_in_data(pix_in_data),
    .pix_in_line(pix_in_line),
    .pix_in_frame(pix_in_frame),
    .pix_out_valid(pix_out_valid),
    .pix_out_data(pix_out_data),
    .pix_out_line(pix_out_line),
    .pix_out_frame(pix_out_frame),
    .fsync_frame(fsync_frame),
    .fsync_line(fsync_line),
    .reg_in_valid(reg_in_valid),
    .reg_in_write(reg_in_write),
    .reg_in_column(reg_in_column),
    .reg_in_address(reg_in_address),
    .reg_in_data(reg_in_data),
    .reg_out_valid(reg_out_valid),
    .reg_out_write(reg_out_write),
    .reg_out_column(reg_out_column),
    .reg_out_address(reg_out_address),
    .reg_out_data(reg_out_data)
  );

  // Half periods round to the 1 ps precision (0.680 ns for 0.6803 ns).
  // The ring clock starts 1.77 ns late so that its edges never meet a
  // clk_fast edge at this precision.
  real clock_period;

  initial begin
    fast_period = 0.6803;
    void'($value$plusargs("period_ns=%f", fast_period));
    clock_period = 2.0 * $rtoi(fast_period * 500.0 + 0.5) / 1000.0;
    forever #(fast_period / 2.0) clk_fast = ~clk_fast;
  end

  initial begin
    #1.77;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ERRORS
  int error_count = 0;
  string run_name = "";
  bit verbose = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR %0.3f ns %s: %s", $realtime, run_name, message);
    if (error_count >= 12) begin
      $display("BENCH FAIL after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    if (verbose)
      $display("%0.3f ns %s", $realtime, message);
  endfunction

  // VECTORS
  string case_names [CASES];
  logic [31:0] pps_mem [0:CASES*16-1];
  logic [31:0] stream_mem [0:CASES*STREAM_SPAN-1];
  logic [23:0] pixel_mem [0:CASES*PIXEL_SPAN-1];
  bit case_loaded [CASES];
  int case_sh [CASES];
  int case_ph [CASES];
  int case_lc [CASES];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void load_case(input int c);
    string dir;
    dir = {"tests/cases/", case_names[c], "/"};
    if (case_loaded[c])
      return;
    if (!file_exists({dir, "pps.hex"}) || !file_exists({dir, "stream.hex"}) || !file_exists({dir, "pixels.hex"})) begin
      fail({"vectors missing in ", dir});
      $display("BENCH FAIL vectors missing");
      $finish;
    end
    $readmemh({dir, "pps.hex"}, pps_mem, c * 16, c * 16 + 15);
    $readmemh({dir, "stream.hex"}, stream_mem, c * STREAM_SPAN);
    $readmemh({dir, "pixels.hex"}, pixel_mem, c * PIXEL_SPAN);
    case_sh[c] = int'(pps_mem[c * 16][10:0]);
    case_ph[c] = int'(pps_mem[c * 16][26:16]);
    case_lc[c] = int'(pps_mem[c * 16 + 15][4:0]);
    if (case_sh[c] < 8 || case_ph[c] % case_sh[c] != 0 || case_ph[c] > MAX_LINES)
      fail($sformatf("case %s has geometry %0d/%0d", case_names[c], case_ph[c], case_sh[c]));
    case_loaded[c] = 1'b1;
    note($sformatf("case %s: %0d lines, slices of %0d, last column %0d", case_names[c], case_ph[c], case_sh[c], case_lc[c]));
  endfunction

  function automatic logic [31:0] stream_word(input int c, input int line, input int word);
    return stream_mem[c * STREAM_SPAN + line * CHUNK_WORDS + word];
  endfunction

  // A row source names slice row `row` of case `c` as c * 256 + row. Slices
  // decode independently, so a stored frame can be built from any rows of
  // cases that share one parameter set.
  function automatic int source_of(input int c, input int row);
    return c * 256 + row;
  endfunction

  function automatic logic [47:0] source_pixels(input int source, input int line_in_row, input int rel);
    int c;
    int line;
    int base;
    c = source / 256;
    line = (source % 256) * case_sh[c] + line_in_row;
    base = c * PIXEL_SPAN + line * LINE_PIXELS + 2 * rel;
    return {pixel_mem[base + 1], pixel_mem[base]};
  endfunction

  // PARAMETER SET REGISTERS
  function automatic logic [31:0] pps_reset(input int i);
    case (i)
      0: return 32'h0438_0008;
      1: return 32'h0000_0004;
      2: return 32'h0033_1000;
      3: return 32'h0000_0161;
      4: return 32'h0200_0100;
      5: return 32'h0400_0300;
      6: return 32'h0600_0500;
      7: return 32'h0800_0700;
      8: return 32'h0A00_0900;
      9: return 32'h0C00_0B00;
      10: return 32'h0E00_0D00;
      11: return 32'h4140_3020;
      12: return 32'h6362_5251;
      13: return 32'hA695_8473;
      14: return 32'h00F9_C8B7;
      default: return 32'h0000_0017;
    endcase
  endfunction

  function automatic logic [31:0] pps_mask(input int i);
    case (i)
      0: return 32'h07FF_07FF;
      1: return 32'hFFFF_000F;
      2: return 32'h00FF_FFFF;
      3: return 32'h0000_01F1;
      14: return 32'h00FF_FFFF;
      15: return 32'h0000_001F;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic bit geometry_legal(input logic [31:0] value);
    int sh;
    int ph;
    sh = int'(value[10:0]);
    ph = int'(value[26:16]);
    return sh >= 8 && sh % 8 == 0 && ph % sh == 0 && ph <= MAX_LINES;
  endfunction

  logic [31:0] staged [16];             // what the tile holds in 0x10..0x1F

  function automatic void staged_reset();
    for (int i = 0; i < 16; i++)
      staged[i] = pps_reset(i);
  endfunction

  // TIME BASE
  longint cycle = 0;                    // clk_fast negedges so far
  longint qtr_count = 0;                // clk_qtr slots since lock
  int qtr_phase = 0;
  bit locked = 1'b0;
  int quiet_cycles;                     // 3 us in clk_fast cycles

  // FUNCTIONAL RESET SEQUENCE
  longint rst_assert_at = -1;
  int rst_length = 0;
  int rst_left = 0;
  longint rst_release = -1;             // first posedge sampling rst_n high
  longint seq_end = 64'h7FFF_FFFF_FFFF_FFFF;  // posedge on which the domains leave reset
  int end_delay = -1;                   // seq_end - rst_release, fixed for the run
  longint ing_quiet_from = 1;
  longint ing_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
  bit ing_measure = 1'b0;

  // INGRESS RING STATE
  typedef struct packed {
    logic valid;
    logic start;
    logic frame;
    logic [4:0] column;
    logic [31:0] data;
  } ing_word_t;

  typedef struct packed {
    logic valid;
    logic start;
    logic frame;
    logic [4:0] column;
    logic [31:0] data;
    logic [3:0] tag;
    logic [10:0] line;
    logic [10:0] source;
  } ring_item_t;

  ring_item_t ing_queue [$];
  longint ing_tail = 0;
  ing_word_t ing_history [8];
  bit ing_history_ok [8];
  bit ing_hold = 1'b0;
  int hold_word = 0;
  int hold_column = 31;                 // no tile and never LAST_COLUMN in these runs
  longint ing_words_checked = 0;
  logic [31:0] ing_probe_data = 32'h0;
  longint ing_probe_sent = -1;
  int ing_probe_latency = -1;

  // PIXEL RING STATE
  typedef struct packed {
    logic valid;
    logic [47:0] data;
    logic line;
    logic frame;
  } pix_word_t;

  pix_word_t pix_expect [8];
  bit pix_expect_ok [8];
  bit pix_own [8];
  int pix_line_of [8];
  int pix_rel_of [8];
  int pix_kind_of [8];
  int pix_source_of [8];
  pix_word_t pix_previous;
  pix_word_t pix_driven [16];
  bit probing = 1'b0;
  int probe_mask = 0;
  int probe_changes = 0;
  int pix_slot = -1;
  int pix_line = -1;
  longint pix_words_checked = 0;
  longint own_slots_checked = 0;
  logic [47:0] pix_probe_data = 48'h0;
  longint pix_probe_sent = -1;
  int pix_probe_latency = -1;
  bit pix_probe_request = 1'b0;
  int line_fail_reported = -1;

  // SEQUENCER
  bit seq_on = 1'b0;
  bit seq_stop = 1'b0;
  int seq_period = 256;
  int seq_marker = 128;
  int seq_lines = 24;
  int seq_sh = 8;
  int seq_frame_len = 0;
  int seq_t = 0;
  longint seq_frame_at = -1;
  int frames_started = 0;
  int frames_done = 0;

  // A panel frame may end before the last fsync_line or ring markers of its
  // lines have been sent. They then follow the next fsync_frame, and those
  // ring lines are expected from the panel frame that they belong to.
  int tail_line_at = -1;
  int tail_marker_at [$];
  int tail_marker_line [$];
  bit seq_marker_tail = 1'b0;
  bit pix_tail = 1'b0;

  // A decoder stalled in the last line of a panel frame leaves the line
  // before it in one half of the line buffer and nothing in the other.
  bit stall_at_wrap = 1'b0;
  bit decoder_stalled = 1'b0;
  int stall_source = -1;
  int stall_line = 0;

  // Probe rows compare every row of a panel frame against two candidate
  // sources instead of the model's prediction. Results of the last
  // finished panel frame are kept.
  bit probe_rows = 1'b0;
  int probe_a [MAX_ROWS];
  int probe_b [MAX_ROWS];
  bit hit_a [MAX_ROWS];
  bit hit_b [MAX_ROWS];
  bit last_hit_a [MAX_ROWS];
  bit last_hit_b [MAX_ROWS];
  int last_kind [MAX_ROWS];
  int last_source [MAX_ROWS];

  // BUFFER CONTROL MODEL
  int model_d = -1;
  int model_n = -1;
  int model_w = -1;
  bit model_writing = 1'b0;
  int model_seq = 0;
  int model_lines = 0;
  bit model_restart_wait = 1'b0;
  bit model_frame_started = 1'b0;
  bit model_active_known = 1'b0;
  logic [31:0] model_active [16];
  int model_frames = 0;
  int model_underruns = 0;
  int model_corrected = 0;
  int model_uncorrectable = 0;
  longint model_line_time [2];
  int model_line_count = 0;
  bit model_fallen = 1'b0;
  int model_fallback = -1;
  bit model_black_fallen = 1'b0;
  int model_shown = 0;                  // -1 when not defined by the rules
  longint model_last_change = 0;
  longint model_last_complete = -1000000;
  longint model_last_abandon = -1000000;  // a candidate abandoned by a new frame
  longint model_guard_until = -1;
  bit model_guard = 1'b1;
  bit guard_frame = 1'b0;               // the open window belongs to a frame decision
  bit guard_take = 1'b0;
  int guard_row = 0;
  int guard_buffer = -1;
  int model_pending_inject = 0;
  int model_pending_inject_row = 0;
  bit model_ecc_exact = 1'b0;
  int panel_sh = 8;
  int panel_kind [MAX_ROWS];
  int panel_source [MAX_ROWS];

  bit buf_used [3];
  bit buf_complete [3];
  int buf_seq [3];
  int buf_rows [3];
  logic [31:0] buf_pps [3][16];
  bit buf_pps_known [3];
  int buf_source [3][MAX_ROWS];
  int buf_single [3][MAX_ROWS];          // injected words per slice row, one error each
  int buf_double [3][MAX_ROWS];          // injected words per slice row, two errors in one macro
  longint buf_start [3];
  longint buf_row_time [3][MAX_ROWS];

  function automatic int pps_sh(input logic [31:0] word0);
    return int'(word0[10:0]);
  endfunction

  function automatic int pps_ph(input logic [31:0] word0);
    return int'(word0[26:16]);
  endfunction

  function automatic void hazard(input string message);
    fail({"scenario timing: ", message});
  endfunction

  function automatic void model_reset();
    model_d = -1;
    model_n = -1;
    model_w = -1;
    model_writing = 1'b0;
    model_seq = 0;
    model_lines = 0;
    model_restart_wait = 1'b0;
    model_frame_started = 1'b0;
    model_active_known = 1'b0;
    model_frames = 0;
    model_underruns = 0;
    model_corrected = 0;
    model_uncorrectable = 0;
    model_line_count = 0;
    model_fallen = 1'b0;
    model_black_fallen = 1'b0;
    model_shown = 0;
    model_last_change = cycle;
    model_guard_until = -1;
    model_pending_inject = 0;
    for (int b = 0; b < 3; b++) begin
      buf_used[b] = 1'b0;
      buf_complete[b] = 1'b0;
      buf_seq[b] = 0;
      buf_rows[b] = 0;
      buf_pps_known[b] = 1'b0;
      for (int r = 0; r < MAX_ROWS; r++) begin
        buf_single[b][r] = 0;
        buf_double[b][r] = 0;
      end
    end
    for (int r = 0; r < MAX_ROWS; r++)
      panel_kind[r] = KIND_BLACK;
  endfunction

  function automatic bit pps_matches(input int b, input int source);
    int c;
    c = source / 256;
    if (!buf_pps_known[b] || source < 0)
      return 1'b0;
    if (buf_pps[b][0][10:0] != pps_mem[c * 16][10:0])
      return 1'b0;
    for (int i = 1; i < 15; i++)
      if (buf_pps[b][i] != pps_mem[c * 16 + i])
        return 1'b0;
    return 1'b1;
  endfunction

  // Acceptance test for the frame being written with `rows` slice rows
  // done: rows * (R - 1) * Tp against (R - rows) * T_rows, both sides in
  // clk_fast cycles.
  function automatic longint accept_lead(input int rows);
    int total;
    total = pps_ph(buf_pps[model_w][0]) / pps_sh(buf_pps[model_w][0]);
    return longint'(rows) * longint'(total - 1) * longint'(pps_sh(buf_pps[model_w][0])) * (model_line_time[1] - model_line_time[0]);
  endfunction

  function automatic longint accept_need(input int rows);
    int total;
    total = pps_ph(buf_pps[model_w][0]) / pps_sh(buf_pps[model_w][0]);
    return longint'(total - rows) * (buf_row_time[model_w][rows - 1] - buf_start[model_w]);
  endfunction

  function automatic bit model_accepts(input int rows);
    return rows >= 1 && accept_lead(rows) >= accept_need(rows);
  endfunction

  // A writer event inside the window after a decision is a scenario error
  // when it could have changed that decision.
  function automatic void guard_event(input longint t, input int b, input int rows_before, input int rows_after, input bit started, input bit completed);
    if (!model_guard || t >= model_guard_until)
      return;
    if (guard_frame) begin
      if (started && model_writing && buf_rows[model_w] >= 1)
        hazard($sformatf("frame start at cycle %0d abandons a candidate just after fsync_frame", t));
      else if (completed && !guard_take)
        hazard($sformatf("frame completion at cycle %0d just after fsync_frame", t));
      else if (b == model_w && model_writing && model_accepts(rows_after) != guard_take)
        hazard($sformatf("row completion at cycle %0d just after fsync_frame changes the choice", t));
    end else if (b == guard_buffer && (completed || (rows_before <= guard_row && rows_after > guard_row))) begin
      hazard($sformatf("row %0d completes at cycle %0d just after its check", guard_row, t));
    end else if (completed && model_fallen) begin
      hazard($sformatf("frame completes at cycle %0d just after a fallback", t));
    end
  endfunction

  function automatic void guard_decision_window(input longint t);
    model_guard_until = t + 4 + 3 * int'(tile_column) + GUARD_AFTER;
  endfunction

  function automatic void model_frame_start(input longint t);
    int nb;
    if (t < seq_end)
      return;
    guard_event(t, -1, 0, 0, 1'b1, 1'b0);
    if (model_writing && buf_rows[model_w] >= 1)
      model_last_abandon = t;
    nb = -1;
    for (int b = 2; b >= 0; b--)
      if (b != model_d && b != model_n)
        nb = b;
    model_w = nb;
    model_writing = 1'b1;
    model_restart_wait = 1'b1;
    model_frame_started = 1'b1;
    buf_used[nb] = 1'b1;
    buf_complete[nb] = 1'b0;
    buf_seq[nb] = 0;
    buf_rows[nb] = 0;
    buf_start[nb] = t;
    buf_pps_known[nb] = model_active_known;
    for (int i = 0; i < 16; i++)
      buf_pps[nb][i] = model_active[i];
    for (int r = 0; r < MAX_ROWS; r++) begin
      buf_source[nb][r] = -1;
      buf_single[nb][r] = 0;
      buf_double[nb][r] = 0;
    end
    if (model_pending_inject != 0)
      model_inject(nb, model_pending_inject, model_pending_inject_row);
    model_pending_inject = 0;
    note($sformatf("model: frame start in buffer %0d at %0d (D %0d N %0d)", nb, t, model_d, model_n));
  endfunction

  function automatic void model_inject(input int b, input int kind, input int row);
    if (kind == 1)
      buf_single[b][row]++;
    else
      buf_double[b][row]++;
  endfunction

  function automatic void model_complete(input longint t);
    buf_complete[model_w] = 1'b1;
    model_n = model_w;
    model_seq = (model_seq == 255) ? 1 : model_seq + 1;
    buf_seq[model_w] = model_seq;
    model_frames++;
    model_writing = 1'b0;
    model_last_change = t;
    model_last_complete = t;
    note($sformatf("model: buffer %0d complete, sequence %0d", model_w, model_seq));
  endfunction

  function automatic void model_line_end(input longint t, input bit frame);
    int sh;
    int rows;
    int total;
    if (t < seq_end)
      return;
    if (frame) begin
      model_lines = 1;
      model_restart_wait = 1'b0;
    end else begin
      model_lines++;
    end
    if (!model_writing || model_restart_wait || !buf_pps_known[model_w])
      return;
    sh = pps_sh(buf_pps[model_w][0]);
    total = pps_ph(buf_pps[model_w][0]) / sh;
    rows = model_lines / sh;
    if (rows > total)
      rows = total;
    if (rows != buf_rows[model_w]) begin
      guard_event(t, model_w, buf_rows[model_w], rows, 1'b0, rows == total);
      for (int r = buf_rows[model_w]; r < rows; r++)
        buf_row_time[model_w][r] = t;
      buf_rows[model_w] = rows;
    end
    if (rows == total)
      model_complete(t);
  endfunction

  function automatic void model_ingress_event(input ring_item_t item, input longint t);
    int sh;
    if ((item.tag & TAG_OWN_FRAME) != 0)
      model_frame_start(t);
    if ((item.tag & TAG_OWN_END) != 0 && model_writing && buf_pps_known[model_w] && t >= seq_end) begin
      sh = pps_sh(buf_pps[model_w][0]);
      if (int'(item.line) / sh < MAX_ROWS)
        buf_source[model_w][int'(item.line) / sh] = int'(item.source);
    end
    if ((item.tag & TAG_LAST_END) != 0)
      model_line_end(t, (item.tag & TAG_LAST_FRAME) != 0);
  endfunction

  function automatic void model_fsync_frame(input longint t);
    int rows;
    longint lead;
    longint need;
    bit take;
    int previous;
    int previous_shown;
    previous = model_d;
    previous_shown = model_shown;
    take = 1'b0;
    if (model_guard && model_last_complete > t - GUARD_BEFORE)
      hazard($sformatf("frame completes at cycle %0d just before fsync_frame", model_last_complete));
    if (model_guard && model_last_abandon > t - GUARD_BEFORE)
      hazard($sformatf("frame start at cycle %0d abandons a candidate just before fsync_frame", model_last_abandon));
    if (model_writing && buf_pps_known[model_w] && buf_rows[model_w] >= 1 && buf_start[model_w] < t) begin
      if (model_line_count < 2) begin
        hazard("read-while-write candidate before any line period was measured");
      end else begin
        rows = buf_rows[model_w];
        lead = accept_lead(rows);
        need = accept_need(rows);
        take = lead >= need;
        if (model_guard && lead * 100 > need * 97 && lead * 100 < need * 103)
          hazard($sformatf("acceptance too close to call (%0d against %0d)", lead, need));
        if (model_guard && buf_row_time[model_w][rows - 1] > t - GUARD_BEFORE && (rows == 1 || model_accepts(rows - 1) != take))
          hazard($sformatf("row completion at cycle %0d just before fsync_frame changes the choice", buf_row_time[model_w][rows - 1]));
        note($sformatf("model: candidate %0d rows %0d, %0d against %0d, %s", model_w, rows, lead, need, take ? "taken" : "refused"));
      end
    end
    guard_frame = 1'b1;
    guard_take = take;
    guard_decision_window(t);
    if (model_black_fallen && !take && model_n != model_d)
      hazard("panel frame after a black fallback depends on whether D was kept");
    model_black_fallen = 1'b0;
    if (take)
      model_d = model_w;
    else if (model_n >= 0 && model_n != model_d)
      model_d = model_n;
    if (model_d >= 0 && buf_pps_known[model_d]) begin
      panel_sh = pps_sh(buf_pps[model_d][0]);
      model_shown = buf_complete[model_d] ? buf_seq[model_d] : -1;
    end else begin
      model_shown = 0;
    end
    if (model_d != previous || model_shown != previous_shown)
      model_last_change = t;
    model_fallen = 1'b0;
    for (int r = 0; r < MAX_ROWS; r++)
      panel_kind[r] = KIND_NONE;
    note($sformatf("model: panel frame %0d shows buffer %0d", frames_started, model_d));
  endfunction

  function automatic void model_row_check(input int r, input longint t);
    int source_buffer;
    bit relevant;
    relevant = model_d >= 0 && !buf_complete[model_d] && !model_fallen;
    if (relevant && model_guard && buf_rows[model_d] > r && buf_row_time[model_d][r] > t - GUARD_BEFORE)
      hazard($sformatf("row %0d completes at cycle %0d just before its check", r, buf_row_time[model_d][r]));
    if (relevant) begin
      guard_frame = 1'b0;
      guard_row = r;
      guard_buffer = model_d;
      guard_decision_window(t);
    end
    if (model_fallen) begin
      source_buffer = model_fallback;
    end else if (model_d < 0) begin
      source_buffer = -1;
    end else if (buf_complete[model_d] || buf_rows[model_d] > r) begin
      source_buffer = model_d;
    end else begin
      model_underruns++;
      model_last_change = t;
      model_fallen = 1'b1;
      model_shown = -1;
      if (model_guard && model_last_complete > t - GUARD_BEFORE)
        hazard($sformatf("frame completes at cycle %0d just before a fallback", model_last_complete));
      if (model_n >= 0 && model_n != model_d) begin
        model_d = model_n;
        source_buffer = model_n;
      end else begin
        source_buffer = -1;
        model_black_fallen = 1'b1;
      end
      model_fallback = source_buffer;
      note($sformatf("model: underrun at row %0d, falling back to %0d", r, source_buffer));
    end
    if (source_buffer < 0) begin
      panel_kind[r] = KIND_BLACK;
      panel_source[r] = -1;
    end else begin
      panel_source[r] = buf_source[source_buffer][r];
      panel_kind[r] = pps_matches(source_buffer, panel_source[r]) ? KIND_EXACT : KIND_ANY;
      if (buf_single[source_buffer][r] != 0 || buf_double[source_buffer][r] != 0) begin
        model_corrected += buf_single[source_buffer][r];
        model_uncorrectable += buf_double[source_buffer][r];
        if (buf_double[source_buffer][r] != 0)
          panel_kind[r] = KIND_ANY;
        model_last_change = t;
      end
    end
  endfunction

  function automatic void model_fsync_line(input int j, input longint t);
    model_line_time[0] = model_line_time[1];
    model_line_time[1] = t;
    model_line_count++;
    if (j % panel_sh == 0)
      model_row_check(j / panel_sh, t);
  endfunction

  logic [31:0] commit_set [16];

  function automatic bit model_commit();
    if (model_frame_started && model_active_known
        && (pps_sh(commit_set[0]) != pps_sh(model_active[0]) || pps_ph(commit_set[0]) != pps_ph(model_active[0])))
      return 1'b1;
    for (int i = 0; i < 16; i++)
      model_active[i] = commit_set[i];
    model_active_known = 1'b1;
    return 1'b0;
  endfunction

  // FUNCTIONAL RESET CONTROL
  function automatic bit seq_end_known();
    return seq_end != 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void reset_asserted();
    locked = 1'b0;
    probing = 1'b0;
    seq_on = 1'b0;
    fsync_frame = 1'b0;
    fsync_line = 1'b0;
    ing_queue.delete();
    tail_line_at = -1;
    tail_marker_at.delete();
    tail_marker_line.delete();
    stall_at_wrap = 1'b0;
    decoder_stalled = 1'b0;
    ing_hold = 1'b1;
    hold_word = 0;
    ing_quiet_from = cycle + 2;
    ing_quiet_to = 64'h7FFF_FFFF_FFFF_FFFF;
    seq_end = 64'h7FFF_FFFF_FFFF_FFFF;
    for (int i = 0; i < 8; i++)
      pix_expect_ok[i] = 1'b0;
    model_reset();
  endfunction

  function automatic void reset_released();
    if (end_delay >= 0) begin
      seq_end = rst_release + end_delay;
      ing_quiet_to = seq_end + 1;
      ing_measure = 1'b0;
    end else begin
      ing_measure = 1'b1;
    end
    probing = 1'b1;
    probe_mask = 0;
    probe_changes = 0;
  endfunction

  function automatic void reset_control();
    if (rst_left > 0) begin
      rst_left--;
      if (rst_left == 0) begin
        rst_n = 1'b1;
        rst_release = cycle + 1;
        reset_released();
      end
    end else if (cycle == rst_assert_at) begin
      rst_n = 1'b0;
      rst_left = rst_length;
      reset_asserted();
    end
  endfunction

  // INGRESS RING CHECK AND DRIVE
  function automatic void ingress_compare(input ing_word_t expected, input ing_word_t seen);
    if (expected.valid) begin
      if (seen !== expected)
        fail($sformatf("ingress word %h expected %h", seen, expected));
    end else if (seen.valid !== 1'b0) begin
      fail($sformatf("ingress valid word %h out of an idle cycle", seen));
    end
  endfunction

  function automatic void ingress_check();
    ing_word_t seen;
    ing_word_t expected;
    int i;
    seen = {ing_out_valid, ing_out_start, ing_out_frame, ing_out_column, ing_out_data};
    i = int'((cycle - 3) & 7);
    expected = ing_history[i];
    if (ing_probe_sent >= 0 && ing_probe_latency < 0 && seen.valid && seen.data == ing_probe_data)
      ing_probe_latency = int'(cycle - ing_probe_sent);
    if (ing_quiet_from >= 0 && cycle >= ing_quiet_from && cycle <= ing_quiet_to) begin
      if (seen.valid !== 1'b0) begin
        if (ing_measure && rst_n && cycle > rst_release) begin
          seq_end = cycle - 2;
          end_delay = int'(seq_end - rst_release);
          ing_quiet_to = cycle - 1;
          ing_measure = 1'b0;
          ingress_compare(expected, seen);
          note($sformatf("reset sequence ends %0d clk_fast cycles after the release", end_delay));
        end else begin
          fail("ing_out_valid high during the reset sequence");
        end
      end
    end else if (ing_quiet_from >= 0 && cycle == ing_quiet_from - 1) begin
      if (seen.valid !== 1'b0)
        ingress_compare(expected, seen);
    end else if (ing_history_ok[i]) begin
      ingress_compare(expected, seen);
      ing_words_checked++;
    end
  endfunction

  function automatic ring_item_t idle_item();
    ring_item_t item;
    item = '0;
    item.start = 1'($urandom);
    item.frame = 1'($urandom);
    item.column = 5'($urandom);
    item.data = $urandom;
    return item;
  endfunction

  // The next word comes out through an argument on purpose: when both arms
  // of an if assign one variable from a function, the simulator merges them
  // into a conditional expression and runs both functions, side effects and
  // all.
  function automatic void hold_item(output ring_item_t item);
    item = '0;
    item.valid = 1'b1;
    item.start = hold_word == 0;
    item.frame = 1'b0;
    item.column = 5'(hold_column);
    item.data = $urandom;
    hold_word = (hold_word + 1) % CHUNK_WORDS;
  endfunction

  function automatic void queue_item(output ring_item_t item);
    item = ing_queue.pop_front();
  endfunction

  function automatic void ingress_drive();
    ring_item_t item;
    if (ing_queue.size() > 0)
      queue_item(item);
    else if (ing_hold || hold_word != 0)
      hold_item(item);
    else
      item = idle_item();
    ing_in_valid = item.valid;
    ing_in_start = item.start;
    ing_in_frame = item.frame;
    ing_in_column = item.column;
    ing_in_data = item.data;
    ing_history[cycle & 7] = {item.valid, item.start, item.frame, item.column, item.data};
    ing_history_ok[cycle & 7] = 1'b1;
    if (item.valid && item.tag != 4'b0)
      model_ingress_event(item, cycle + 1);
  endfunction

  // PIXEL RING PROBE, CHECK AND DRIVE
  function automatic void pixel_probe();
    pix_word_t seen;
    seen = {pix_out_valid, pix_out_data, pix_out_line, pix_out_frame};
    if (probing && cycle >= rst_release) begin
      if (seen !== pix_previous) begin
        probe_mask |= 1 << (cycle % 4);
        if (cycle >= seq_end)
          probe_changes++;
      end
    end
    pix_previous = seen;
    // A word driven on negedge n is taken on the first clk_qtr edge after it
    // and shows three clk_qtr edges later, so the word on the outputs after
    // clk_qtr edge m is the one driven on negedge m - 9, from the first edge
    // of normal operation on.
    if (probing && seq_end_known() && cycle >= seq_end + 8 && (cycle % 4) == (seq_end % 4)) begin
      pix_words_checked++;
      if (seen !== pix_driven[(cycle - 9) & 15])
        fail($sformatf("pixel ring word %h after the reset sequence, expected %h", seen, pix_driven[(cycle - 9) & 15]));
    end
    pix_in_valid = 1'($urandom);
    pix_in_data = {16'($urandom), 32'($urandom)};
    pix_in_line = 1'b0;
    pix_in_frame = 1'b0;
    pix_driven[cycle & 15] = {pix_in_valid, pix_in_data, pix_in_line, pix_in_frame};
    fsync_frame = 1'b0;
    fsync_line = 1'b0;
    if (probing && seq_end_known() && cycle >= seq_end + 48 && (cycle % 4) == (seq_end % 4)) begin
      if (probe_mask != (1 << (seq_end % 4)) || probe_changes < 8)
        fail($sformatf("pix_out changes on clk_fast phases %b, %0d times after the reset sequence, expected only phase %0d",
                       4'(probe_mask), probe_changes, seq_end % 4));
      qtr_phase = int'(seq_end % 4);
      probing = 1'b0;
      locked = 1'b1;
      qtr_count = 0;
      pix_slot = -1;
      pix_line = -1;
      note($sformatf("clk_qtr locked to phase %0d, reset sequence end at %0d", qtr_phase, seq_end));
    end
  endfunction

  function automatic void pixel_check(input int i);
    pix_word_t seen;
    pix_word_t expected;
    logic [47:0] candidate;
    int row;
    seen = {pix_out_valid, pix_out_data, pix_out_line, pix_out_frame};
    expected = pix_expect[i];
    if (pix_probe_sent >= 0 && pix_probe_latency < 0 && seen.data == pix_probe_data)
      pix_probe_latency = int'(qtr_count - pix_probe_sent);
    if (!pix_own[i]) begin
      pix_words_checked++;
      if (expected.valid || expected.line) begin
        if (seen !== expected)
          fail($sformatf("pixel ring word %h expected %h (slot %0d)", seen, expected, pix_rel_of[i]));
      end else if (seen.valid !== 1'b0 || seen.line !== 1'b0) begin
        fail($sformatf("pixel ring word %h out of an idle word %h", seen, expected));
      end
      return;
    end
    own_slots_checked++;
    if (seen.valid !== 1'b1 || seen.line !== expected.line || seen.frame !== expected.frame)
      fail($sformatf("own slot %0d of line %0d: valid %b line %b frame %b, expected valid with line %b frame %b",
                     pix_rel_of[i], pix_line_of[i], seen.valid, seen.line, seen.frame, expected.line, expected.frame));
    row = pix_line_of[i] / panel_sh;
    if (probe_rows) begin
      if (pix_rel_of[i] == 0) begin
        if (pix_line_of[i] % panel_sh == 0) begin
          hit_a[row] = 1'b1;
          hit_b[row] = 1'b1;
        end
      end
      candidate = probe_a[row] >= 0 ? source_pixels(probe_a[row], pix_line_of[i] % panel_sh, pix_rel_of[i]) : 48'h0;
      if (seen.data !== candidate)
        hit_a[row] = 1'b0;
      candidate = probe_b[row] >= 0 ? source_pixels(probe_b[row], pix_line_of[i] % panel_sh, pix_rel_of[i]) : 48'h0;
      if (seen.data !== candidate)
        hit_b[row] = 1'b0;
      return;
    end
    if (pix_kind_of[i] == KIND_ANY)
      return;
    if (pix_kind_of[i] == KIND_NONE) begin
      fail($sformatf("no decision for row %0d before line %0d", row, pix_line_of[i]));
      return;
    end
    if (seen.data !== expected.data && line_fail_reported != pix_line_of[i] + 2048 * frames_started) begin
      line_fail_reported = pix_line_of[i] + 2048 * frames_started;
      fail($sformatf("panel frame %0d line %0d slot %0d: pixels %h expected %h (%s, source %0d)",
                     frames_started - 1, pix_line_of[i], pix_rel_of[i], seen.data, expected.data,
                     pix_kind_of[i] == KIND_BLACK ? "black" : "decoded", pix_source_of[i]));
    end
  endfunction

  function automatic void sequencer_step(output bit frame_pulse, output bit line_pulse, output bit marker, output int marker_line);
    int j;
    frame_pulse = 1'b0;
    line_pulse = 1'b0;
    marker = 1'b0;
    marker_line = -1;
    seq_marker_tail = 1'b0;
    if (!seq_on)
      return;
    if (seq_t == 0) begin
      frame_pulse = 1'b1;
      pix_tail = 1'b1;                  // a ring line in progress belongs to the frame before
      seq_frame_at = cycle;
      frames_started++;
      if (probe_rows)
        for (int r = 0; r < MAX_ROWS; r++) begin
          hit_a[r] = 1'b0;
          hit_b[r] = 1'b0;
        end
      model_fsync_frame(cycle);
    end

    // trailing pulse and markers of the panel frame before
    if (seq_t == tail_line_at) begin
      line_pulse = 1'b1;
      model_fsync_line(seq_lines - 1, cycle);
      tail_line_at = -1;
    end
    if (tail_marker_at.size() > 0 && seq_t == tail_marker_at[0]) begin
      marker = 1'b1;
      marker_line = tail_marker_line.pop_front();
      seq_marker_tail = 1'b1;
      void'(tail_marker_at.pop_front());
    end

    if (seq_t >= seq_period && seq_t % seq_period == 0) begin
      j = seq_t / seq_period - 1;
      if (j < seq_lines) begin
        line_pulse = 1'b1;
        model_fsync_line(j, cycle);
      end
    end
    if (seq_t >= seq_period + seq_marker && (seq_t - seq_marker) % seq_period == 0) begin
      j = (seq_t - seq_marker) / seq_period - 1;
      if (j < seq_lines) begin
        marker = 1'b1;
        marker_line = j;
      end
    end
    seq_t++;
    if (seq_t == seq_frame_len) begin
      seq_t = 0;
      frames_done++;
      for (int r = 0; r < MAX_ROWS; r++) begin
        last_kind[r] = panel_kind[r];
        last_source[r] = panel_source[r];
      end
      if (probe_rows)
        for (int r = 0; r < MAX_ROWS; r++) begin
          last_hit_a[r] = hit_a[r];
          last_hit_b[r] = hit_b[r];
        end
      if (seq_lines * seq_period >= seq_frame_len)
        tail_line_at = seq_lines * seq_period - seq_frame_len;
      for (int l = 0; l < seq_lines; l++) begin
        if ((l + 1) * seq_period + seq_marker >= seq_frame_len) begin
          tail_marker_at.push_back((l + 1) * seq_period + seq_marker - seq_frame_len);
          tail_marker_line.push_back(l);
        end
      end
      if (stall_at_wrap) begin
        decoder_stalled = 1'b1;
        stall_source = last_source[(seq_lines - 1) / panel_sh];
        stall_line = (seq_lines - 2) % panel_sh;
        stall_at_wrap = 1'b0;
      end
      if (seq_stop) begin
        seq_on = 1'b0;
        seq_stop = 1'b0;
      end
    end
  endfunction

  function automatic void pixel_slot();
    int i;
    bit frame_pulse;
    bit line_pulse;
    bit marker;
    int marker_line;
    pix_word_t word;
    pix_word_t expected;
    int rel;
    int row;
    int kind;
    int source;
    qtr_count++;
    i = int'((qtr_count - 3) & 7);
    if (qtr_count > 3 && pix_expect_ok[i])
      pixel_check(i);
    sequencer_step(frame_pulse, line_pulse, marker, marker_line);
    word.valid = 1'($urandom);
    word.data = {16'($urandom), 32'($urandom)};
    word.line = marker;
    word.frame = marker ? marker_line == 0 : 1'($urandom);
    if (pix_probe_request && !marker && pix_slot < 0) begin
      pix_probe_request = 1'b0;
      word.valid = 1'b1;
      word.data = {16'($urandom), 32'($urandom)} | 48'h1;
      pix_probe_data = word.data;
      pix_probe_sent = qtr_count;
    end
    if (marker) begin
      pix_slot = 0;
      pix_line = marker_line;
      pix_tail = seq_marker_tail;
    end else if (pix_slot >= 0) begin
      pix_slot++;
      if (pix_slot >= 4096)
        pix_slot = -1;
    end
    i = int'(qtr_count & 7);
    expected = word;
    rel = pix_slot - TILE_SLOTS * int'(tile_column);
    pix_own[i] = pix_slot >= 0 && rel >= 0 && rel < TILE_SLOTS;
    pix_rel_of[i] = pix_own[i] ? rel : pix_slot;
    pix_line_of[i] = pix_line;
    if (pix_own[i]) begin
      row = pix_line / panel_sh;
      expected.valid = 1'b1;
      kind = pix_tail ? last_kind[row] : panel_kind[row];
      source = pix_tail ? last_source[row] : panel_source[row];
      if (decoder_stalled) begin
        kind = (pix_line % 2 == 0) ? KIND_EXACT : KIND_BLACK;
        source = stall_source;
      end
      pix_kind_of[i] = kind;
      pix_source_of[i] = source;
      if (kind == KIND_EXACT)
        expected.data = source_pixels(source, decoder_stalled ? stall_line : pix_line % panel_sh, rel);
      else
        expected.data = 48'h0;
    end
    pix_expect[i] = expected;
    pix_expect_ok[i] = 1'b1;
    pix_in_valid = word.valid;
    pix_in_data = word.data;
    pix_in_line = word.line;
    pix_in_frame = word.frame;
    fsync_frame = frame_pulse;
    fsync_line = line_pulse;
  endfunction

  // The strap is driven from this process, not from a class method: the
  // simulator did not pass a strap change made in a method on to the design.
  int column_request = 0;

  always @(negedge clk_fast) begin
    cycle++;
    if (int'(tile_column) != column_request)
      tile_column = 5'(column_request);
    reset_control();
    ingress_check();
    ingress_drive();
    if (locked) begin
      if ((cycle % 4) == qtr_phase)
        pixel_slot();
    end else begin
      pixel_probe();
    end
  end

  // INGRESS OUTPUT TIMING
  // ing_out_* leave clk_fast flops, so they may change only at a rising edge.
  // The checks above sample once a cycle and cannot tell which edge moved
  // them, so every low phase is compared with the high phase before it.
  logic [39:0] ing_out_high;

  always @(posedge clk_fast) begin
    #(fast_period / 4.0);
    ing_out_high = {ing_out_valid, ing_out_start, ing_out_frame, ing_out_column, ing_out_data};
    #(fast_period / 2.0);
    if (!scan_mode && {ing_out_valid, ing_out_start, ing_out_frame, ing_out_column, ing_out_data} !== ing_out_high)
      fail($sformatf("ing_out_* change from %h to %h between the rising and the falling edge of clk_fast",
                     ing_out_high, {ing_out_valid, ing_out_start, ing_out_frame, ing_out_column, ing_out_data}));
  end

  // REGISTER RING MONITOR
  localparam int RING_STRICT = 0;
  localparam int RING_EITHER = 1;
  localparam int RING_DROP = 2;

  longint ring_cycle = 0;
  longint ring_fall = -1;
  longint ring_rise = -1;
  bit ring_pin_last = 1'b1;
  logic [46:0] ring_sample = '0;
  int ring_sample_class = RING_DROP;
  longint ring_packets_checked = 0;

  function automatic int ring_class(input longint t);
    if (ring_fall < 0 || t < ring_fall)
      return RING_STRICT;
    if (ring_rise < ring_fall) begin
      if (t <= ring_fall + 2)
        return RING_EITHER;
      return RING_DROP;
    end
    if (t <= ring_fall + 2 || (t >= ring_rise + 2 && t <= ring_rise + 3))
      return RING_EITHER;
    if (t <= ring_rise + 1)
      return RING_DROP;
    return RING_STRICT;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n && ring_pin_last)
      ring_fall = ring_cycle;
    if (ring_rst_n && !ring_pin_last)
      ring_rise = ring_cycle;
    ring_pin_last = ring_rst_n;
    ring_sample = {reg_in_valid, reg_in_write, reg_in_column, reg_in_address, reg_in_data};
    ring_sample_class = ring_class(ring_cycle);
  end

  always @(negedge ring_clk) begin
    logic [46:0] seen;
    bit own_read;
    seen = {reg_out_valid, reg_out_write, reg_out_column, reg_out_address, reg_out_data};
    own_read = ring_sample[46] && !ring_sample[45] && ring_sample[44:40] == tile_column;
    if (ring_sample_class == RING_DROP) begin
      if (seen[46] !== 1'b0)
        fail("reg_out_valid high while the register ring is in reset");
    end else if (ring_sample_class == RING_STRICT || seen[46] !== 1'b0) begin
      if (ring_sample[46]) begin
        ring_packets_checked++;
        if (seen[46:32] !== ring_sample[46:32] || (!own_read && seen[31:0] !== ring_sample[31:0]))
          fail($sformatf("register packet %h out for %h in", seen, ring_sample));
      end else if (seen[46] !== 1'b0) begin
        fail($sformatf("register packet %h out of an idle cycle", seen));
      end
    end
  end

  // WRITER STATE
  int wr_last = 23;
  int wr_gap [MAX_LINES];
  bit writer_abort = 1'b0;
  int trial_offsets [8];

  // REGISTER RING DRIVER
  // Every port of the design is driven from a module process. Procedures
  // post a packet or the ring_rst_n level on a ring_clk posedge, and this
  // process puts it on the ports at the next negedge. Ports written from a
  // class method directly did not always reach the design's combinational
  // logic in the simulator.
  logic [46:0] ring_post = '0;
  bit ring_posted = 1'b0;
  bit ring_pin_post = 1'b0;

  function automatic void ring_idle();
    reg_in_valid = 1'b0;
    reg_in_write = 1'($urandom);
    reg_in_column = 5'($urandom);
    reg_in_address = 8'($urandom);
    reg_in_data = $urandom;
  endfunction

  always @(negedge ring_clk) begin
    if (ring_posted) begin
      {reg_in_valid, reg_in_write, reg_in_column, reg_in_address, reg_in_data} = ring_post;
      ring_posted = 1'b0;
    end else begin
      ring_idle();
    end
    ring_rst_n = ring_pin_post;
  end

  function automatic logic [46:0] ring_packet(input bit write, input logic [4:0] column, input logic [7:0] address, input logic [31:0] data);
    return {1'b1, write, column, address, data};
  endfunction

  // BENCH PROCEDURES
  // Every procedure with timing is a static method of this class. The
  // simulator inlines module tasks at each call, nested, which made the
  // generated model too large to compile in reasonable time.
  class bench;

    // REGISTER ACCESS

    // Posts a packet that goes out on the next ring_clk negedge.
    static task automatic ring_post_packet(input logic [46:0] packet);
      @(posedge ring_clk);
      ring_post = packet;
      ring_posted = 1'b1;
    endtask

    static task automatic ring_send(input bit write, input logic [4:0] column, input logic [7:0] address,
                                    input logic [31:0] data, output bit seen, output logic [31:0] read_data);
      ring_post_packet(ring_packet(write, column, address, data));
      @(negedge ring_clk);
      @(negedge ring_clk);
      seen = reg_out_valid === 1'b1;
      read_data = reg_out_data;
    endtask

    static function automatic void staged_write(input logic [7:0] address, input logic [31:0] data);
      if (address >= 8'h10 && address <= 8'h1F) begin
        if (address != R_GEOMETRY || geometry_legal(data))
          staged[address - 8'h10] = data & pps_mask(int'(address - 8'h10));
      end
    endfunction

    static task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
      bit seen;
      logic [31:0] read_data;
      ring_send(1'b1, tile_column, address, data, seen, read_data);
      if (!seen)
        fail($sformatf("write to 0x%02h not forwarded", address));
      staged_write(address, data);
    endtask

    static task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
      bit seen;
      ring_send(1'b0, tile_column, address, $urandom, seen, data);
      if (!seen)
        fail($sformatf("read of 0x%02h not answered", address));
      else if ($isunknown(data))
        fail($sformatf("read of 0x%02h returns unknown bits %h", address, data));
    endtask

    static task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
      logic [31:0] value;
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: register 0x%02h reads %h, expected %h under mask %h", what, address, value, expected, mask));
    endtask

    static task automatic ring_reset(input int length);
      @(posedge ring_clk);
      ring_pin_post = 1'b0;
      repeat (length) @(posedge ring_clk);
      ring_pin_post = 1'b1;
      staged_reset();
      repeat (4) @(posedge ring_clk);
    endtask

    // WAITING
    // Every wait (expression) becomes a trigger that the simulator evaluates on
    // every time step, which costs more than the design itself. The bench
    // polls instead and sleeps between polls. A sleep of whole clock periods
    // from a posedge ends on a posedge, and one from a ring_clk edge ends
    // between clk_fast edges, so a poll never races the negedge process.
    static task automatic nap();
      #(8.0 * clock_period);
    endtask

    static task automatic fast_cycles(input int n);
      #(n * clock_period);
      @(posedge clk_fast);
    endtask

    static task automatic until_cycle(input longint t);
      if (t - cycle > 12)
        #((t - cycle - 8) * clock_period);
      while (cycle < t)
        @(posedge clk_fast);
    endtask

    static task automatic wait_quiet_status();
      fast_cycles(quiet_cycles);
    endtask

    static task automatic wait_commit_idle();
      logic [31:0] value;
      for (int i = 0; i < 600; i++) begin
        reg_read(R_STATUS, value);
        if (!value[2])
          return;
      end
      fail("commit_busy stays set");
    endtask

    // Writes COMMIT, waits until the set is taken and returns whether the
    // model expects it rejected. With check set, commit_rejected is read
    // after the status copy has been refreshed, compared and cleared.
    static task automatic commit(input bit check);
      bit expect_reject;
      logic [31:0] value;
      for (int i = 0; i < 16; i++)
        commit_set[i] = staged[i];
      reg_write(R_COMMIT, 32'h1);
      wait_commit_idle();
      @(posedge clk_fast);
      expect_reject = model_commit();
      wr_last = int'(model_active[15][4:0]);
      if (check || expect_reject) begin
        wait_quiet_status();
        reg_read(R_STATUS, value);
        if (value[1] != expect_reject)
          fail($sformatf("commit_rejected is %b after a commit, expected %b", value[1], expect_reject));
        if (value[1])
          reg_write(R_STATUS, 32'h2);
      end
    endtask

    static task automatic program_case(input int c);
      for (int i = 0; i < 16; i++)
        reg_write(8'h10 + 8'(i), pps_mem[c * 16 + i]);
    endtask

    // STATUS AND COUNTERS
    static task automatic check_counters(input string where);
      logic [31:0] frames_value;
      logic [31:0] display_value;
      logic [31:0] ecc_value;
      longint change;
      int shown;
      for (int attempt = 0; attempt < 8; attempt++) begin
        while (cycle - model_last_change < quiet_cycles)
          nap();
        @(posedge clk_fast);
        change = model_last_change;
        shown = model_shown;
        reg_read(R_FRAME_COUNTS, frames_value);
        reg_read(R_DISPLAY, display_value);
        reg_read(R_ECC_COUNTS, ecc_value);
        @(posedge clk_fast);
        if (model_last_change != change)
          continue;
        if (frames_value !== {16'(model_underruns), 16'(model_frames)})
          fail($sformatf("%s: FRAME_COUNTS %0d underruns %0d frames, expected %0d and %0d", where,
                         frames_value[31:16], frames_value[15:0], model_underruns, model_frames));
        if (display_value[15:8] !== 8'(model_n >= 0 ? buf_seq[model_n] : 0) || display_value[31:16] !== 16'h0)
          fail($sformatf("%s: DISPLAY %h, newest frame expected %0d", where, display_value, model_n >= 0 ? buf_seq[model_n] : 0));
        if (shown >= 0 && display_value[7:0] !== 8'(shown))
          fail($sformatf("%s: DISPLAY shows sequence %0d, expected %0d", where, display_value[7:0], shown));
        // A code word may be read more than once for one panel frame (a
        // fetch that a fallback discards is still a read), so the counters
        // must reach one count per display and stay 0 for an error kind that
        // was never injected.
        if (int'(ecc_value[15:0]) < model_corrected || int'(ecc_value[31:16]) < model_uncorrectable
            || (model_corrected == 0 && ecc_value[15:0] != 16'h0) || (model_uncorrectable == 0 && ecc_value[31:16] != 16'h0))
          fail($sformatf("%s: ECC_COUNTS %0d uncorrectable %0d corrected, expected at least %0d and %0d", where,
                         ecc_value[31:16], ecc_value[15:0], model_uncorrectable, model_corrected));
        // Without fallbacks or restarts during a fetch, every row fetch reads
        // each word of its row exactly once, so each damaged word counts once
        // per fetch.
        if (model_ecc_exact && ecc_value !== {16'(model_uncorrectable), 16'(model_corrected)})
          fail($sformatf("%s: ECC_COUNTS %0d uncorrectable %0d corrected, expected exactly %0d and %0d", where,
                         ecc_value[31:16], ecc_value[15:0], model_uncorrectable, model_corrected));
        return;
      end
      fail({where, ": no quiet window to read the counters"});
    endtask

    // PANEL SEQUENCER CONTROL
    // Shortest line period that the interface allows for this column: the
    // marker comes 128 clk_qtr cycles after fsync_line, the tile's last slot
    // passes before the next marker and before fsync_line two lines on.
    static function automatic int short_period();
      int column;
      column = int'(tile_column);
      return (84 + 20 * column > 40 * column + 40) ? 84 + 20 * column : 40 * column + 40;
    endfunction

    // Starts panel frames of the active picture height. A frame ends once the
    // last line's slots have passed, so the blanking is shorter than a line.
    static task automatic panel_start(input int period, input int marker);
      @(posedge clk_fast);
      seq_period = period;
      seq_marker = marker;
      seq_lines = pps_ph(model_active[0]);
      seq_sh = pps_sh(model_active[0]);
      seq_frame_len = seq_lines * period + marker + TILE_SLOTS * (int'(tile_column) + 1) + 8;
      panel_sh = seq_sh;
      seq_t = 0;
      tail_line_at = -1;
      tail_marker_at.delete();
      tail_marker_line.delete();
      seq_stop = 1'b0;
      seq_on = 1'b1;
      while (seq_t == 0)
        @(posedge clk_fast);
      @(posedge clk_fast);
    endtask

    static task automatic panel_stop();
      @(posedge clk_fast);
      if (!seq_on)
        return;
      seq_stop = 1'b1;
      while (seq_on)
        nap();
      @(posedge clk_fast);
    endtask

    static task automatic panel_frames(input int n);
      int target;
      target = frames_done + n;
      while (frames_done < target)
        nap();
      @(posedge clk_fast);
    endtask

    static function automatic longint next_frame_at();
      return seq_frame_at + longint'(seq_frame_len) * 4;
    endfunction

    static function automatic longint line_at(input longint frame_at, input int line);
      return frame_at + longint'(line + 1) * seq_period * 4;
    endfunction

    // True when an event at cycle t falls inside the window of a panel
    // decision (fsync_frame or the first fsync_line of a slice row).
    static function automatic bit near_decision(input longint t, input bit rows_matter);
      longint length;
      longint rel;
      longint point;
      if (!seq_on)
        return 1'b0;
      length = longint'(seq_frame_len) * 4;
      rel = (t - seq_frame_at) % length;
      if (rel < 0)
        rel += length;
      for (int r = -1; r <= seq_lines / seq_sh; r++) begin
        if (!rows_matter && r >= 0 && r < seq_lines / seq_sh)
          continue;
        point = (r < 0) ? 0 : ((r == seq_lines / seq_sh) ? length : longint'(r * seq_sh + 1) * seq_period * 4);
        if (rel > point - GUARD_BEFORE - 8 && rel < point + 3 * int'(tile_column) + GUARD_AFTER + 16)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    // WRITER
    // A writer call names its rows as slice rows first_row, first_row + 1, ...
    // of case c. The ring carries columns 0 to wr_last on every line, and
    // wr_gap delays the chunk of column wr_last on a line.

    static function automatic longint ing_next_slot();
      return ing_queue.size() == 0 ? cycle + 1 : ing_tail + 1;
    endfunction

    static function automatic void ing_push(input ring_item_t item);
      ing_tail = ing_next_slot();
      ing_queue.push_back(item);
    endfunction

    static function automatic void push_idle(input int n);
      for (int i = 0; i < n; i++)
        ing_push(idle_item());
    endfunction

    static function automatic void push_chunk(input int column, input int line, input bit frame, input int c, input int first_row);
      ring_item_t item;
      int sh;
      int source;
      sh = case_sh[c];
      source = source_of(c, (first_row + line / sh) % (case_ph[c] / sh));
      for (int w = 0; w < CHUNK_WORDS; w++) begin
        item = '0;
        item.valid = 1'b1;
        item.start = w == 0;
        item.frame = (w == 0) ? frame : 1'($urandom);
        item.column = 5'(column);
        item.line = 11'(line);
        item.source = 11'(source);
        if (column == int'(tile_column))
          item.data = stream_word(c, (source % 256) * sh + line % sh, w);
        else
          item.data = $urandom;
        if (column == int'(tile_column) && w == 0 && frame)
          item.tag |= TAG_OWN_FRAME;
        if (column == int'(tile_column) && w == CHUNK_WORDS - 1)
          item.tag |= TAG_OWN_END;
        if (column == wr_last && w == CHUNK_WORDS - 1)
          item.tag |= frame ? (TAG_LAST_END | TAG_LAST_FRAME) : TAG_LAST_END;
        ing_push(item);
      end
    endfunction

    static function automatic void push_line(input int line, input bit frame, input int c, input int first_row);
      for (int column = 0; column <= wr_last; column++) begin
        if (column == wr_last && wr_gap[line] > 0)
          push_idle(wr_gap[line]);
        push_chunk(column, line, frame, c, first_row);
      end
    endfunction

    static task automatic ring_wait_until(input longint t);
      if (ing_next_slot() > t)
        fail($sformatf("bench writer late by %0d cycles", ing_next_slot() - t));
      if (ing_next_slot() < t)
        push_idle(int'(t - ing_next_slot()));
    endtask

    static function automatic int ring_line_cycles();
      return (wr_last + 1) * CHUNK_WORDS;
    endfunction

    // Sends lines first..last of a frame, line l starting at
    // start + (l - first) * period, with the frame flag on line first when
    // frame is set.
    static task automatic write_lines(input int first, input int last, input longint start, input int period,
                               input bit frame, input int c, input int first_row);
      for (int l = first; l <= last; l++) begin
        if (writer_abort)
          return;
        ring_wait_until(start + longint'(l - first) * period);
        if (writer_abort)
          return;
        push_line(l, frame && l == first, c, first_row);
      end
    endtask

    static task automatic writer_drain();
      while (ing_queue.size() != 0)
        nap();
      @(posedge clk_fast);
    endtask

    // Returns the first start at or after `earliest` at which these lines keep
    // their row completions and the frame start out of the decision windows of
    // the running panel.
    static function automatic longint plan_write(input longint earliest, input int first, input int last, input int period,
                                          input int sh, input bit rows_matter);
      longint start;
      bit clear;
      start = earliest;
      for (int attempt = 0; attempt < 4000; attempt++) begin
        clear = 1'b1;
        if (first == 0 && near_decision(start + CHUNK_WORDS * int'(tile_column) + 1, rows_matter))
          clear = 1'b0;
        for (int l = first; l <= last && clear; l++)
          if ((l + 1) % sh == 0 && near_decision(start + longint'(l - first) * period + ring_line_cycles() + wr_gap[l], rows_matter))
            clear = 1'b0;
        if (clear)
          return start;
        start += 8;
      end
      fail("bench: no clear start for a frame write");
      return earliest;
    endfunction

    // Writes a whole frame at the ring rate, clear of the panel's frame
    // decisions, and waits until its last word is on the ring.
    static task automatic write_frame(input int c, input int first_row);
      longint start;
      int lines;
      lines = pps_ph(model_active[0]);
      start = plan_write(cycle + 64, 0, lines - 1, ring_line_cycles(), case_sh[c], 1'b0);
      write_lines(0, lines - 1, start, ring_line_cycles(), 1'b1, c, first_row);
      writer_drain();
    endtask

    // RESETS
    static task automatic functional_reset(input int length, input longint at);
      @(posedge clk_fast);
      rst_length = length;
      rst_assert_at = (at > cycle) ? at : cycle + 1;
      while (!(rst_left == 0 && rst_n && rst_release > rst_assert_at))
        nap();
      @(posedge clk_fast);
    endtask

    static task automatic wait_locked();
      int guard;
      guard = 0;
      while (!locked && guard < 500) begin
        nap();
        guard++;
      end
      @(posedge clk_fast);
      if (!locked) begin
        fail("the pixel ring never settled after reset");
        $display("BENCH FAIL");
        $finish;
      end
      ing_hold = 1'b0;
      @(posedge clk_fast);
    endtask

    // Both resets with the straps changed while they are held, which stands
    // for a power cycle of the tile.
    static task automatic power_up(input int column);
      writer_abort = 1'b1;
      probe_rows = 1'b0;
      model_guard = 1'b1;
      for (int l = 0; l < MAX_LINES; l++)
        wr_gap[l] = 0;
      fork
        ring_reset(6);
        begin
          @(posedge clk_fast);
          rst_length = 160;
          rst_assert_at = cycle + 1;
          while (rst_n || ring_rst_n)
            @(posedge clk_fast);
          column_request = column;
          while (!rst_n)
            nap();
        end
      join
      wait_locked();
      writer_abort = 1'b0;
      for (int i = 0; i < 16; i++)
        model_active[i] = pps_reset(i);
      model_active_known = 1'b1;
      wr_last = 23;
    endtask

    static task automatic start_run(input string name, input real limit_us);
      run_name = name;
      fork
        begin
          #(limit_us * 1000.0);
          $display("ERROR %s: watchdog after %0.1f us", name, limit_us);
          $display("BENCH FAIL watchdog");
          $finish;
        end
      join_none
    endtask

    static task automatic finish_run();
      $display("checked %0d ingress words, %0d pixel ring words, %0d own slots, %0d register packets",
               ing_words_checked, pix_words_checked, own_slots_checked, ring_packets_checked);
      if (error_count == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors", error_count);
      end
      $finish;
    endtask

    // RUN HELPERS
    // Writes the parameter set of case c, with the geometry and last column
    // replaced where the arguments are not negative.
    static task automatic program_set(input int c, input int geometry, input int last_column);
      logic [31:0] value;
      load_case(c);
      for (int i = 0; i < 16; i++) begin
        value = pps_mem[c * 16 + i];
        if (i == 0 && geometry >= 0)
          value = 32'(geometry);
        if (i == 15 && last_column >= 0)
          value = 32'(last_column);
        reg_write(8'h10 + 8'(i), value);
      end
    endtask

    static function automatic longint frame_at(input int n);
      return seq_frame_at + longint'(n) * seq_frame_len * 4;
    endfunction

    static function automatic longint frame_cycles();
      return longint'(seq_frame_len) * 4;
    endfunction

    static function automatic longint row_check_at(input longint frame, input int row);
      return frame + longint'(row * seq_sh + 1) * seq_period * 4;
    endfunction

    // Start of a writer whose row 0 completes at `done`.
    static function automatic longint start_for(input longint done, input int period, input int sh);
      return done - longint'(sh - 1) * period - ring_line_cycles();
    endfunction

    static task automatic finish_frame(input longint frame);
      int done;
      while (seq_frame_at < frame && seq_on)
        nap();
      if (seq_frame_at != frame)
        fail($sformatf("bench: panel frame at %0d never started (now %0d)", frame, seq_frame_at));
      done = frames_done;
      while (frames_done == done && seq_on)
        nap();
      @(posedge clk_fast);
    endtask

    // Scenario check on the model's account of the last panel frame: rows
    // first..last come from case c starting at its slice row `source_row`,
    // or are black for c < 0.
    static function automatic void expect_rows(input string what, input int first, input int last, input int c, input int source_row);
      for (int r = first; r <= last; r++) begin
        if (c < 0) begin
          if (last_kind[r] != KIND_BLACK)
            fail($sformatf("scenario %s: row %0d expected black, model has kind %0d", what, r, last_kind[r]));
        end else if (last_kind[r] != KIND_EXACT || last_source[r] != source_of(c, (source_row + r) % (case_ph[c] / case_sh[c]))) begin
          fail($sformatf("scenario %s: row %0d expected source %0d, model has %0d (kind %0d)", what, r,
                         source_of(c, (source_row + r) % (case_ph[c] / case_sh[c])), last_source[r], last_kind[r]));
        end
      end
    endfunction

    static function automatic void expect_underruns(input string what, input int expected);
      if (model_underruns != expected)
        fail($sformatf("scenario %s: %0d underruns in the model, intended %0d", what, model_underruns, expected));
    endfunction

    static task automatic measure_latencies();
      ring_item_t item;
      @(posedge clk_fast);
      item = idle_item();
      item.valid = 1'b1;
      item.start = 1'b0;
      item.column = 5'((int'(tile_column) + 11) % 24);
      item.data = $urandom | 32'h1;
      ing_probe_data = item.data;
      ing_probe_sent = ing_next_slot();
      ing_probe_latency = -1;
      ing_push(item);
      pix_probe_latency = -1;
      pix_probe_request = 1'b1;
      fast_cycles(80);
      if (ing_probe_latency < 0 || pix_probe_latency < 0)
        fail("latency probes were not seen at the outputs");
    endtask

    static task automatic ring_burst(input int count, input logic [7:0] address, input logic [31:0] expected);
      int answered;
      answered = 0;
      for (int i = 0; i <= count; i++) begin
        if (i < count)
          ring_post_packet(ring_packet(1'b0, tile_column, address, $urandom));
        else
          @(posedge ring_clk);
        @(negedge ring_clk);
        if (i > 0 && reg_out_valid === 1'b1) begin
          answered++;
          if (reg_out_data !== expected)
            fail($sformatf("back-to-back read %0d of 0x%02h gives %h, expected %h", i - 1, address, reg_out_data, expected));
        end
      end
      if (answered != count)
        fail($sformatf("%0d of %0d back-to-back reads answered", answered, count));
    endtask

    // Waits for the injector to finish after the frame that takes the error.
    static task automatic expect_inject_done();
      logic [31:0] value;
      for (int i = 0; i < 200; i++) begin
        reg_read(R_ECC_INJECT, value);
        if (!value[31])
          break;
      end
      if (value[31])
        fail("ECC_INJECT arm still set after a frame was written");
      wait_quiet_status();
      reg_expect(R_STATUS, 32'h0, 32'h8, "inject_busy after the injection");
    endtask

    // Reads back the active set through its effect: rows 0 and 2 of the frame
    // hold slices coded with the set in `old_case`, row 1 a slice coded with
    // the set in `new_case`. Returns 0 for the old set, 1 for the new one.
    static task automatic probe_active_set(input int old_case, input int new_case, input string what, output int which);
      longint frame;
      probe_rows = 1'b1;
      for (int r = 0; r < MAX_ROWS; r++) begin
        probe_a[r] = source_of(old_case, r);
        probe_b[r] = source_of(new_case, r);
      end
      write_frame_hybrid(old_case, new_case);
      frame = frame_at(1);
      finish_frame(frame);
      if (last_hit_a[0] && last_hit_a[2] && !last_hit_b[1])
        which = 0;
      else if (last_hit_b[1] && !last_hit_a[0] && !last_hit_a[2])
        which = 1;
      else begin
        which = -1;
        fail($sformatf("%s: the stored frame decodes as neither set (rows old %b%b%b, new %b%b%b)", what,
                       last_hit_a[0], last_hit_a[1], last_hit_a[2], last_hit_b[0], last_hit_b[1], last_hit_b[2]));
      end
      for (int i = 0; i < 16; i++) begin
        model_active[i] = pps_mem[((which == 1) ? new_case : old_case) * 16 + i];
        if (i == 15)
          model_active[i] = commit_set[15];
        buf_pps[model_n][i] = model_active[i];
      end
      model_active_known = 1'b1;
      buf_pps_known[model_n] = 1'b1;
      probe_rows = 1'b0;
    endtask

    // Frame of three slice rows: rows 0 and 2 from old_case, row 1 from new_case.
    static task automatic write_frame_hybrid(input int old_case, input int new_case);
      longint start;
      start = plan_write(cycle + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
      write_lines(0, 7, start, ring_line_cycles(), 1'b1, old_case, 0);
      write_lines(8, 15, start + 8 * ring_line_cycles(), ring_line_cycles(), 1'b0, new_case, 0);
      write_lines(16, 23, start + 16 * ring_line_cycles(), ring_line_cycles(), 1'b0, old_case, 0);
      writer_drain();
    endtask

    // Sends COMMIT and pulls ring_rst_n low `delay` ring cycles after the
    // cycle that carries it, for `length` cycles.
    static task automatic commit_with_ring_reset(input int delay, input int length);
      for (int i = 0; i < 16; i++)
        commit_set[i] = staged[i];
      ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
      repeat (delay) @(posedge ring_clk);
      ring_pin_post = 1'b0;
      repeat (length) @(posedge ring_clk);
      ring_pin_post = 1'b1;
      staged_reset();
      repeat (4) @(posedge ring_clk);
      wait_commit_idle();
    endtask

    // WORKLOAD
    // The full 1080-line case is shown while it is written at the ring rate
    // with all 24 columns, which keeps the frame store, the decoder and both
    // rings busy for a whole panel frame. A one-row warm-up frame first gives
    // the tile its line period. The panel line (96 clk_qtr cycles) is a
    // little longer than a ring line (360 clk_fast cycles), so the writer
    // stays ahead.
    static task automatic run_workload();
      logic [31:0] capability;
      logic [31:0] cycles_value;
      int per_line;
      longint start;
      start_run("workload", 1200.0);
      power_up(0);
      program_set(FULL, (8 << 16) | 8, -1);
      commit(1'b1);
      reg_read(R_CAPABILITY, capability);
      per_line = (capability[1:0] == 2'd3) ? 27 : (capability[1:0] == 2'd2) ? 54 : 80;
      measure_latencies();
      panel_start(96, 128);
      panel_stop();
      reg_write(R_GEOMETRY, pps_mem[FULL * 16]);
      commit(1'b1);
      start = ing_next_slot() + 16;
      write_lines(0, 1079, start, ring_line_cycles(), 1'b1, FULL, 0);
      until_cycle(start + 8 * ring_line_cycles() + 420);
      panel_start(96, 128);
      finish_frame(seq_frame_at);
      expect_rows("workload", 0, 134, FULL, 0);
      check_counters("workload");
      reg_read(R_DECODE_CYCLES, cycles_value);
      if (int'(cycles_value[15:8]) < per_line || cycles_value[7:0] > cycles_value[15:8])
        fail($sformatf("DECODE_CYCLES %h with %0d cycles a line", cycles_value, per_line));
      if (int'(cycles_value[31:16]) < int'(cycles_value[15:8]) || int'(cycles_value[31:16]) >= 2 * seq_period)
        fail($sformatf("DECODE_CYCLES gives %0d cycles from fsync_line to a complete line", cycles_value[31:16]));
      if (own_slots_checked < 1080 * TILE_SLOTS)
        fail($sformatf("only %0d own slots checked", own_slots_checked));
      $display("FIGURE line_cycles %0d", cycles_value[15:8]);
      $display("FIGURE ingress_latency %0d", ing_probe_latency);
      $display("FIGURE pixel_latency %0d", pix_probe_latency);
      finish_run();
    endtask

    // REPLAY
    // Short pictures with one column on the ring (LAST_COLUMN 0), so that a
    // whole frame takes 360 clk_fast cycles, at the shortest line period for
    // column 0 (84 clk_qtr cycles, 336 clk_fast cycles). Writers are paced
    // per line: FAST rows complete well ahead of the panel, EXACT at the
    // panel's line rate, SLOW at half of it. Frames are built from rotated
    // slice rows of the short cases so that every frame differs row by row.
    localparam int FAST = 250;
    localparam int EXACT = 336;
    localparam int SLOW = 672;

    static task automatic replay_writer(input longint base);
      longint length;
      longint start;
      length = frame_cycles();

      // first frame after reset, falling behind (frame 1)
      start = plan_write(start_for(base + length - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
      write_lines(0, 7, start, FAST, 1'b1, SHORT_B, 0);
      start = plan_write(row_check_at(base + length, 1) + 400, 8, 23, CHUNK_WORDS, 8, 1'b1);
      write_lines(8, 23, start, CHUNK_WORDS, 1'b0, SHORT_B, 0);

      // slow writer, refused in frame 3 and taken in frame 4 with two rows of lead
      start = plan_write(start_for(base + 3 * length - 1100, SLOW, 8), 0, 23, SLOW, 8, 1'b1);
      write_lines(0, 23, start, SLOW, 1'b1, SHORT_C, 0);

      // writer at exactly the panel rate (frame 5)
      start = plan_write(start_for(base + 5 * length - 1100, EXACT, 8), 0, 23, EXACT, 8, 1'b1);
      write_lines(0, 23, start, EXACT, 1'b1, SHORT_A, 1);

      // writer that stalls after one row (frame 6)
      start = plan_write(start_for(base + 6 * length - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
      write_lines(0, 7, start, FAST, 1'b1, SHORT_B, 2);
      start = plan_write(row_check_at(base + 6 * length, 1) + 400, 8, 23, CHUNK_WORDS, 8, 1'b1);
      write_lines(8, 23, start, CHUNK_WORDS, 1'b0, SHORT_B, 2);

      // displayed frame abandoned after one row (frame 8), the next frame slow
      start = plan_write(start_for(base + 8 * length - 1100, FAST, 8), 0, 9, FAST, 8, 1'b1);
      write_lines(0, 9, start, FAST, 1'b1, SHORT_C, 1);
      start = plan_write(base + 8 * length + 300, 0, 23, SLOW, 8, 1'b1);
      write_lines(0, 23, start, SLOW, 1'b1, SHORT_A, 0);

      // displayed frame abandoned after two rows (frame 11)
      start = plan_write(start_for(base + 11 * length - 1100, FAST, 8), 0, 17, FAST, 8, 1'b1);
      write_lines(0, 17, start, FAST, 1'b1, SHORT_C, 2);
      start = plan_write(start + 18 * FAST + 64, 0, 23, SLOW, 8, 1'b1);
      write_lines(0, 23, start, SLOW, 1'b1, SHORT_B, 1);
    endtask

    // Slices of 16 lines take the whole rate buffer, so after a fallback at
    // row 1 the words of row 2 are fetched line by line. Four frames written
    // at the ring rate right after the fallback would overwrite them if the
    // writer took the fallback buffer.
    static task automatic replay_fallback_buffer();
      longint start;
      longint frame;
      functional_reset(8, cycle + 100);
      wait_locked();
      program_set(TALL, -1, 0);
      commit(1'b1);
      panel_start(short_period(), 128);
      start = plan_write(ing_next_slot() + 64, 0, 47, CHUNK_WORDS, 16, 1'b0);
      write_lines(0, 47, start, CHUNK_WORDS, 1'b1, TALL, 0);
      frame = frame_at(1);
      start = plan_write(start_for(frame - 1100, FAST, 16), 0, 15, FAST, 16, 1'b1);
      write_lines(0, 15, start, FAST, 1'b1, TALL, 1);
      start = row_check_at(frame, 1) + 400;
      for (int k = 0; k < 4; k++) begin
        write_lines(0, 47, start, CHUNK_WORDS, 1'b1, TALL, 2 - k % 2);
        start += 48 * CHUNK_WORDS + 30;
      end
      finish_frame(frame);
      expect_rows("fallback buffer kept", 0, 0, TALL, 1);
      expect_rows("fallback buffer kept", 1, 2, TALL, 0);
      finish_frame(frame + frame_cycles());
      expect_rows("after the fallback", 0, 2, TALL, 1);
      check_counters("fallback buffer kept");
    endtask

    // Read-while-written tests with slices of 16 lines and two rows written,
    // where (picture - slice) x lines is 1,024. The first frame is written at
    // once and taken. The second writes its rows so slowly that T_L passes
    // 2^17 clk_fast cycles, and is refused while its second row is the last.
    localparam int CRAWL = 4516;

    static task automatic replay_long_rows();
      longint start;
      longint frame;
      int underruns;
      underruns = model_underruns;

      // two rows at once, taken with row 2 on time
      frame = frame_at(1);
      while (start_for(frame - 1100, FAST, 32) < ing_next_slot() + 64)
        frame += frame_cycles();
      start = plan_write(start_for(frame - 1100, FAST, 32), 0, 31, FAST, 16, 1'b1);
      write_lines(0, 31, start, FAST, 1'b1, TALL, 2);
      start = plan_write(row_check_at(frame, 1) + 400, 32, 47, CHUNK_WORDS, 16, 1'b1);
      write_lines(32, 47, start, CHUNK_WORDS, 1'b0, TALL, 2);
      finish_frame(frame);
      expect_rows("two rows of 16 lines taken", 0, 2, TALL, 2);
      expect_underruns("two rows of 16 lines taken", underruns);

      // two rows after more than 2^17 cycles, refused
      start = plan_write(ing_next_slot() + 64, 0, 31, CRAWL, 16, 1'b1);
      write_lines(0, 31, start, CRAWL, 1'b1, TALL, 1);
      frame = frame_at(1);
      while (frame < start + 31 * CRAWL + ring_line_cycles() + 1100)
        frame += frame_cycles();
      finish_frame(frame);
      expect_rows("two rows after 2^17 cycles refused", 0, 2, TALL, 2);
      start = plan_write(ing_next_slot() + 64, 32, 47, CHUNK_WORDS, 16, 1'b1);
      write_lines(32, 47, start, CHUNK_WORDS, 1'b0, TALL, 1);
      frame = frame_at(1);
      while (frame < start + 16 * CHUNK_WORDS + 1100)
        frame += frame_cycles();
      finish_frame(frame);
      expect_rows("slow frame complete", 0, 2, TALL, 1);
      expect_underruns("slow frame complete", underruns);
      check_counters("long row times");
    endtask

    // A writer at 650 cycles a line is sampled with 34 lines of slices of 16
    // written. The acceptance test takes the 32 lines and the time of the last
    // whole row and passes by about 7%, where the same test at line 30 would
    // refuse the frame. The frame is then shown from row 0.
    localparam int STEADY = 650;

    static task automatic replay_between_rows();
      longint start;
      longint frame;
      int underruns;
      underruns = model_underruns;
      frame = frame_at(1);
      start = -1;
      while (start < 0) begin
        if (frame - 34 * STEADY - ring_line_cycles() >= ing_next_slot() + 64) begin
          start = plan_write(frame - 34 * STEADY - ring_line_cycles(), 0, 47, STEADY, 16, 1'b1);
          if (start + 31 * STEADY + ring_line_cycles() > frame - 2 * STEADY)
            start = -1;
        end
        if (start < 0)
          frame += frame_cycles();
      end
      write_lines(0, 47, start, STEADY, 1'b1, TALL, 0);
      finish_frame(frame);
      expect_rows("two rows at the sample, between rows", 0, 2, TALL, 0);
      expect_underruns("two rows at the sample, between rows", underruns);
      check_counters("two rows at the sample, between rows");
    endtask

    static task automatic run_replay();
      longint base;
      longint start;
      start_run("replay", 1200.0);
      power_up(0);
      program_set(SHORT_A, -1, 0);
      commit(1'b1);
      panel_start(short_period(), 128);

      // first frame after reset, read while written and on time
      start = plan_write(start_for(frame_at(1) - 1100, FAST, 8), 0, 23, FAST, 8, 1'b1);
      write_lines(0, 23, start, FAST, 1'b1, SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("first frame on time", 0, 2, SHORT_A, 0);
      expect_underruns("first frame on time", 0);
      check_counters("first frame on time");

      // functional reset alone in mid-replay
      functional_reset(8, cycle + 3000);
      wait_locked();
      commit(1'b1);
      panel_start(short_period(), 128);
      base = seq_frame_at;
      fork
        replay_writer(base);
      join_none

      finish_frame(base + frame_cycles());
      expect_rows("first frame behind", 0, 0, SHORT_B, 0);
      expect_rows("first frame behind", 1, 2, -1, 0);
      expect_underruns("first frame behind", 1);
      check_counters("first frame behind");

      finish_frame(base + 3 * frame_cycles());
      expect_rows("slow writer refused", 0, 2, SHORT_B, 0);
      finish_frame(base + 4 * frame_cycles());
      expect_rows("slow writer taken with its lead", 0, 2, SHORT_C, 0);
      expect_underruns("slow writer", 1);

      finish_frame(base + 5 * frame_cycles());
      expect_rows("writer at the panel rate", 0, 2, SHORT_A, 1);
      expect_underruns("writer at the panel rate", 1);

      finish_frame(base + 6 * frame_cycles());
      expect_rows("stalled writer", 0, 0, SHORT_B, 2);
      expect_rows("stalled writer", 1, 2, SHORT_A, 1);
      expect_underruns("stalled writer", 2);
      check_counters("stalled writer");

      finish_frame(base + 8 * frame_cycles());
      expect_rows("abandoned at row 1", 0, 0, SHORT_C, 1);
      expect_rows("abandoned at row 1", 1, 2, SHORT_B, 2);
      expect_underruns("abandoned at row 1", 3);
      finish_frame(base + 10 * frame_cycles());
      expect_rows("frame after the first abandon", 0, 2, SHORT_A, 0);

      finish_frame(base + 11 * frame_cycles());
      expect_rows("abandoned at row 2", 0, 1, SHORT_C, 2);
      expect_rows("abandoned at row 2", 2, 2, SHORT_A, 0);
      expect_underruns("abandoned at row 2", 4);
      check_counters("abandoned at row 2");

      replay_fallback_buffer();
      replay_long_rows();
      replay_between_rows();
      finish_run();
    endtask

    // COLUMNS
    // One trial frame reads a frame while it is written. Its rows 1 to 7 are
    // completed by the chunk of column LAST_COLUMN ending offsets[r] cycles
    // after the drive of that row's first fsync_line, with 600 idle cycles
    // before that chunk, so this tile's own chunk of the line has long passed.
    // Returns the first row taken from the fallback frame (8 when none).

    // Row 0 of the next trial's frame (content `next`) is written before this
    // trial frame ends when next is not negative.
    static task automatic alignment_trial(input longint frame, input int content, input int fallback_content, input int next,
                                   output int switched);
      longint start;
      longint target;
      for (int r = 1; r < 8; r++) begin
        target = row_check_at(frame, r) + trial_offsets[r];
        wr_gap[8 * r + 7] = 600;
        start = target - ring_line_cycles() - 600;
        write_lines(8 * r, 8 * r + 6, start - 7 * ring_line_cycles(), ring_line_cycles(), 1'b0, FULL, 8 * content);
        write_lines(8 * r + 7, 8 * r + 7, start, ring_line_cycles(), 1'b0, FULL, 8 * content);
        wr_gap[8 * r + 7] = 0;
      end
      if (next >= 0)
        alignment_first_row(frame + frame_cycles(), next);
      for (int r = 0; r < 8; r++) begin
        probe_a[r] = source_of(FULL, 8 * content + r);
        probe_b[r] = source_of(FULL, 8 * fallback_content + r);
      end
      finish_frame(frame);
      switched = 8;
      for (int r = 7; r >= 0; r--)
        if (!last_hit_a[r])
          switched = r;
      for (int r = 0; r < 8; r++)
        if ((r < switched && !last_hit_a[r]) || (r >= switched && !last_hit_b[r]))
          fail($sformatf("trial at column %0d: row %0d is neither the frame being written nor the fallback (switch at row %0d)",
                         tile_column, r, switched));
      if (switched == 0)
        fail($sformatf("trial at column %0d: the frame being written was not taken at fsync_frame", tile_column));
    endtask

    static task automatic alignment_first_row(input longint frame, input int content);
      longint start;
      start = frame - 1500 - 8 * ring_line_cycles();
      if (start < ing_next_slot() + 16)
        start = ing_next_slot() + 16;
      write_lines(0, 7, start, ring_line_cycles(), 1'b1, FULL, 8 * content);
    endtask

    // Row 0 of a frame of content `content` ends `offset` cycles after the
    // drive of fsync_frame at `frame`, and rows 1 to 7 follow at the ring rate.
    static task automatic frame_sample_write(input longint frame, input int content, input int offset);
      longint target;
      target = frame + offset;
      wr_gap[7] = 600;
      write_lines(0, 6, target - 600 - 8 * ring_line_cycles(), ring_line_cycles(), 1'b1, FULL, 8 * content);
      write_lines(7, 7, target - 600 - ring_line_cycles(), ring_line_cycles(), 1'b0, FULL, 8 * content);
      wr_gap[7] = 0;
      write_lines(8, 63, target, ring_line_cycles(), 1'b0, FULL, 8 * content);
    endtask

    // fsync_frame is sampled on the same cycle as fsync_line. Row 0 of a new
    // frame that ends one cycle before the row threshold makes the frame a
    // candidate, which is taken. The next frame's row 0 ends on the threshold,
    // so that frame is no candidate and the one before stays on the panel.
    // `frame` is the panel frame now running.
    static task automatic frame_sample_trials(input longint frame, input int threshold, input int content);
      for (int r = 0; r < 8; r++) begin
        probe_a[r] = source_of(FULL, 8 * content + r);
        probe_b[r] = source_of(FULL, 8 * (1 - content) + r);
      end
      frame_sample_write(frame + frame_cycles(), content, threshold - 1);
      frame_sample_write(frame + 2 * frame_cycles(), 1 - content, threshold);
      finish_frame(frame + frame_cycles());
      for (int r = 0; r < 8; r++)
        if (!last_hit_a[r] || last_hit_b[r])
          fail($sformatf("row 0 ending at fsync_frame + %0d: row %0d is not from the new frame", threshold - 1, r));
      finish_frame(frame + 2 * frame_cycles());
      for (int r = 0; r < 8; r++)
        if (!last_hit_a[r] || last_hit_b[r])
          fail($sformatf("row 0 ending at fsync_frame + %0d: row %0d is not from the frame before", threshold, r));
    endtask

    static task automatic alignment_setup(input int column);
      power_up(column);
      program_set(FULL, (64 << 16) | 8, 23);
      commit(1'b1);
      wr_last = 23;
      model_guard = 1'b0;
      probe_rows = 1'b1;
      panel_start(124, 128);
      write_lines(0, 63, ing_next_slot() + 16, ring_line_cycles(), 1'b1, FULL, 8);
      alignment_first_row(frame_at(1), 0);
    endtask

    static task automatic run_columns();
      longint frame;
      int low;
      int high;
      int switched;
      int trials;
      int threshold;
      logic [31:0] value;
      bit seen;
      start_run("columns", 1600.0);

      // back-to-back chunks of this column at the peak ring rate
      power_up(0);
      program_set(SHORT_A, -1, 0);
      commit(1'b1);
      wr_last = 0;
      panel_start(short_period(), 128);
      begin
        longint start;
        start = plan_write(ing_next_slot() + 200, 0, 71, CHUNK_WORDS, 8, 1'b0);
        write_lines(0, 23, start, CHUNK_WORDS, 1'b1, SHORT_A, 0);
        write_lines(0, 23, start + 24 * CHUNK_WORDS, CHUNK_WORDS, 1'b1, SHORT_B, 0);
        write_lines(0, 23, start + 48 * CHUNK_WORDS, CHUNK_WORDS, 1'b1, SHORT_C, 0);
      end
      writer_drain();
      frame = frame_at(1);
      finish_frame(frame);
      expect_rows("peak rate", 0, 2, SHORT_C, 0);
      check_counters("peak rate");

      // the frame being shown is written at the peak rate after its first row
      begin
        longint start;
        frame = frame_at(2);
        start = plan_write(start_for(frame - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
        write_lines(0, 7, start, FAST, 1'b1, SHORT_A, 0);
        start = plan_write(frame + 720, 8, 23, CHUNK_WORDS, 8, 1'b1);
        write_lines(8, 23, start, CHUNK_WORDS, 1'b0, SHORT_A, 0);
        finish_frame(frame);
        expect_rows("read while written at the peak rate", 0, 2, SHORT_A, 0);
        expect_underruns("read while written at the peak rate", 0);
      end

      // sequence numbers wrap from 255 to 1
      begin
        longint start;
        start = ing_next_slot() + 64;
        for (int f = 0; f < 258; f++) begin
          start = plan_write(start, 0, 23, CHUNK_WORDS, 8, 1'b0);
          write_lines(0, 23, start, CHUNK_WORDS, 1'b1, (f % 2 == 0) ? SHORT_B : SHORT_C, 0);
          start += 24 * CHUNK_WORDS;
        end
        writer_drain();
        if (model_seq != 7)
          fail($sformatf("bench: sequence number %0d after 262 frames", model_seq));
        finish_frame(frame_at(1));
        expect_rows("after 262 frames", 0, 2, SHORT_C, 0);
        check_counters("after 262 frames");
      end

      // LAST_COLUMN taken from the first of two commits, the second one sent
      // while commit_busy is still set
      reg_write(R_LAST_COLUMN, 32'd7);
      for (int i = 0; i < 16; i++)
        commit_set[i] = staged[i];
      ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
      ring_post_packet(ring_packet(1'b1, tile_column, R_LAST_COLUMN, 32'd12));
      ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
      @(negedge ring_clk);
      staged_write(R_LAST_COLUMN, 32'd12);
      wait_commit_idle();
      @(posedge clk_fast);
      void'(model_commit());
      reg_expect(R_LAST_COLUMN, 32'd12, 32'hFFFF_FFFF, "staged LAST_COLUMN");
      wr_last = 7;
      write_frame(SHORT_B, 0);
      finish_frame(frame_at(1));
      expect_rows("last column 7", 0, 2, SHORT_B, 0);
      check_counters("last column 7");

      // decisions sampled 3 * tile_column cycles after the fsync pulse
      alignment_setup(0);
      low = -600;
      high = 900;
      trials = 0;
      frame = frame_at(1);
      while (high - low > 1 && trials < 6) begin
        for (int r = 1; r < 8; r++) begin
          trial_offsets[r] = (high - low >= 8) ? low + r * (high - low) / 8 : ((low + r < high) ? low + r : high);
        end
        alignment_trial(frame, trials % 2, 1 - trials % 2, 1 - trials % 2, switched);
        if (switched > 1)
          low = trial_offsets[switched - 1];
        if (switched < 8)
          high = trial_offsets[switched];
        trials++;
        frame += frame_cycles();
      end
      threshold = high;
      if (low == -600 || high == 900 || high - low != 1)
        fail($sformatf("decision threshold at column 0 not bracketed (%0d to %0d)", low, high));
      $display("column 0: a row counts when the chunk of LAST_COLUMN ends before fsync_line + %0d cycles", threshold - 1);
      frame_sample_trials(frame, threshold, 1 - (trials - 1) % 2);
      for (int column = 1; column <= 2; column++) begin
        alignment_setup(column);
        for (int r = 1; r < 8; r++)
          trial_offsets[r] = threshold + 3 * column - 4 + r;
        alignment_trial(frame_at(1), 0, 1, -1, switched);
        if (switched != 4)
          fail($sformatf("column %0d: first late row %0d with offsets %0d to %0d, expected row 4 (column 0 threshold %0d plus %0d)",
                         column, switched, trial_offsets[1], trial_offsets[7], threshold, 3 * column));
      end
      model_guard = 1'b1;
      finish_run();
    endtask

    // COMMIT AGAINST THE FIRST FRAME START
    // After a functional reset, a commit with another geometry is taken up to
    // the clk_half cycle in which the first frame start is handled, and that
    // frame copies the set active after it. Each trial resets, sends COMMIT on
    // a ring_clk edge at one fixed phase of clk_fast and of the divided clocks,
    // and starts an 8-line frame `offset` cycles after that edge. The committed
    // picture has 8 lines and the reset set 1080, so the frame completes if and
    // only if the commit was taken.
    static task automatic commit_race_trial(input int offset, inout int phase, output bit rejected, output bit completed);
      int length;
      longint at;
      longint post;
      logic [31:0] status;
      logic [31:0] counts;

      // the reset sequence ends on a multiple of 500 cycles
      length = 8;
      at = cycle + 100;
      while ((at + length + 1 + end_delay) % 500 != 0)
        at++;
      functional_reset(length, at);
      wait_locked();

      // 34 ring_clk cycles are exactly 500 clk_fast cycles at the bench's
      // periods, so COMMIT goes out one such span after an edge of the phase
      // found in the first trial, and the frame is queued before that edge
      @(posedge ring_clk);
      while (phase >= 0 && (cycle - seq_end) % 500 != phase)
        @(posedge ring_clk);
      phase = int'((cycle - seq_end) % 500);
      post = cycle + 500;
      write_lines(0, 7, post + offset, ring_line_cycles(), 1'b1, SHORT_A, 0);
      repeat (34) @(posedge ring_clk);
      if (cycle != post)
        fail($sformatf("bench: COMMIT edge at cycle %0d, planned for %0d", cycle, post));
      ring_post = ring_packet(1'b1, tile_column, R_COMMIT, 32'h1);
      ring_posted = 1'b1;

      writer_drain();
      wait_commit_idle();
      wait_quiet_status();
      reg_read(R_STATUS, status);
      reg_read(R_FRAME_COUNTS, counts);
      rejected = status[1];
      completed = counts[15:0] != 16'h0;
      if (rejected)
        reg_write(R_STATUS, 32'h2);
    endtask

    static task automatic commit_race_sweep(input int first, input int last);
      int phase;
      int taken;
      int refused;
      bit rejected;
      bit completed;
      string verdict;
      phase = -1;
      taken = 0;
      refused = 0;
      program_set(SHORT_A, (8 << 16) | 8, 23);
      for (int offset = first; offset <= last; offset++) begin
        commit_race_trial(offset, phase, rejected, completed);
        if (rejected) begin
          verdict = "rejected";
          refused++;
        end else begin
          verdict = "taken";
          taken++;
        end
        if (completed)
          $display("frame start %0d cycles after COMMIT: commit %s, frame complete", offset, verdict);
        else
          $display("frame start %0d cycles after COMMIT: commit %s, frame incomplete", offset, verdict);
        if (rejected && completed)
          fail($sformatf("frame start %0d cycles after COMMIT: the commit was rejected but the frame completed", offset));
        if (!rejected && !completed)
          fail($sformatf("frame start %0d cycles after COMMIT: the commit was taken but the frame kept the old picture height", offset));
      end
      if (taken == 0 || refused == 0)
        fail($sformatf("bench: frame starts %0d to %0d cycles after COMMIT do not cross the commit", first, last));
    endtask

    // PARAMS
    static task automatic run_params();
      longint frame;
      longint start;
      int which;
      start_run("params", 1600.0);
      power_up(1);
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("first short frame", 0, 2, SHORT_A, 0);

      // a new set without a geometry change is taken, and the stored frame
      // keeps decoding with its own copy
      program_set(NOFLAT, -1, -1);
      commit(1'b1);
      finish_frame(frame_at(1));
      expect_rows("replay after a parameter change", 0, 2, SHORT_A, 0);
      write_frame(NOFLAT, 0);
      finish_frame(frame_at(1));
      expect_rows("frame with the new set", 0, 2, NOFLAT, 0);

      // After a fallback the decoder uses the copy of the buffer it falls
      // back to: row 0 comes from a frame with the first set, rows 1 and 2
      // from the stored frame with the second set.
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      frame = frame_at(2);
      start = plan_write(start_for(frame - 1100, 384, 8), 0, 7, 384, 8, 1'b1);
      write_lines(0, 7, start, 384, 1'b1, SHORT_B, 0);
      start = plan_write(row_check_at(frame, 1) + 400, 8, 23, ring_line_cycles(), 8, 1'b1);
      write_lines(8, 23, start, ring_line_cycles(), 1'b0, SHORT_B, 0);
      finish_frame(frame);
      expect_rows("fallback to the other set", 0, 0, SHORT_B, 0);
      expect_rows("fallback to the other set", 1, 2, NOFLAT, 0);
      expect_underruns("fallback to the other set", 1);

      // register ring reset alone in mid-replay
      frame = frame_at(1);
      fast_cycles(6000);
      ring_reset(6);
      reg_expect(R_GEOMETRY, pps_reset(0), 32'hFFFF_FFFF, "GEOMETRY after a register ring reset");
      reg_expect(R_TOOLS, pps_reset(3), 32'hFFFF_FFFF, "TOOLS after a register ring reset");
      reg_expect(R_STATUS, 32'h0, 32'hF, "STATUS after a register ring reset");
      finish_frame(frame);
      expect_rows("replay across a register ring reset", 0, 2, SHORT_B, 0);
      check_counters("after a register ring reset");
      write_frame(SHORT_C, 0);
      finish_frame(frame_at(1));
      expect_rows("frame after a register ring reset", 0, 2, SHORT_C, 0);

      // once a frame has started, a commit with another geometry is refused whole
      program_set(TALL, -1, -1);
      commit(1'b1);
      reg_expect(R_GEOMETRY, pps_mem[TALL * 16], 32'hFFFF_FFFF, "staged GEOMETRY after a refused commit");
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("frame after a refused commit", 0, 2, SHORT_A, 0);
      check_counters("after a refused commit");

      // tall slices after a functional reset; a later set that keeps the
      // geometry leaves the stored frame's copy alone
      functional_reset(8, cycle + 200);
      wait_locked();
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(TALL, 0);
      finish_frame(frame_at(1));
      expect_rows("tall slices", 0, 2, TALL, 0);
      reg_write(R_TOOLS, 32'h0000_0060);
      reg_write(R_RC_START, 32'h0100_0007);
      commit(1'b1);
      finish_frame(frame_at(1));
      expect_rows("tall slices after a parameter change", 0, 2, TALL, 0);
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      finish_frame(frame_at(1));
      expect_rows("tall slices after a refused commit", 0, 2, TALL, 0);
      check_counters("tall slices");

      // register ring reset at each cycle of a commit: the active set is the
      // old one or the whole new one
      functional_reset(8, cycle + 200);
      wait_locked();
      commit(1'b1);
      panel_start(short_period(), 128);
      for (int delay = 0; delay < 5; delay++) begin
        if (model_active[3] != pps_mem[SHORT_A * 16 + 3]) begin
          program_set(SHORT_A, -1, -1);
          commit(1'b1);
        end
        program_set(NOFLAT, -1, -1);
        commit_with_ring_reset(delay, 4);
        probe_active_set(SHORT_A, NOFLAT, $sformatf("register ring reset %0d cycles into a commit", delay), which);
        $display("register ring reset %0d cycles after COMMIT: %s set active", delay, which == 1 ? "new" : "old");
      end
      finish_frame(frame_at(1));
      check_counters("end of params");

      // a commit with another geometry against the first frame start
      commit_race_sweep(-8, 6);
      finish_run();
    endtask

    // GEOMETRY
    static task automatic geometry_write(input logic [31:0] value);
      logic [31:0] previous;
      logic [31:0] status;
      bit legal;
      legal = geometry_legal(value);
      previous = staged[0];
      reg_write(R_GEOMETRY, value);
      reg_expect(R_GEOMETRY, legal ? value & 32'h07FF_07FF : previous, 32'hFFFF_FFFF,
                 $sformatf("GEOMETRY after writing %h", value));
      for (int i = 0; i < 40; i++) begin
        reg_read(R_STATUS, status);
        if (status[0] == !legal)
          break;
      end
      if (status[0] != !legal)
        fail($sformatf("geometry_error is %b after writing GEOMETRY %h", status[0], value));
      if (status[0]) begin
        reg_write(R_STATUS, 32'h0);
        reg_expect(R_STATUS, 32'h1, 32'h1, "geometry_error after writing 0 to it");
        reg_write(R_STATUS, 32'h1);
        reg_expect(R_STATUS, 32'h0, 32'h1, "geometry_error after clearing it");
      end
    endtask

    static task automatic run_geometry();
      int heights [3];
      int cases [3];
      start_run("geometry", 1600.0);
      power_up(5);

      // illegal values leave the staged geometry and set geometry_error
      geometry_write(32'h0018_0000);
      geometry_write(32'h0018_0004);
      geometry_write(32'h0018_000C);
      geometry_write(32'h0018_0010);
      geometry_write(32'h0440_0008);
      geometry_write(32'h07FF_0008);
      geometry_write(32'h0440_0440);
      geometry_write(32'h0030_0018);
      geometry_write(32'h0030_0010);
      geometry_write(32'h0031_0010);
      geometry_write(32'h0438_0438);
      geometry_write(32'h0430_0010);
      geometry_write(32'h0008_0008);

      // short pictures of one, two and three slice rows
      heights = '{8, 16, 24};
      cases = '{SHORT_A, SHORT_B, SHORT_C};
      for (int i = 0; i < 3; i++) begin
        if (i > 0) begin
          functional_reset(8, cycle + 200);
          wait_locked();
        end
        program_set(cases[i], (heights[i] << 16) | 8, -1);
        commit(1'b1);
        panel_start(short_period(), 128);
        write_frame(cases[i], 0);
        finish_frame(frame_at(1));
        expect_rows("short picture", 0, heights[i] / 8 - 1, cases[i], 0);
        finish_frame(frame_at(1));
        expect_rows("short picture repeated", 0, heights[i] / 8 - 1, cases[i], 0);
        check_counters($sformatf("picture of %0d lines", heights[i]));
      end

      // words past the picture height are dropped, and the next frame is stored
      begin
        longint start;
        start = plan_write(ing_next_slot() + 64, 0, 31, ring_line_cycles(), 8, 1'b0);
        write_lines(0, 31, start, ring_line_cycles(), 1'b1, SHORT_A, 0);
        writer_drain();
        finish_frame(frame_at(1));
        expect_rows("picture sent with 8 extra lines", 0, 2, SHORT_A, 0);
        write_frame(SHORT_B, 0);
        finish_frame(frame_at(1));
        expect_rows("frame after the extra lines", 0, 2, SHORT_B, 0);
        check_counters("after a picture with extra lines");
      end

      // an illegal write does not disturb the active set
      geometry_write(32'h0018_0014);
      commit(1'b1);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("after an illegal write and a commit", 0, 2, SHORT_A, 0);
      finish_run();
    endtask

    // ECC
    // Nine injections into one frame, three words in each slice row, armed
    // on every second line once the previous one is done. An arm taken after the own
    // chunk of line l lands in line l + 1 or l + 2, so in the row of line l.
    // Rows 0 and 1 take single errors in data, check and parity bits, row 2
    // double errors within one macro.
    static task automatic ecc_sweep();
      longint start;
      int line;
      int kind;
      logic [31:0] value;
      logic [31:0] inject [9] = '{32'h8000_0007, 32'h8000_0048, 32'h8000_0123,
                                  32'h8000_00AA, 32'h8000_0135, 32'h8000_0110,
                                  32'hC048_0030, 32'hC0E6_00C8, 32'hC09B_0078};
      start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
      write_lines(0, 23, start, ring_line_cycles(), 1'b1, SHORT_B, 1);
      for (int i = 0; i < 9; i++) begin
        line = 8 * (i / 3) + 1 + 2 * (i % 3);
        until_cycle(start + longint'(line) * ring_line_cycles() + 100);
        reg_read(R_ECC_INJECT, value);
        if (value[31])
          fail($sformatf("ECC_INJECT still armed at line %0d of the sweep", line));
        reg_write(R_ECC_INJECT, inject[i]);
        kind = inject[i][30] ? 2 : 1;
        model_inject(model_w, kind, i / 3);
      end
      writer_drain();
      expect_inject_done();
      finish_frame(frame_at(1));
      finish_frame(frame_at(1));
      expect_rows("errors in every macro", 0, 1, SHORT_B, 1);
      check_counters("errors in every macro");
    endtask

    static task automatic run_ecc();
      longint start;
      logic [31:0] value;
      start_run("ecc", 1600.0);
      power_up(2);
      model_ecc_exact = 1'b1;
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);

      // single error in the first code word of a frame
      reg_write(R_ECC_INJECT, 32'h8000_0064);
      reg_expect(R_ECC_INJECT, 32'h8000_0064, 32'hFFFF_FFFF, "ECC_INJECT armed");
      wait_quiet_status();
      reg_expect(R_STATUS, 32'h8, 32'h8, "inject_busy while armed");
      model_pending_inject = 1;
      model_pending_inject_row = 0;
      write_frame(SHORT_A, 0);
      expect_inject_done();
      finish_frame(frame_at(1));
      finish_frame(frame_at(1));
      expect_rows("single error", 0, 2, SHORT_A, 0);
      check_counters("single error");

      // double error in one macro of the first code word: only slice row 0 is damaged
      reg_write(R_ECC_INJECT, 32'hC014_0005);
      model_pending_inject = 2;
      model_pending_inject_row = 0;
      write_frame(SHORT_B, 0);
      expect_inject_done();
      finish_frame(frame_at(1));
      finish_frame(frame_at(1));
      check_counters("double error");

      // single error armed in the middle of a frame write
      start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
      write_lines(0, 11, start, ring_line_cycles(), 1'b1, SHORT_C, 0);
      // write_lines only queues the words. Arm once line 8 is on the ring,
      // because an earlier arm puts the error into the frame's first word
      // while model_w still names the previous frame's buffer.
      until_cycle(start + 8 * ring_line_cycles());
      reg_write(R_ECC_INJECT, 32'h8000_0130);
      model_inject(model_w, 1, 1);
      write_lines(12, 23, start + 12 * ring_line_cycles(), ring_line_cycles(), 1'b0, SHORT_C, 0);
      writer_drain();
      expect_inject_done();
      finish_frame(frame_at(1));
      finish_frame(frame_at(1));
      expect_rows("single error in mid-frame", 0, 2, SHORT_C, 0);
      check_counters("single error in mid-frame");

      ecc_sweep();

      // a stream damaged on the link decodes like the model, slice by slice
      program_set(CORRUPT, -1, -1);
      commit(1'b1);
      write_frame(CORRUPT, 0);
      finish_frame(frame_at(1));
      expect_rows("corrupt slice", 0, 2, CORRUPT, 0);
      reg_read(R_ECC_INJECT, value);
      if (value[31])
        fail("ECC_INJECT armed at the end");
      check_counters("corrupt slice");
      finish_run();
    endtask

    // REGISTERS
    static task automatic run_registers();
      logic [31:0] value;
      logic [31:0] ones;
      int unused [9];
      bit seen;
      start_run("registers", 1200.0);
      power_up(23);

      // reset values
      reg_read(R_CAPABILITY, value);
      if (value[15:8] != VERSION || value[1:0] == 2'd0 || (value & 32'hFFFF_00FC) != 32'h0)
        fail($sformatf("CAPABILITY %h", value));
      reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
      reg_expect(R_ECC_INJECT, 32'h0, 32'hFFFF_FFFF, "ECC_INJECT after reset");
      reg_expect(R_ECC_COUNTS, 32'h0, 32'hFFFF_FFFF, "ECC_COUNTS after reset");
      reg_expect(R_FRAME_COUNTS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNTS after reset");
      reg_expect(R_DISPLAY, 32'h0, 32'hFFFF_FFFF, "DISPLAY after reset");
      reg_expect(R_DECODE_CYCLES, 32'h0, 32'hFFFF_FFFF, "DECODE_CYCLES after reset");
      for (int i = 0; i < 16; i++)
        reg_expect(8'h10 + 8'(i), pps_reset(i), 32'hFFFF_FFFF, "parameter register after reset");

      // unused addresses read 0 and ignore writes
      unused = '{4, 9, 12, 15, 32, 64, 127, 128, 255};
      for (int i = 0; i < 9; i++) begin
        reg_write(8'(unused[i]), 32'hFFFF_FFFF);
        reg_expect(8'(unused[i]), 32'h0, 32'hFFFF_FFFF, "unused address");
      end

      // unused bits read 0, every field takes any value
      for (int i = 1; i < 16; i++) begin
        reg_write(8'h10 + 8'(i), 32'hFFFF_FFFF);
        reg_expect(8'h10 + 8'(i), pps_mask(i), 32'hFFFF_FFFF, "parameter register written with ones");
        reg_write(8'h10 + 8'(i), 32'h0);
        reg_expect(8'h10 + 8'(i), 32'h0, 32'hFFFF_FFFF, "parameter register written with zeros");
        value = $urandom;
        reg_write(8'h10 + 8'(i), value);
        reg_expect(8'h10 + 8'(i), value & pps_mask(i), 32'hFFFF_FFFF, "parameter register written with a random value");
        reg_write(8'h10 + 8'(i), pps_reset(i));
      end
      reg_write(R_ECC_INJECT, 32'h7FFF_FFFF);
      reg_expect(R_ECC_INJECT, 32'h41FF_01FF, 32'hFFFF_FFFF, "ECC_INJECT fields without arm");
      reg_write(R_ECC_INJECT, 32'h0);

      // read-only registers ignore writes
      reg_write(R_CAPABILITY, 32'hFFFF_FFFF);
      reg_read(R_CAPABILITY, value);
      if (value[15:8] != VERSION)
        fail("CAPABILITY changed by a write");
      reg_write(R_ECC_COUNTS, 32'hFFFF_FFFF);
      reg_write(R_FRAME_COUNTS, 32'hFFFF_FFFF);
      reg_write(R_DISPLAY, 32'hFFFF_FFFF);
      reg_write(R_DECODE_CYCLES, 32'hFFFF_FFFF);
      reg_write(R_STATUS, 32'hFFFF_FFFF);
      wait_quiet_status();
      reg_expect(R_ECC_COUNTS, 32'h0, 32'hFFFF_FFFF, "ECC_COUNTS after a write");
      reg_expect(R_FRAME_COUNTS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNTS after a write");
      reg_expect(R_DISPLAY, 32'h0, 32'hFFFF_FFFF, "DISPLAY after a write");
      reg_expect(R_DECODE_CYCLES, 32'h0, 32'hFFFF_FFFF, "DECODE_CYCLES after a write");
      reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after writing ones");

      // packets for other columns pass and change nothing here
      for (int i = 0; i < 12; i++) begin
        logic [4:0] column;
        column = 5'($urandom_range(0, 31));
        if (column == tile_column)
          column = column + 5'd1;
        ring_send(1'b1, column, 8'h10 + 8'($urandom_range(0, 15)), $urandom, seen, value);
        ring_send(1'b0, column, 8'h10 + 8'($urandom_range(0, 15)), $urandom, seen, value);
      end
      for (int i = 0; i < 16; i++)
        reg_expect(8'h10 + 8'(i), pps_reset(i), 32'hFFFF_FFFF, "parameter register after packets for other columns");

      // back-to-back packets
      ring_burst(16, R_GEOMETRY, pps_reset(0));
      ring_burst(8, R_LAST_COLUMN, pps_reset(15));

      // After both resets nothing is committed: a short frame sent without a
      // commit never completes, and once it has started, a commit with another
      // geometry is refused until the next functional reset.
      load_case(SHORT_A);
      wr_last = 23;
      write_lines(0, 23, ing_next_slot() + 16, ring_line_cycles(), 1'b1, SHORT_A, 0);
      writer_drain();
      wait_quiet_status();
      reg_expect(R_FRAME_COUNTS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNTS after a frame sent without a commit");
      reg_expect(R_DISPLAY, 32'h0, 32'hFFFF_FFFF, "DISPLAY after a frame sent without a commit");
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      functional_reset(8, cycle + 100);
      wait_locked();
      commit(1'b1);
      write_frame(SHORT_A, 0);
      wait_quiet_status();
      reg_expect(R_FRAME_COUNTS, 32'h1, 32'hFFFF_FFFF, "FRAME_COUNTS after a committed frame");
      reg_expect(R_DISPLAY, 32'h100, 32'hFFFF_FFFF, "DISPLAY after a committed frame");
      // The status flags of release 1.1 are checked in the same run, after a new power-up.
      run_status_flags();
    endtask

    // RESET TRAFFIC
    // Schedules a functional reset of `length` cycles and sends a frame of
    // case c whose first chunk of this column is taken `early` cycles before
    // the edge on which the reset sequence ends.
    static task automatic reset_then_chunk(input int length, input int early, input int c);
      longint at;
      longint ends;
      @(posedge clk_fast);
      at = cycle + 40;
      rst_length = length;
      rst_assert_at = at;
      ends = at + 1 + length + end_delay;
      until_cycle(at + 1);
      ring_wait_until(ends - 1 - early - CHUNK_WORDS * int'(tile_column));
      write_lines(0, 23, ing_next_slot(), ring_line_cycles(), 1'b1, c, 0);
      wait_locked();
      writer_drain();
    endtask

    static task automatic run_reset_traffic();
      logic [31:0] value;
      logic [31:0] status;
      longint frame;
      longint start;
      int first;
      bit seen;
      start_run("reset_traffic", 1600.0);
      power_up(1);
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("before the resets", 0, 2, SHORT_A, 0);

      // functional reset alone while a chunk of this column, the panel and
      // register reads are in flight
      start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
      fork
        write_lines(0, 23, start, ring_line_cycles(), 1'b1, SHORT_B, 0);
        begin
          for (int i = 0; i < 30; i++)
            ring_send(1'b0, tile_column, R_GEOMETRY, $urandom, seen, value);
        end
        begin
          until_cycle(start + 5 * ring_line_cycles() + CHUNK_WORDS * 1 + 7);
          rst_length = 8;
          rst_assert_at = cycle + 1;
          while (rst_n)
            @(posedge clk_fast);
        end
      join
      wait_locked();
      reg_expect(R_GEOMETRY, staged[0], 32'hFFFF_FFFF, "GEOMETRY after a functional reset");
      wait_quiet_status();
      reg_expect(R_FRAME_COUNTS, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNTS after a functional reset");
      reg_expect(R_DISPLAY, 32'h0, 32'hFFFF_FFFF, "DISPLAY after a functional reset");
      reg_expect(R_ECC_COUNTS, 32'h0, 32'hFFFF_FFFF, "ECC_COUNTS after a functional reset");
      reg_expect(R_STATUS, 32'h0, 32'h7, "STATUS after a functional reset");

      // A frame start on the first cycle after the reset sequence is taken, so
      // a later commit with another geometry is refused; one a clk_qtr cycle
      // earlier is dropped, and the same commit is taken.
      reset_then_chunk(8, 0, SHORT_B);
      reg_write(R_GEOMETRY, 32'h0010_0008);
      commit(1'b0);
      wait_quiet_status();
      reg_read(R_STATUS, status);
      if (!status[1])
        fail("a frame started on the first cycle after the reset sequence was not taken (commit not refused)");
      reg_write(R_STATUS, 32'h2);
      reset_then_chunk(8, 4, SHORT_B);
      for (int i = 0; i < 16; i++)
        model_active[i] = 32'h0;
      model_active_known = 1'b0;
      commit(1'b0);
      wait_quiet_status();
      reg_read(R_STATUS, status);
      if (status[1])
        fail("a frame start inside the reset sequence was taken (commit refused)");
      reg_write(R_STATUS, 32'h2);

      // register ring reset alone during replay, with a packet on every cycle
      functional_reset(8, cycle + 100);
      wait_locked();
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(SHORT_C, 0);
      finish_frame(frame_at(1));
      frame = frame_at(1);
      while (seq_frame_at < frame)
        nap();
      fast_cycles(3000);
      first = -1;
      for (int i = 0; i <= 24; i++) begin
        if (i < 24)
          ring_post_packet(ring_packet(1'b0, tile_column, R_GEOMETRY, $urandom));
        else
          @(posedge ring_clk);
        if (i == 6)
          ring_pin_post = 1'b0;
        if (i == 12)
          ring_pin_post = 1'b1;
        @(negedge ring_clk);
        if (reg_out_valid === 1'b1 && i - 1 > 12 && first < 0) begin
          first = i - 1;
          if (reg_out_data !== pps_reset(0))
            fail($sformatf("first read after the register ring reset gives %h", reg_out_data));
        end
        if (reg_out_valid === 1'b1 && i - 1 >= 0 && i - 1 < 6 && reg_out_data !== staged[0])
          fail($sformatf("read before the register ring reset gives %h", reg_out_data));
      end
      staged_reset();
      if (first < 0 || first > 16)
        fail($sformatf("first packet answered %0d cycles after the register ring reset", first - 12));
      reg_write(R_TOOLS, 32'h0000_0060);
      reg_expect(R_TOOLS, 32'h0000_0060, 32'hFFFF_FFFF, "TOOLS written right after the register ring reset");
      reg_write(R_TOOLS, pps_reset(3));
      finish_frame(frame);
      expect_rows("replay across a register ring reset", 0, 2, SHORT_C, 0);
      check_counters("after a register ring reset");
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("frame after the register ring reset", 0, 2, SHORT_A, 0);

      // both resets together while a frame is written
      start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
      fork
        write_lines(0, 23, start, ring_line_cycles(), 1'b1, SHORT_B, 0);
        begin
          until_cycle(start + 9 * ring_line_cycles());
          writer_abort = 1'b1;
          fork
            ring_reset(4);
            functional_reset(2, cycle + 2);
          join
        end
      join
      writer_abort = 1'b0;
      wait_locked();
      reg_expect(R_STATUS, 32'h0, 32'hF, "STATUS after both resets");
      for (int i = 0; i < 16; i++)
        reg_expect(8'h10 + 8'(i), pps_reset(i), 32'hFFFF_FFFF, "parameter register after both resets");
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(SHORT_B, 0);
      finish_frame(frame_at(1));
      expect_rows("after both resets", 0, 2, SHORT_B, 0);
      check_counters("after both resets");
      finish_run();
    endtask

    // RESET AT MINIMUM LENGTH
    // Each trial resets from a running state at a random cycle of a transfer
    // between clocks, then writes and shows a frame.
    static task automatic recover_and_check(input string what, input bit recommit, input int c);
      if (recommit) begin
        program_set(SHORT_A, -1, -1);
        commit(1'b1);
      end
      if (!seq_on)
        panel_start(short_period(), 128);
      write_frame(c, 0);
      finish_frame(frame_at(1));
      expect_rows(what, 0, 2, c, 0);
    endtask

    // Offsets come from the seed through a fixed hash, so that a seed names
    // the same trials in every simulator.
    static function automatic int pick(input int seed, input int trial, input int span);
      int unsigned mixed;
      mixed = 32'(seed) * 32'd2654435761 + 32'(trial) * 32'd40503 + 32'd12345;
      mixed = mixed ^ (mixed >> 15);
      return int'(mixed % 32'(span));
    endfunction

    static task automatic run_reset_min();
      int seed;
      int kind;
      int offset;
      int which;
      longint start;
      longint chunk_at;
      logic [31:0] value;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      start_run($sformatf("reset_min,seed=%0d", seed), 1600.0);
      power_up(seed % 3);
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      panel_start(short_period(), 128);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      for (int trial = 0; trial < 4; trial++) begin
        kind = (trial + seed) % 4;
        case (kind)
          0: begin
            // functional reset of 2 cycles inside a chunk of this column or its hand-off
            offset = pick(seed, trial, 48);
            start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
            chunk_at = start + 6 * ring_line_cycles() + CHUNK_WORDS * int'(tile_column);
            $display("trial %0d: functional reset %0d cycles into a chunk", trial, offset);
            fork
              write_lines(0, 23, start, ring_line_cycles(), 1'b1, SHORT_B, 0);
              begin
                until_cycle(chunk_at + offset - 4);
                rst_length = 2;
                rst_assert_at = chunk_at + offset;
                while (rst_n)
                  @(posedge clk_fast);
              end
            join
            wait_locked();
            recover_and_check("after a reset inside a chunk", 1'b1, SHORT_C);
          end
          1: begin
            // functional reset of 2 cycles while a commit crosses to the functional side
            offset = pick(seed, trial, 24);
            $display("trial %0d: functional reset %0d cycles after COMMIT", trial, offset);
            program_set(NOFLAT, -1, -1);
            for (int i = 0; i < 16; i++)
              commit_set[i] = staged[i];
            ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
            @(posedge ring_clk);
            rst_length = 2;
            rst_assert_at = cycle + 1 + offset;
            while (rst_n)
              @(posedge clk_fast);
            wait_locked();
            wait_commit_idle();
            @(posedge clk_fast);
            void'(model_commit());
            recover_and_check("commit pending across a functional reset", 1'b0, NOFLAT);
            program_set(SHORT_A, -1, -1);
            commit(1'b1);
          end
          2: begin
            // register ring reset of 4 cycles at a random cycle of a commit
            offset = pick(seed, trial, 5);
            $display("trial %0d: register ring reset %0d cycles after COMMIT", trial, offset);
            if (model_active[3] != pps_mem[SHORT_A * 16 + 3]) begin
              program_set(SHORT_A, -1, -1);
              commit(1'b1);
            end
            program_set(NOFLAT, -1, -1);
            commit_with_ring_reset(offset, 4);
            probe_active_set(SHORT_A, NOFLAT, "register ring reset during a commit", which);
            $display("trial %0d: %s set active", trial, which == 1 ? "new" : "old");
            program_set(SHORT_A, -1, -1);
            commit(1'b1);
          end
          default: begin
            // both resets at minimum length during a chunk and a commit
            offset = pick(seed, trial, 48);
            $display("trial %0d: both resets %0d cycles into a chunk, just after COMMIT", trial, offset);
            start = plan_write(ing_next_slot() + 64, 0, 23, ring_line_cycles(), 8, 1'b0);
            chunk_at = start + 3 * ring_line_cycles() + CHUNK_WORDS * int'(tile_column);
            fork
              write_lines(0, 23, start, ring_line_cycles(), 1'b1, SHORT_B, 0);
              begin
                until_cycle(chunk_at + offset - 40);
                ring_post_packet(ring_packet(1'b1, tile_column, R_COMMIT, 32'h1));
                rst_length = 2;
                rst_assert_at = chunk_at + offset;
                fork
                  ring_reset(4);
                  while (rst_n)
                    @(posedge clk_fast);
                join
              end
            join
            wait_locked();
            reg_expect(R_STATUS, 32'h0, 32'hF, "STATUS after both resets");
            recover_and_check("after both resets at minimum length", 1'b1, SHORT_A);
          end
        endcase
      end
      check_counters("end of reset_min");
      finish_run();
    endtask

    // FRAME SYNC AFTER THE LAST LINE
    // Shortens the panel frame that starts next, so that the following
    // fsync_frame comes `gap` clk_qtr cycles after its last fsync_line, and
    // returns once that frame has ended.
    static task automatic short_frame(input int gap, input bit stall);
      int length;
      int done;
      done = frames_done;
      while (frames_done == done)
        nap();
      length = seq_frame_len;
      seq_frame_len = seq_lines * seq_period + gap;
      stall_at_wrap = stall;
      finish_frame(seq_frame_at);
      seq_frame_len = length;
    endtask

    // The minimum follows from the decoder's speed in CAPABILITY. At it, and
    // one cycle below it (the margin kept for buffer control's longest wait
    // for a frame completion), the last line and the next panel frame are
    // shown as usual. With fsync_frame 54 cycles before the last fsync_line the restart
    // reaches the decoder a few groups into that line at every speed, and the
    // column stalls until rst_n. Lines of 200 cycles keep the trailing ring
    // markers clear of the next frame's first marker.
    static task automatic run_frame_gap();
      logic [31:0] capability;
      int minimum;
      start_run("frame_gap", 800.0);
      power_up(1);
      program_set(SHORT_A, -1, -1);
      commit(1'b1);
      reg_read(R_CAPABILITY, capability);
      minimum = (capability[1:0] == 2'd1) ? 51 : (capability[1:0] == 2'd2) ? 25 : 0;
      panel_start(200, 128);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("before the short gap", 0, 2, SHORT_A, 0);

      // at the minimum and one cycle below
      write_frame(SHORT_B, 0);
      short_frame(minimum, 1'b0);
      expect_rows("frame ending at the minimum gap", 0, 2, SHORT_B, 0);
      finish_frame(seq_frame_at);
      expect_rows("frame after the minimum gap", 0, 2, SHORT_B, 0);
      write_frame(SHORT_C, 0);
      short_frame(minimum - 1, 1'b0);
      expect_rows("frame ending one cycle below the minimum gap", 0, 2, SHORT_C, 0);
      finish_frame(seq_frame_at);
      expect_rows("frame after one cycle below the minimum gap", 0, 2, SHORT_C, 0);
      check_counters("minimum gap");

      // restart in the middle of the last line, then a new frame that is not shown
      short_frame(-54, 1'b1);
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      finish_frame(frame_at(1));
      check_counters("decoder stalled");

      functional_reset(8, cycle + 200);
      wait_locked();
      commit(1'b1);
      panel_start(200, 128);
      write_frame(SHORT_B, 0);
      finish_frame(frame_at(1));
      expect_rows("after rst_n", 0, 2, SHORT_B, 0);
      check_counters("after rst_n");
      finish_run();
    endtask

    // STATUS FLAGS
    // A panel frame of 2,048 clk_qtr cycles lasts exactly 16 status copy
    // periods, so an event that repeats in every panel frame is taken by
    // copies 557.056 ring cycles apart, that is 557 or 558 ring edges.
    localparam int FLAG_FRAME = 2048;
    localparam int FLAG_SPACING = 557;

    static function automatic logic [7:0] flag_counts(input logic [31:0] flag);
      return (flag == UNDERRUN_SEEN) ? R_FRAME_COUNTS : R_ECC_COUNTS;
    endfunction

    static function automatic string flag_name(input logic [31:0] flag);
      return (flag == UNDERRUN_SEEN) ? "underrun_seen" : "uncorrectable_seen";
    endfunction

    // The flag is read between two reads of its count, and the three reads
    // are repeated until no copy has moved the count in between.
    static task automatic flag_sample(input logic [31:0] flag, output bit seen, output int count);
      logic [31:0] earlier;
      logic [31:0] status;
      logic [31:0] later;
      seen = 1'b0;
      count = -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        reg_read(flag_counts(flag), earlier);
        reg_read(R_STATUS, status);
        reg_read(flag_counts(flag), later);
        if (earlier[31:16] == later[31:16]) begin
          seen = (status & flag) != 32'h0;
          count = int'(later[31:16]);
          return;
        end
      end
      fail($sformatf("%s: the count moves between every two reads", flag_name(flag)));
    endtask

    static task automatic flag_expect(input logic [31:0] flag, input bit expected, input string what, output int count);
      bit seen;
      flag_sample(flag, seen, count);
      if (seen != expected)
        fail($sformatf("%s: %s reads %b with the count at %0d, expected %b", what, flag_name(flag), seen, count, expected));
    endtask

    // Writes STATUS and reads the flag back, both between two reads of its
    // count, and repeats when a copy has moved the count in between.
    static task automatic flag_write(input logic [31:0] data, input logic [31:0] flag, input bit expected, input string what);
      logic [31:0] earlier;
      logic [31:0] status;
      logic [31:0] later;
      for (int attempt = 0; attempt < 8; attempt++) begin
        reg_read(flag_counts(flag), earlier);
        reg_write(R_STATUS, data);
        reg_read(R_STATUS, status);
        reg_read(flag_counts(flag), later);
        if (earlier[31:16] == later[31:16]) begin
          if (((status & flag) != 32'h0) != expected)
            fail($sformatf("%s: %s reads %b after STATUS was written with %h, expected %b", what, flag_name(flag),
                           (status & flag) != 32'h0, data, expected));
          return;
        end
      end
      fail($sformatf("%s: the count of %s moves during every write", what, flag_name(flag)));
    endtask

    // Row 0 of a frame is written ahead of the panel frame that takes it,
    // and row 1 only after that row's check, so the panel frame falls back at
    // row 1. With stall set, row 1 never comes and every later panel frame
    // takes the frame and falls back again. With inject set, the frame's first
    // code word takes a double error.
    static task automatic flag_underrun(input int c, input bit inject, input bit stall, input string what);
      longint frame;
      longint start;
      int underruns;
      underruns = model_underruns;
      if (inject) begin
        reg_write(R_ECC_INJECT, 32'hC014_0005);
        model_pending_inject = 2;
        model_pending_inject_row = 0;
      end
      frame = frame_at(2);
      start = plan_write(start_for(frame - 1100, FAST, 8), 0, 7, FAST, 8, 1'b1);
      write_lines(0, 7, start, FAST, 1'b1, c, 0);
      if (!stall) begin
        start = plan_write(row_check_at(frame, 1) + 400, 8, 15, CHUNK_WORDS, 8, 1'b1);
        write_lines(8, 15, start, CHUNK_WORDS, 1'b0, c, 0);
      end
      finish_frame(frame);
      if (!inject)
        expect_rows(what, 0, 0, c, 0);
      expect_underruns(what, underruns + 1);
      writer_drain();
      if (inject)
        expect_inject_done();
    endtask

    // Reads the flag's count on every ring cycle until it moves, and returns
    // the ring edge of the copy that moved it. A read returns the value from
    // before the edge that takes it.
    static task automatic copy_search(input logic [31:0] flag, input int span, output longint copy, output int count);
      int first;
      first = -1;
      copy = -1;
      count = -1;
      @(negedge ring_clk);
      for (int i = 0; i <= span; i++) begin
        @(posedge ring_clk);
        if (i < span) begin
          ring_post = ring_packet(1'b0, tile_column, flag_counts(flag), $urandom);
          ring_posted = 1'b1;
        end
        @(negedge ring_clk);
        if (i > 0) begin
          if (reg_out_valid !== 1'b1) begin
            fail("copy search: a read was not answered");
            return;
          end
          if (first < 0) begin
            first = int'(reg_out_data[31:16]);
          end else if (int'(reg_out_data[31:16]) != first) begin
            copy = ring_cycle - 1;
            count = int'(reg_out_data[31:16]);
            @(negedge ring_clk);
            return;
          end
        end
      end
      fail($sformatf("copy search: the count of %s stays at %0d for %0d ring cycles", flag_name(flag), first, span));
    endtask

    // The clear of the flag is taken on ring edge `clear_edge`, with its count
    // read on the six edges before it and on edges clear_edge + 2 to
    // clear_edge + 7, and STATUS on edges clear_edge + 1 and clear_edge + 8.
    // Returns the edge of the copy that raised the count, and the flag after
    // the clear and at the end.
    static task automatic clear_trial(input logic [31:0] flag, input longint clear_edge, output longint copy,
                                      output bit after_clear, output bit at_end);
      logic [46:0] packet;
      logic [31:0] answer [15];
      int old_count;
      int new_count;
      copy = -1;
      after_clear = 1'b0;
      at_end = 1'b0;
      @(negedge ring_clk);
      if (ring_cycle > clear_edge - 8) begin
        fail($sformatf("bench: clear trial for ring edge %0d starts at edge %0d", clear_edge, ring_cycle));
        return;
      end
      while (ring_cycle < clear_edge - 8)
        @(negedge ring_clk);
      for (int k = 0; k <= 15; k++) begin
        @(posedge ring_clk);
        if (k < 15) begin
          if (k == 6)
            packet = ring_packet(1'b1, tile_column, R_STATUS, flag);
          else if (k == 7 || k == 14)
            packet = ring_packet(1'b0, tile_column, R_STATUS, $urandom);
          else
            packet = ring_packet(1'b0, tile_column, flag_counts(flag), $urandom);
          ring_post = packet;
          ring_posted = 1'b1;
        end
        @(negedge ring_clk);
        if (k > 0)
          answer[k - 1] = reg_out_data;
      end
      after_clear = (answer[7] & flag) != 32'h0;
      at_end = (answer[14] & flag) != 32'h0;

      // read k of the count is taken on clear_edge - 6 + k
      old_count = int'(answer[0][31:16]);
      new_count = old_count;
      for (int k = 1; k < 14 && copy < 0; k++) begin
        if (k == 6 || k == 7 || int'(answer[k][31:16]) == old_count)
          continue;
        new_count = int'(answer[k][31:16]);
        if (k != 8)
          copy = clear_edge - 7 + k;
        else if (!after_clear && !at_end)
          copy = clear_edge - 1;
        else if (after_clear && at_end)
          copy = clear_edge;
        else if (!after_clear && at_end)
          copy = clear_edge + 1;
        else
          fail($sformatf("clear on ring edge %0d: %s reads 1 after the clear and 0 later", clear_edge, flag_name(flag)));
      end
      if (copy < 0) begin
        fail($sformatf("bench: no copy raised the count of %s within the trial on ring edge %0d", flag_name(flag), clear_edge));
        return;
      end
      for (int k = 0; k < 14; k++)
        if (k != 6 && k != 7 && int'(answer[k][31:16]) != ((clear_edge - 7 + k >= copy) ? new_count : old_count))
          fail($sformatf("clear on ring edge %0d: read %0d of the count gives %0d around a copy on edge %0d", clear_edge, k,
                         answer[k][31:16], copy));
      if (new_count <= old_count)
        fail($sformatf("clear on ring edge %0d: the count falls from %0d to %0d", clear_edge, old_count, new_count));
      if (copy < clear_edge && (after_clear || at_end))
        fail($sformatf("copy on ring edge %0d, clear on %0d: %s reads %b after the clear and %b at the end, expected 0",
                       copy, clear_edge, flag_name(flag), after_clear, at_end));
      if (copy > clear_edge && (after_clear || !at_end))
        fail($sformatf("copy on ring edge %0d, clear on %0d: %s reads %b after the clear and %b at the end, expected 0 and 1",
                       copy, clear_edge, flag_name(flag), after_clear, at_end));
    endtask

    // The flag's count must rise once in every panel frame. Each trial aims
    // the clear at an offset from the edge that the copy cadence gives for the
    // next rising copy, and the trial's reads give the actual edge for the
    // next aim. Offset 0 is tried again until one clear has met its copy.
    static task automatic clear_sweep(input logic [31:0] flag);
      longint copy;
      longint aim;
      int count;
      int offset;
      int hits;
      int distance;
      bit after_clear;
      bit at_end;
      string side;
      copy_search(flag, 2 * FLAG_SPACING, copy, count);
      hits = 0;
      for (int trial = 0; trial < 10 && copy >= 0 && (trial < 7 || hits == 0); trial++) begin
        offset = (trial < 7) ? trial - 3 : 0;
        aim = copy + FLAG_SPACING;
        clear_trial(flag, aim + offset, copy, after_clear, at_end);
        if (copy < 0)
          break;
        distance = (aim + offset < copy) ? int'(copy - aim - offset) : int'(aim + offset - copy);
        side = (distance == 1) ? "ring edge" : "ring edges";
        side = {side, (aim + offset < copy) ? " before" : " after"};
        if (distance == 0)
          $display("%s cleared on the edge of a rising copy: %b after the clear, %b at the end",
                   flag_name(flag), after_clear, at_end);
        else
          $display("%s cleared %0d %s a rising copy: %b after the clear, %b at the end", flag_name(flag),
                   distance, side, after_clear, at_end);
        if (copy != aim && copy != aim + 1)
          fail($sformatf("clear trial %0d: rising copy on ring edge %0d, where the copy cadence gives %0d or %0d",
                         trial, copy, aim, aim + 1));
        if (copy == aim + offset)
          hits++;
      end
      if (hits == 0)
        fail($sformatf("no clear of %s was taken on the edge of a copy that sets it", flag_name(flag)));
    endtask

    static task automatic run_status_flags();
      logic [31:0] value;
      longint copy;
      int count;
      int rising;
      int underruns;
      int first;
      start_run("status_flags", 800.0);
      power_up(0);
      reg_read(R_CAPABILITY, value);
      if (value[15:8] != VERSION)
        fail($sformatf("CAPABILITY %h, expected version %0d", value, VERSION));
      reg_expect(R_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after reset");
      program_set(SHORT_A, (16 << 16) | 8, 0);
      commit(1'b1);
      panel_start(short_period(), 128);
      seq_frame_len = FLAG_FRAME;
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("first frame", 0, 1, SHORT_A, 0);
      flag_expect(UNDERRUN_SEEN, 1'b0, "first frame", count);
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "first frame", count);

      // underruns in every panel frame from a frame whose row 1 never comes
      flag_underrun(SHORT_B, 1'b0, 1'b1, "stalled frame");
      flag_expect(UNDERRUN_SEEN, 1'b1, "stalled frame", rising);
      if (rising != 1)
        fail($sformatf("stalled frame: FRAME_COUNTS gives %0d underruns", rising));
      finish_frame(frame_at(1));
      flag_expect(UNDERRUN_SEEN, 1'b1, "stalled frame again", count);
      if (count <= rising)
        fail($sformatf("stalled frame again: the underrun count stays at %0d", count));
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "stalled frame again", rising);
      flag_write(32'h0, UNDERRUN_SEEN, 1'b1, "write of 0");
      flag_write(UNCORRECTABLE_SEEN | 32'hF, UNDERRUN_SEEN, 1'b1, "write of 1 to the other bits");
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "write of 1 to uncorrectable_seen while clear", count);
      flag_write(UNDERRUN_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1");
      flag_expect(UNDERRUN_SEEN, 1'b0, "after the clear", rising);
      finish_frame(frame_at(1));
      flag_expect(UNDERRUN_SEEN, 1'b1, "next rising copy after the clear", count);
      if (count <= rising)
        fail($sformatf("next rising copy after the clear: the underrun count stays at %0d", count));
      clear_sweep(UNDERRUN_SEEN);

      // a new frame ends the underruns, and the cleared flag stays clear
      write_frame(SHORT_A, 0);
      finish_frame(frame_at(1));
      expect_rows("frame after the stalled one", 0, 1, SHORT_A, 0);
      flag_write(UNDERRUN_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1 once the underruns have ended");
      fast_cycles(8 * 512);
      flag_expect(UNDERRUN_SEEN, 1'b0, "eight copies after the clear", underruns);
      check_counters("after the stalled frame");

      // a double error in row 0 of the frame shown counts in every panel frame
      reg_write(R_ECC_INJECT, 32'hC014_0005);
      model_pending_inject = 2;
      model_pending_inject_row = 0;
      write_frame(SHORT_C, 0);
      expect_inject_done();
      finish_frame(frame_at(1));
      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "double error shown", rising);
      if (rising < 1)
        fail("double error shown: ECC_COUNTS gives no uncorrectable code word");
      finish_frame(frame_at(1));
      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "double error shown again", count);
      if (count <= rising)
        fail($sformatf("double error shown again: the uncorrectable count stays at %0d", count));
      flag_expect(UNDERRUN_SEEN, 1'b0, "double error shown again", count);
      flag_write(32'h0, UNCORRECTABLE_SEEN, 1'b1, "write of 0");
      flag_write(UNDERRUN_SEEN | 32'hF, UNCORRECTABLE_SEEN, 1'b1, "write of 1 to the other bits");
      flag_expect(UNDERRUN_SEEN, 1'b0, "write of 1 to underrun_seen while clear", count);
      flag_write(UNCORRECTABLE_SEEN, UNCORRECTABLE_SEEN, 1'b0, "write of 1");
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "after the clear", rising);
      finish_frame(frame_at(1));
      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "next rising copy after the clear", count);
      if (count <= rising)
        fail($sformatf("next rising copy after the clear: the uncorrectable count stays at %0d", count));
      clear_sweep(UNCORRECTABLE_SEEN);

      // one more underrun, from a frame that then stays on the panel with a double error
      flag_underrun(SHORT_A, 1'b1, 1'b0, "one more underrun");
      flag_expect(UNDERRUN_SEEN, 1'b1, "one more underrun", count);
      if (count != underruns + 1)
        fail($sformatf("one more underrun: FRAME_COUNTS gives %0d underruns, expected %0d", count, underruns + 1));
      underruns = count;
      check_counters("one more underrun");

      // register ring reset just after a rising copy, with a packet on every cycle
      copy_search(UNCORRECTABLE_SEEN, 2 * FLAG_SPACING, copy, count);
      first = -1;
      for (int i = 0; i <= 24; i++) begin
        if (i < 24)
          ring_post_packet(ring_packet(1'b0, tile_column, R_STATUS, $urandom));
        else
          @(posedge ring_clk);
        if (i == 6)
          ring_pin_post = 1'b0;
        if (i == 12)
          ring_pin_post = 1'b1;
        @(negedge ring_clk);
        if (reg_out_valid === 1'b1 && i >= 1 && i <= 6 && (reg_out_data & 32'h30) !== 32'h30)
          fail($sformatf("STATUS %h before the register ring reset, both flags expected", reg_out_data));
        if (reg_out_valid === 1'b1 && i - 1 > 12 && first < 0) begin
          first = i - 1;
          if ((reg_out_data & 32'h30) !== 32'h0)
            fail($sformatf("STATUS %h right after the register ring reset", reg_out_data));
        end
      end
      staged_reset();
      if (first < 0)
        fail("no STATUS read answered after the register ring reset");
      fast_cycles(8 * 512);
      flag_expect(UNDERRUN_SEEN, 1'b0, "copies after the register ring reset", count);
      if (count != underruns)
        fail($sformatf("copies after the register ring reset: FRAME_COUNTS gives %0d underruns, expected %0d", count, underruns));
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "copies after the register ring reset", count);
      if (count == 0)
        fail("copies after the register ring reset: ECC_COUNTS gives no uncorrectable code word");
      copy_search(UNCORRECTABLE_SEEN, 2 * FLAG_SPACING, copy, count);
      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "rising copy after the register ring reset", count);
      flag_expect(UNDERRUN_SEEN, 1'b0, "rising copy after the register ring reset", count);

      // functional reset with one flag set and both counts above 0
      functional_reset(8, cycle + 200);
      wait_locked();
      for (int pass = 0; pass < 2; pass++) begin
        wait_quiet_status();
        flag_expect(UNDERRUN_SEEN, 1'b0, "copies after rst_n", count);
        if (count != 0)
          fail($sformatf("copies after rst_n: FRAME_COUNTS gives %0d underruns", count));
        flag_expect(UNCORRECTABLE_SEEN, 1'b1, "copies after rst_n", count);
        if (count != 0)
          fail($sformatf("copies after rst_n: ECC_COUNTS gives %0d uncorrectable code words", count));
      end

      // the first underrun after rst_n is judged against the copy of the drop
      program_set(SHORT_A, (16 << 16) | 8, 0);
      commit(1'b1);
      panel_start(short_period(), 128);
      seq_frame_len = FLAG_FRAME;
      write_frame(SHORT_B, 0);
      finish_frame(frame_at(1));
      flag_underrun(SHORT_C, 1'b0, 1'b0, "first underrun after rst_n");
      flag_expect(UNDERRUN_SEEN, 1'b1, "first underrun after rst_n", count);
      if (count != 1)
        fail($sformatf("first underrun after rst_n: FRAME_COUNTS gives %0d underruns", count));
      flag_expect(UNCORRECTABLE_SEEN, 1'b1, "first underrun after rst_n", count);
      flag_write(UNDERRUN_SEEN | UNCORRECTABLE_SEEN, UNDERRUN_SEEN, 1'b0, "write of 1 to both flags");
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "write of 1 to both flags", count);
      fast_cycles(8 * 512);
      flag_expect(UNDERRUN_SEEN, 1'b0, "eight copies after clearing both flags", count);
      flag_expect(UNCORRECTABLE_SEEN, 1'b0, "eight copies after clearing both flags", count);
      reg_expect(R_CAPABILITY, {16'h0, VERSION, 8'h0}, 32'hFFFF_FFFC, "CAPABILITY at the end");
      check_counters("end of status_flags");
      finish_run();
    endtask

    static task automatic run_test(input string test);
      case (test)
        "workload": run_workload();
        "replay": run_replay();
        "columns": run_columns();
        "params": run_params();
        "geometry": run_geometry();
        "ecc": run_ecc();
        "registers": run_registers();
        "reset_traffic": run_reset_traffic();
        "reset_min": run_reset_min();
        "frame_gap": run_frame_gap();
        "status_flags": run_status_flags();
        default: begin
          $display("BENCH FAIL unknown test %s", test);
          $finish;
        end
      endcase
    endtask

  endclass

  initial begin
    string test;
    case_names[SHORT_A] = "short_a";
    case_names[SHORT_B] = "short_b";
    case_names[SHORT_C] = "short_c";
    case_names[TALL] = "tall_slices";
    case_names[NOFLAT] = "noflat";
    case_names[CORRUPT] = "corrupt";
    case_names[FULL] = "full_1080";
    staged_reset();
    model_reset();
    ring_idle();
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    quiet_cycles = int'(3000.0 / fast_period);
    for (int c = 0; c < CASES; c++)
      load_case(c);
    bench::run_test(test);
  end

endmodule
