`timescale 1ns/1ps

`include "probes.svh"

module scan_exit_tb;

  `include "pps_fields.vh"

  localparam int CHAINS = 16;
  localparam real FAST_PERIOD = 0.680;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.77;       // keeps ring_clk and scan_clk edges off the clk_fast grid
  localparam real SCAN_OFFSET = 2.93;

  localparam logic [4:0] TILE_COLUMN = 5'd3;
  localparam int EXTRA_SHIFT = 40;          // scan_clk cycles beyond the longest chain
  localparam int SETTLE_EDGES = 48;         // release is on clk_fast edge 34 after rst_n rises
  localparam int WATCH_EDGES = 400;
  localparam real STATUS_REFRESH = 2000.0;  // ns between status snapshots at most

  localparam logic [7:0] CAPABILITY = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ECC_INJECT = 8'h03;
  localparam logic [7:0] ECC_COUNTS = 8'h05;
  localparam logic [7:0] FRAME_COUNTS = 8'h06;
  localparam logic [7:0] DISPLAY = 8'h07;
  localparam logic [7:0] DECODE_CYCLES = 8'h08;
  localparam logic [7:0] GEOMETRY = 8'h10;
  localparam logic [7:0] RC_START = 8'h11;
  localparam logic [7:0] RC_MODEL = 8'h12;
  localparam logic [7:0] TOOLS = 8'h13;
  localparam logic [7:0] RC_THRESH = 8'h14;
  localparam logic [7:0] RC_RANGE = 8'h1B;
  localparam logic [7:0] LAST_COLUMN = 8'h1F;

  // REGISTER RESET VALUES
  localparam logic [31:0] CAPABILITY_VALUE = 32'h0000_0203;  // version 2 from release 1.1
  localparam logic [31:0] GEOMETRY_RESET = 32'h0438_0008;
  localparam logic [31:0] RC_START_RESET = 32'h0000_0004;
  localparam logic [31:0] RC_MODEL_RESET = 32'h0033_1000;
  localparam logic [31:0] TOOLS_RESET = 32'h0000_0161;
  localparam logic [31:0] LAST_COLUMN_RESET = 32'd23;
  localparam logic [31:0] RC_THRESH_RESET[7] = '{32'h0200_0100, 32'h0400_0300, 32'h0600_0500, 32'h0800_0700,
                                                 32'h0a00_0900, 32'h0c00_0b00, 32'h0e00_0d00};
  localparam logic [31:0] RC_RANGE_RESET[4] = '{32'h4140_3020, 32'h6362_5251, 32'ha695_8473, 32'h00f9_c8b7};

  // CLOCKS, RESETS AND MODE
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;

  always #(FAST_PERIOD / 2) clk_fast = !clk_fast;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    #(SCAN_OFFSET);
    forever #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  end

  // REGISTER RING INPUT
  // No packets arrive except the reads below, and every other input is idle and known, so any
  // unknown output after the resets comes from state that the resets missed.
  logic reg_in_valid = 1'b0;
  logic reg_in_write = 1'b0;
  logic [4:0] reg_in_column = 5'd0;
  logic [7:0] reg_in_address = 8'h0;
  logic [31:0] reg_in_data = 32'h0;

  // DESIGN
  wire [15:0] scan_out;
  wire ing_out_valid;
  wire [31:0] ing_out_data;
  wire ing_out_start;
  wire ing_out_frame;
  wire [4:0] ing_out_column;
  wire pix_out_valid;
  wire [47:0] pix_out_data;
  wire pix_out_line;
  wire pix_out_frame;
  wire reg_out_valid;
  wire reg_out_write;
  wire [4:0] reg_out_column;
  wire [7:0] reg_out_address;
  wire [31:0] reg_out_data;

  tiree_frc dut (
    .clk_fast        (clk_fast),
    .ring_clk        (ring_clk),
    .scan_clk        (scan_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .tile_column     (TILE_COLUMN),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_in_valid    (1'b0),
    .ing_in_data     (32'h0),
    .ing_in_start    (1'b0),
    .ing_in_frame    (1'b0),
    .ing_in_column   (5'd0),
    .ing_out_valid   (ing_out_valid),
    .ing_out_data    (ing_out_data),
    .ing_out_start   (ing_out_start),
    .ing_out_frame   (ing_out_frame),
    .ing_out_column  (ing_out_column),
    .pix_in_valid    (1'b0),
    .pix_in_data     (48'h0),
    .pix_in_line     (1'b0),
    .pix_in_frame    (1'b0),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_line    (pix_out_line),
    .pix_out_frame   (pix_out_frame),
    .fsync_frame     (1'b0),
    .fsync_line      (1'b0),
    .reg_in_valid    (reg_in_valid),
    .reg_in_write    (reg_in_write),
    .reg_in_column   (reg_in_column),
    .reg_in_address  (reg_in_address),
    .reg_in_data     (reg_in_data),
    .reg_out_valid   (reg_out_valid),
    .reg_out_write   (reg_out_write),
    .reg_out_column  (reg_out_column),
    .reg_out_address (reg_out_address),
    .reg_out_data    (reg_out_data)
  );

  // PROBES
  // Every probe is a register read at its QN output.
  wire half_clock = `PROBE_HALF_CLOCK;
  wire rst_fast = `PROBE_RST_FAST;
  wire rst_half = `PROBE_RST_HALF;
  wire rst_ring = !dut.\u_clock_reset.u_ring_reset_sync.stable$_DFF_P_ .QN;

  wire bridge_acknowledge = !dut.\u_reg_bridge.commit_acknowledge$_DFFE_PP_ .QN;
  wire bridge_request_sync = !dut.\u_reg_bridge.u_commit_request_sync.stable$_DFF_P_ .QN;
  wire bridge_request_previous = !dut.\u_reg_bridge.commit_request_previous$_DFF_P_ .QN;
  wire ring_request = !dut.\u_reg_ring.commit_request$_DFFE_PP_ .QN;
  wire ring_busy = !dut.\u_reg_ring.commit_busy$_DFFE_PP_ .QN;
  wire ring_ack_sync = !dut.\u_reg_ring.u_commit_ack_sync.stable$_DFF_P_ .QN;
  wire ring_ack_previous = !dut.\u_reg_ring.commit_ack_previous$_DFF_P_ .QN;

  // The active set has one probe a bit, and fill_memories() writes every macro. Both are written
  // from the netlist's instance names into netlist_probes.svh.
  wire [PPS_WIDTH-1:0] active_pps;
  `include "netlist_probes.svh"

  // RESULTS
  int failures = 0;
  int reports[string];

  function automatic void fail(string check, string message);
    failures++;
    if (!reports.exists(check))
      reports[check] = 0;
    reports[check]++;
    if (reports[check] <= 3)
      $display("FAIL  %s: %s at %0t", check, message, $realtime);
  endfunction

  function automatic logic [PPS_WIDTH-1:0] reset_parameter_set();
    logic [PPS_WIDTH-1:0] set = '0;
    set[PPS_SLICE_HEIGHT +: 11] = GEOMETRY_RESET[10:0];
    set[PPS_PICTURE_HEIGHT +: 11] = GEOMETRY_RESET[26:16];
    set[PPS_INITIAL_QP +: 4] = RC_START_RESET[3:0];
    set[PPS_INITIAL_FULLNESS +: 16] = RC_START_RESET[31:16];
    set[PPS_RC_MODEL_SIZE +: 16] = RC_MODEL_RESET[15:0];
    set[PPS_TGT_OFFSET_HI +: 4] = RC_MODEL_RESET[19:16];
    set[PPS_TGT_OFFSET_LO +: 4] = RC_MODEL_RESET[23:20];
    set[PPS_FLATNESS_ENABLE] = TOOLS_RESET[0];
    set[PPS_FLATNESS_QP +: 4] = TOOLS_RESET[7:4];
    set[PPS_BLOCK_PRED] = TOOLS_RESET[8];
    for (int n = 0; n < 7; n++)
      set[PPS_THRESH + 32 * n +: 32] = RC_THRESH_RESET[n];
    for (int range = 0; range < 15; range++) begin
      set[PPS_MIN_QP + 4 * range +: 4] = RC_RANGE_RESET[range / 4][8 * (range % 4) +: 4];
      set[PPS_MAX_QP + 4 * range +: 4] = RC_RANGE_RESET[range / 4][8 * (range % 4) + 4 +: 4];
    end
    set[PPS_LAST_COLUMN +: 5] = LAST_COLUMN_RESET[4:0];
    return set;
  endfunction

  localparam logic [PPS_WIDTH-1:0] ACTIVE_RESET = reset_parameter_set();

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // PHASE FLAGS
  bit scan_exited = 0;
  bit sequence_started = 0;
  bit rst_n_released = 0;
  bit ring_packet = 0;
  bit watching = 0;
  realtime release_time;

  // FUNCTIONAL SIDE
  // The first clk_half edge after the restart still sees the reset level held from before the
  // stop, and may take a commit that the extension then clears. The watch therefore starts once
  // the bridge has seen rst_half on an edge after the rst_n release. Acknowledges before that are
  // counted, not failed.
  bit bridge_armed = 0;
  logic half_reset_before = 1'b0;
  logic acknowledge_before = 1'b0;
  logic [PPS_WIDTH-1:0] active_before;
  int acknowledges_before_reset = 0;
  int commits_taken = 0;

  always @(posedge rst_n) half_reset_before = 1'b0;

  always @(negedge half_clock) begin
    if (rst_n_released && half_reset_before === 1'b1)
      bridge_armed = 1;
    half_reset_before = rst_half;

    if (scan_exited && !bridge_armed && bridge_acknowledge === 1'b1 && acknowledge_before !== 1'b1) begin
      acknowledges_before_reset++;
      $display("Acknowledge before the bridge reset at %0t, %s", $realtime,
               rst_n_released ? "after the rst_n release" : sequence_started ? "in the reset sequence" : "before the resets");
    end
    if (bridge_armed) begin
      if (bridge_acknowledge !== 1'b0 && bridge_acknowledge !== acknowledge_before) begin
        commits_taken++;
        fail("commit", $sformatf("functional side takes a commit (commit_acknowledge %b, rst_half %b)",
                                 bridge_acknowledge, rst_half));
      end
      if (active_pps !== ACTIVE_RESET && active_pps !== active_before)
        fail("active set", $sformatf("differs from the register reset values in %0d bits",
                                     $countones(active_pps ^ ACTIVE_RESET)));
    end
    acknowledge_before = bridge_acknowledge;
    active_before = active_pps;
  end

  // REGISTER RING SIDE
  // Ring-side commit state is checked from the first ring_clk edge with the ring reset applied.
  // The synchronized acknowledge gets three edges to flush once the bridge is in reset.
  bit ring_reset_seen = 0;
  logic ring_reset_before = 1'b0;
  int ring_edges_armed = 0;
  int scan_exit_ring_edges = 0;

  always @(negedge ring_clk) begin
    if (sequence_started && ring_reset_before === 1'b1)
      ring_reset_seen = 1;
    ring_reset_before = rst_ring;

    if (ring_reset_seen && (ring_request !== 1'b0 || ring_busy !== 1'b0))
      fail("ring commit", $sformatf("commit_request %b commit_busy %b after the ring reset", ring_request, ring_busy));

    if (bridge_armed)
      ring_edges_armed++;
    if (ring_edges_armed > 3 && (ring_ack_sync !== 1'b0 || ring_ack_previous !== 1'b0))
      fail("ring acknowledge", $sformatf("acknowledge reached the ring side (samples %b %b)",
                                         ring_ack_sync, ring_ack_previous));

    if (scan_exited)
      scan_exit_ring_edges++;
    if (scan_exit_ring_edges > 2 && !ring_packet && reg_out_valid !== 1'b0)
      fail("reg_out_valid", $sformatf("is %b with no packet on the ring", reg_out_valid));
  end

  // REGISTER RING READ
  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    @(negedge ring_clk);
    ring_packet = 1;
    reg_in_valid = 1'b1;
    reg_in_write = 1'b0;
    reg_in_column = TILE_COLUMN;
    reg_in_address = address;
    reg_in_data = 32'h0;
    @(negedge ring_clk);
    reg_in_valid = 1'b0;
    reg_in_column = 5'd0;
    reg_in_address = 8'h0;
    value = reg_out_data;
    if (reg_out_valid !== 1'b1 || reg_out_write !== 1'b0 || reg_out_column !== TILE_COLUMN || reg_out_address !== address)
      fail("reg_out", $sformatf("read of 0x%02h came back as valid %b write %b column %0d address 0x%02h",
                                address, reg_out_valid, reg_out_write, reg_out_column, reg_out_address));
    @(negedge ring_clk);
    ring_packet = 0;
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    register_read(address, value);
    if (value !== expected)
      fail("register", $sformatf("%s (0x%02h) reads %h, reset value %h", name, address, value, expected));
  endtask

  // OUTPUTS AFTER THE RESETS
  typedef struct {
    string name;
    int unknown_samples;
  } output_record_t;

  output_record_t records[15] = '{'{"ing_out_valid", 0}, '{"ing_out_start", 0}, '{"ing_out_frame", 0},
                                  '{"ing_out_column", 0}, '{"ing_out_data", 0}, '{"pix_out_valid", 0},
                                  '{"pix_out_line", 0}, '{"pix_out_frame", 0}, '{"pix_out_data", 0},
                                  '{"reg_out_valid", 0}, '{"reg_out_write", 0}, '{"reg_out_column", 0},
                                  '{"reg_out_address", 0}, '{"reg_out_data", 0}, '{"scan_out", 0}};
  int watch_samples = 0;

  function automatic void record(int index, logic [47:0] value);
    if ($isunknown(value))
      records[index].unknown_samples++;
  endfunction

  always @(negedge clk_fast) begin
    if (watching) begin
      watch_samples++;
      record(0, ing_out_valid);
      record(1, ing_out_start);
      record(2, ing_out_frame);
      record(3, ing_out_column);
      record(4, ing_out_data);
      record(5, pix_out_valid);
      record(6, pix_out_line);
      record(7, pix_out_frame);
      record(8, pix_out_data);
      record(9, reg_out_valid);
      record(10, reg_out_write);
      record(11, reg_out_column);
      record(12, reg_out_address);
      record(13, reg_out_data);
      record(14, scan_out);
    end
  end

  // CHAIN LIST
  function automatic int longest_chain(string path);
    int file;
    int longest = 0;
    int chains = 0;
    string line;
    int index;
    string name;
    int count;

    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %s %d", index, name, count) != 3 || index < 0 || index >= CHAINS || count < 1)
        continue;
      chains++;
      longest = count > longest ? count : longest;
    end
    $fclose(file);
    return chains == CHAINS ? longest : -1;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    string path;
    int longest;
    int shift_cycles;
    int capture_cycles;
    int gap;
    int ring_reset_cycles;
    int reset_cycles;
    int ring_lead;
    int ring_hold;
    string order;
    logic left_request;
    logic left_busy;
    logic left_acknowledge;
    logic left_sync;
    logic left_previous;
    logic [31:0] value;
    realtime ring_fall_time;
    realtime reset_fall_time;
    realtime ring_rise_time;
    realtime reset_rise_time;
    int fast_low_edges;

    seed = 1;
    path = "build/flow/scan_chains.txt";
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);
    void'($value$plusargs("chains=%s", path));

    ring_reset_cycles = $urandom_range(4, 6);
    reset_cycles = $urandom_range(2, 9);
    order = $urandom_range(0, 1) ? "serial" : "overlap";
    capture_cycles = $urandom_range(1, 4);
    gap = $urandom_range(3, 40);
    ring_lead = $urandom_range(0, 3);
    ring_hold = $urandom_range(0, 3);

    // Negative runs break the reset rule with +order=early or +order=late, or skip the ring
    // reset with +ring_reset_cycles=0.
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("order=%s", order));
    if (ring_reset_cycles == 0)
      order = "no ring reset";

    longest = longest_chain(path);
    if (longest < 0) begin
      $display("CHECK FAIL (chain list %s unusable)", path);
      $fatal(1, "chain list %s unusable", path);
    end
    if (`ACTIVE_PPS_PROBES != PPS_WIDTH || `MEMORY_FILLS != 26) begin
      $display("CHECK FAIL (%0d active set probes for %0d bits, %0d of 26 macros filled)", `ACTIVE_PPS_PROBES,
               PPS_WIDTH, `MEMORY_FILLS);
      $fatal(1, "netlist probes incomplete");
    end

    // Functional start
    // Registers start unknown. Macro contents start random, as they power up in silicon, because
    // the models would otherwise return X on every read of an unwritten word.
    fill_memories();
    repeat (8) @(negedge ring_clk);

    // Shift
    shift_cycles = longest + EXTRA_SHIFT;
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      scan_in = 16'($urandom);
      @(negedge scan_clk);
    end

    // Capture
    scan_en = 1'b0;
    repeat (capture_cycles) @(negedge scan_clk);
    left_request = ring_request;
    left_busy = ring_busy;
    left_acknowledge = bridge_acknowledge;
    left_sync = bridge_request_sync;
    left_previous = bridge_request_previous;

    // Scan exit, then the functional side runs from the scanned state until the resets
    scan_mode = 1'b0;
    scan_exited = 1;
    repeat (gap) @(negedge clk_fast);

    // Reset sequence
    case (order)
      "overlap": begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_fall_time = $realtime;
        sequence_started = 1;
        repeat (ring_lead) @(posedge ring_clk);
        @(negedge clk_fast);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        fork
          repeat (ring_reset_cycles - ring_lead) @(posedge ring_clk);
          repeat (reset_cycles) @(negedge clk_fast);
        join
        @(negedge clk_fast);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        rst_n_released = 1;
        repeat (ring_hold) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise_time = $realtime;
      end
      "serial": begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_fall_time = $realtime;
        sequence_started = 1;
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise_time = $realtime;
        repeat (ring_hold) @(posedge ring_clk);
        @(negedge clk_fast);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        repeat (reset_cycles) @(negedge clk_fast);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        rst_n_released = 1;
      end
      "early": begin
        // rst_n is released one ring_clk edge after ring_rst_n falls, three edges short.
        @(negedge clk_fast);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        sequence_started = 1;
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_fall_time = $realtime;
        @(posedge ring_clk);
        @(negedge clk_fast);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        rst_n_released = 1;
        repeat (ring_reset_cycles - 1) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise_time = $realtime;
      end
      "late": begin
        // ring_rst_n comes only once the functional side has left reset.
        @(negedge clk_fast);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        sequence_started = 1;
        repeat (reset_cycles) @(negedge clk_fast);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        rst_n_released = 1;
        repeat (SETTLE_EDGES) @(negedge clk_fast);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_fall_time = $realtime;
        repeat (ring_reset_cycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_rise_time = $realtime;
      end
      "no ring reset": begin
        @(negedge clk_fast);
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        sequence_started = 1;
        repeat (reset_cycles) @(negedge clk_fast);
        rst_n = 1'b1;
        reset_rise_time = $realtime;
        rst_n_released = 1;
        ring_fall_time = $realtime;
        ring_rise_time = $realtime;
      end
      default: begin
        $display("CHECK FAIL (unknown order %s)", order);
        $fatal(1, "unknown order %s", order);
      end
    endcase
    release_time = reset_rise_time;
    fast_low_edges = int'((reset_rise_time - reset_fall_time) / FAST_PERIOD);

    // Both resets done
    repeat (SETTLE_EDGES) @(negedge clk_fast);
    repeat (4) @(negedge ring_clk);
    if (rst_fast !== 1'b0 || rst_half !== 1'b0)
      fail("release", $sformatf("functional side still in reset (rst_fast %b, rst_half %b)", rst_fast, rst_half));
    if (!bridge_armed)
      fail("release", "bridge never seen in reset after the rst_n release");
    if (!ring_reset_seen)
      fail("ring reset", "register ring never seen in reset");

    watching = 1;
    repeat (WATCH_EDGES) @(negedge clk_fast);

    // Registers
    register_read(STATUS, value);
    $display("STATUS 0x%08h (commit_busy %b, commit_rejected %b, inject_busy %b, geometry_error %b)",
             value, value[2], value[1], value[3], value[0]);
    if (value !== 32'h0)
      fail("register", $sformatf("STATUS reads %h, reset value 0", value));
    expect_register(CAPABILITY, CAPABILITY_VALUE, "CAPABILITY");
    expect_register(ECC_INJECT, 32'h0, "ECC_INJECT");
    expect_register(GEOMETRY, GEOMETRY_RESET, "GEOMETRY");
    expect_register(RC_START, RC_START_RESET, "RC_START");
    expect_register(RC_MODEL, RC_MODEL_RESET, "RC_MODEL");
    expect_register(TOOLS, TOOLS_RESET, "TOOLS");
    for (int n = 0; n < 7; n++)
      expect_register(RC_THRESH + 8'(n), RC_THRESH_RESET[n], $sformatf("RC_THRESH%0d", n));
    for (int n = 0; n < 4; n++)
      expect_register(RC_RANGE + 8'(n), RC_RANGE_RESET[n], $sformatf("RC_RANGE%0d", n));
    expect_register(LAST_COLUMN, LAST_COLUMN_RESET, "LAST_COLUMN");

    // Status snapshots after the first refresh
    while ($realtime - release_time < STATUS_REFRESH + 500.0)
      @(negedge ring_clk);
    expect_register(ECC_COUNTS, 32'h0, "ECC_COUNTS");
    expect_register(FRAME_COUNTS, 32'h0, "FRAME_COUNTS");
    expect_register(DISPLAY, 32'h0, "DISPLAY");
    expect_register(DECODE_CYCLES, 32'h0, "DECODE_CYCLES");
    register_read(STATUS, value);
    if (value !== 32'h0)
      fail("register", $sformatf("STATUS reads %h at the end, reset value 0", value));
    repeat (4) @(negedge ring_clk);
    watching = 0;

    // Report
    $display("");
    $display("Scan: %0d shift and %0d capture cycles, then %0d clk_fast cycles before the resets", shift_cycles,
             capture_cycles, gap);
    $display("Left by scan: ring commit_request %b commit_busy %b, bridge acknowledge %b request sync %b previous %b",
             left_request, left_busy, left_acknowledge, left_sync, left_previous);
    $display("Resets (%s): ring_rst_n low %0.1f ns, rst_n low %0.2f ns, rst_n released %0.1f ns after ring_rst_n fell",
             order, ring_rise_time - ring_fall_time, reset_rise_time - reset_fall_time, reset_rise_time - ring_fall_time);
    $display("Commit acknowledges before the bridge reset %0d, commits taken after it %0d", acknowledges_before_reset,
             commits_taken);
    $display("");
    $display("output           X samples");
    foreach (records[i]) begin
      $display("%s %0d of %0d", pad(records[i].name, 16), records[i].unknown_samples, watch_samples);
      if (records[i].unknown_samples > 0)
        fail("unknown output", $sformatf("%s unknown in %0d of %0d samples after the resets", records[i].name,
                                         records[i].unknown_samples, watch_samples));
    end
    $display("ROW %s %s %s %s %s %s %s", pad(order, 14), pad($sformatf("%0.0f", ring_rise_time - ring_fall_time), 8),
             pad($sformatf("%0d", fast_low_edges), 7), pad($sformatf("%b/%b", left_request, left_busy), 9),
             pad($sformatf("%0d", acknowledges_before_reset), 8), pad($sformatf("%0d", commits_taken), 8),
             failures == 0 ? "pass" : $sformatf("FAIL (%0d)", failures));
    $display("LEFT_PENDING %0d", (left_request === 1'b1 || left_busy === 1'b1) ? 1 : 0);

    if (failures == 0) begin
      $display("CHECK PASS");
      $finish;
    end
    $display("CHECK FAIL (%0d)", failures);
    $fatal(1, "scan exit check failed");
  end

endmodule
