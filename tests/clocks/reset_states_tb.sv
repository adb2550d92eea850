`timescale 1ns/1ps

`include "probes.svh"

module reset_states_tb;

  localparam real FAST_PERIOD = 0.680;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.77;       // keeps ring_clk edges off the clk_fast grid
  localparam real SCAN_OFFSET = 2.93;

  localparam logic [4:0] TILE_COLUMN = 5'd3;
  localparam int SETTLE_EDGES = 48;         // release is on clk_fast edge 34 after rst_n rises
  localparam int WATCH_EDGES = 400;
  localparam real STATUS_REFRESH = 2000.0;  // ns between status snapshots at most

  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ECC_COUNTS = 8'h05;
  localparam logic [7:0] FRAME_COUNTS = 8'h06;
  localparam logic [7:0] DISPLAY = 8'h07;
  localparam logic [7:0] DECODE_CYCLES = 8'h08;

  // CLOCKS, RESETS AND STRAPS
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b0;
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

  // NEIGHBOUR OUTPUTS
  // The inputs model upstream tiles that power up unknown and take the same
  // resets: each control input turns idle when the upstream ring would, and
  // data buses stay unknown because upstream data registers have no reset.
  logic ing_in_valid = 1'bx;
  logic ing_in_start = 1'bx;
  logic ing_in_frame = 1'bx;
  logic [4:0] ing_in_column = 5'bx;
  logic pix_in_valid = 1'bx;
  logic pix_in_line = 1'bx;
  logic pix_in_frame = 1'bx;
  logic reg_in_valid = 1'bx;
  logic reg_in_write = 1'bx;
  logic [4:0] reg_in_column = 5'bx;
  logic [7:0] reg_in_address = 8'bx;
  logic [31:0] reg_in_data = 32'bx;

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
    .ing_in_valid    (ing_in_valid),
    .ing_in_data     (32'bx),
    .ing_in_start    (ing_in_start),
    .ing_in_frame    (ing_in_frame),
    .ing_in_column   (ing_in_column),
    .ing_out_valid   (ing_out_valid),
    .ing_out_data    (ing_out_data),
    .ing_out_start   (ing_out_start),
    .ing_out_frame   (ing_out_frame),
    .ing_out_column  (ing_out_column),
    .pix_in_valid    (pix_in_valid),
    .pix_in_data     (48'bx),
    .pix_in_line     (pix_in_line),
    .pix_in_frame    (pix_in_frame),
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

  wire qtr_clock = `PROBE_QTR_CLOCK;
  wire [27:0] macro_clocks = `PROBE_MACRO_CLOCKS;

  // RESULTS
  int failures = 0;
  int reports[string];

  function automatic void fail(string signal, string message);
    failures++;
    if (!reports.exists(signal))
      reports[signal] = 0;
    reports[signal]++;
    if (reports[signal] <= 3)
      $display("FAIL  %s %s at %0t", signal, message, $realtime);
  endfunction

  function automatic void expect_idle(string signal, logic value, string when);
    if (value !== 1'b0)
      fail(signal, $sformatf("is %b %s, expected 0", value, when));
  endfunction

  function automatic void expect_known(string signal, logic [47:0] value, string when);
    if ($isunknown(value))
      fail(signal, $sformatf("is %h %s", value, when));
  endfunction

  // OUTPUTS DURING THE RESETS
  // Each ring must be idle from a fixed edge of its own clock on: ingress
  // from the 2nd clk_fast edge with rst_n low, the register ring from the 3rd
  // ring_clk edge (two synchronizer flops), the pixel ring from the 2nd
  // clk_qtr edge of the restarted divider.
  bit ingress_armed = 0;
  bit ring_armed = 0;
  bit pixel_armed = 0;
  bit ring_packet = 0;
  string stage = "in the reset sequence";

  always @(negedge clk_fast) begin
    if (ingress_armed) begin
      expect_idle("ing_out_valid", ing_out_valid, stage);
      expect_idle("ing_out_start", ing_out_start, stage);
      expect_idle("ing_out_frame", ing_out_frame, stage);
      expect_known("ing_out_column", ing_out_column, stage);
    end
    if (pixel_armed) begin
      expect_idle("pix_out_valid", pix_out_valid, stage);
      expect_idle("pix_out_line", pix_out_line, stage);
      expect_idle("pix_out_frame", pix_out_frame, stage);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && !ring_packet) begin
      expect_idle("reg_out_valid", reg_out_valid, stage);
      expect_known("reg_out_write", reg_out_write, stage);
      expect_known("reg_out_column", reg_out_column, stage);
      expect_known("reg_out_address", reg_out_address, stage);
      expect_known("reg_out_data", reg_out_data, stage);
    end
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

  // X REPORT
  typedef struct {
    string name;
    string kind;
    int unknown_samples;
    int unknown_with_valid;
  } output_record_t;

  output_record_t records[$];

  function automatic void record(int index, logic [47:0] value, logic valid);
    if ($isunknown(value)) begin
      records[index].unknown_samples++;
      if (valid !== 1'b0)
        records[index].unknown_with_valid++;
    end
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // SEQUENCE
  initial begin
    automatic int ring_reset_cycles = 4;
    automatic int reset_cycles = 2;
    automatic logic [7:0] snapshots[4] = '{ECC_COUNTS, FRAME_COUNTS, DISPLAY, DECODE_CYCLES};
    logic [31:0] value;
    realtime release_time;

    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    records.push_back('{"ing_out_valid", "control", 0, 0});
    records.push_back('{"ing_out_start", "control", 0, 0});
    records.push_back('{"ing_out_frame", "control", 0, 0});
    records.push_back('{"pix_out_valid", "control", 0, 0});
    records.push_back('{"pix_out_line", "control", 0, 0});
    records.push_back('{"pix_out_frame", "control", 0, 0});
    records.push_back('{"reg_out_valid", "control", 0, 0});
    records.push_back('{"reg_out_write", "control", 0, 0});
    records.push_back('{"scan_out", "scan", 0, 0});
    records.push_back('{"ing_out_column", "reset data", 0, 0});
    records.push_back('{"reg_out_column", "reset data", 0, 0});
    records.push_back('{"reg_out_address", "reset data", 0, 0});
    records.push_back('{"reg_out_data", "reset data", 0, 0});
    records.push_back('{"ing_out_data", "pass-through", 0, 0});
    records.push_back('{"pix_out_data", "pass-through", 0, 0});
    records.push_back('{"macro clocks", "gated clock", 0, 0});

    // Register ring reset first
    repeat (3) @(posedge ring_clk);
    ring_armed = 1;
    @(negedge ring_clk);
    reg_in_valid = 1'b0;
    reg_in_write = 1'b0;
    reg_in_column = 5'd0;
    reg_in_address = 8'h0;
    reg_in_data = 32'h0;
    repeat (ring_reset_cycles - 3) @(posedge ring_clk);

    // Functional reset
    @(negedge clk_fast);
    rst_n = 1'b0;
    repeat (2) @(posedge clk_fast);
    ingress_armed = 1;
    @(negedge clk_fast);
    ing_in_valid = 1'b0;
    ing_in_start = 1'b0;
    ing_in_frame = 1'b0;
    ing_in_column = 5'd0;
    repeat (reset_cycles - 2) @(negedge clk_fast);
    rst_n = 1'b1;
    release_time = $realtime;

    fork
      begin
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge qtr_clock);
        pixel_armed = 1;
        @(negedge clk_fast);
        pix_in_valid = 1'b0;
        pix_in_line = 1'b0;
        pix_in_frame = 1'b0;
      end
    join

    // After both resets
    repeat (SETTLE_EDGES) @(negedge clk_fast);
    repeat (4) @(negedge ring_clk);
    stage = "after both resets";
    $display("Resets: ring_rst_n low %0d ring_clk cycles, rst_n low %0d clk_fast cycles, sequence end at %0t",
             ring_reset_cycles, reset_cycles, $realtime);

    repeat (WATCH_EDGES) begin
      @(negedge clk_fast);
      record(0, ing_out_valid, 1'b0);
      record(1, ing_out_start, 1'b0);
      record(2, ing_out_frame, 1'b0);
      record(3, pix_out_valid, 1'b0);
      record(4, pix_out_line, 1'b0);
      record(5, pix_out_frame, 1'b0);
      record(6, reg_out_valid, 1'b0);
      record(7, reg_out_write, 1'b0);
      record(8, scan_out, scan_en);
      record(9, ing_out_column, 1'b0);
      record(10, reg_out_column, 1'b0);
      record(11, reg_out_address, 1'b0);
      record(12, reg_out_data, 1'b0);
      record(13, ing_out_data, ing_out_valid);
      record(14, pix_out_data, pix_out_valid);
      record(15, macro_clocks, 1'b0);
    end

    // Status over the register ring
    register_read(STATUS, value);
    $display("STATUS 0x%08h (commit_busy %b, inject_busy %b, commit_rejected %b, geometry_error %b)",
             value, value[2], value[3], value[1], value[0]);
    if ($isunknown(value) || value[2] !== 1'b0)
      fail("commit_busy", $sformatf("STATUS reads %h after both resets", value));
    else if (value !== 32'h0)
      fail("STATUS", $sformatf("reads %h, reset value is 0", value));

    // Status snapshots from the functional side
    while ($realtime - release_time < STATUS_REFRESH + 500.0)
      @(negedge ring_clk);
    foreach (snapshots[i]) begin
      register_read(snapshots[i], value);
      $display("register 0x%02h reads 0x%08h", snapshots[i], value);
      if (value !== 32'h0)
        fail("status snapshot", $sformatf("register 0x%02h reads %h, reset value is 0", snapshots[i], value));
    end
    repeat (2) @(negedge ring_clk);

    // Report
    $display("");
    $display("output           kind          X samples  X with valid  verdict");
    foreach (records[i]) begin
      string verdict;
      if (records[i].unknown_samples == 0)
        verdict = "known";
      else if (records[i].kind == "pass-through" && records[i].unknown_with_valid == 0)
        verdict = "X while valid is low, by design (no reset on pass-through data)";
      else if (records[i].kind == "scan" && records[i].unknown_with_valid == 0)
        verdict = "X while scan_en is low, by design (a chain may end on a flop without reset)";
      else begin
        verdict = "FAIL";
        fail(records[i].name, $sformatf("unknown in %0d of %0d samples after both resets",
                                         records[i].unknown_samples, WATCH_EDGES));
      end
      $display("%s %s %s %s %s", pad(records[i].name, 16), pad(records[i].kind, 13),
               pad($sformatf("%0d", records[i].unknown_samples), 10),
               pad($sformatf("%0d", records[i].unknown_with_valid), 13), verdict);
    end

    if (failures == 0) begin
      $display("CHECK PASS");
      $finish;
    end
    $display("CHECK FAIL (%0d)", failures);
    $fatal(1, "reset state check failed");
  end

endmodule
