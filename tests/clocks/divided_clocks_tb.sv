`timescale 1ns/1ps

`include "probes.svh"

module divided_clocks_tb;

  localparam real FAST_PERIOD = 0.680;
  localparam real RING_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.77;       // keeps ring_clk and scan_clk edges off the clk_fast grid
  localparam real SCAN_OFFSET = 2.93;

  localparam int RELEASE_QTR_CYCLES = 8;
  localparam int CLOCK_STOP_EDGE = 2;       // rst_n is registered once before it clears the divider
  localparam int OBSERVE_EDGES = 64;
  localparam int PHASES = 3;
  localparam int RISES_LISTED = 12;

  // CLOCKS, RESETS AND STRAPS
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [4:0] tile_column = 5'd2;

  always #(FAST_PERIOD / 2) clk_fast = !clk_fast;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    #(SCAN_OFFSET);
    forever #(SCAN_PERIOD / 2) scan_clk = !scan_clk;
  end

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
    .tile_column     (tile_column),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_in_valid    (1'b0),
    .ing_in_data     (32'd0),
    .ing_in_start    (1'b0),
    .ing_in_frame    (1'b0),
    .ing_in_column   (5'd0),
    .ing_out_valid   (ing_out_valid),
    .ing_out_data    (ing_out_data),
    .ing_out_start   (ing_out_start),
    .ing_out_frame   (ing_out_frame),
    .ing_out_column  (ing_out_column),
    .pix_in_valid    (1'b0),
    .pix_in_data     (48'd0),
    .pix_in_line     (1'b0),
    .pix_in_frame    (1'b0),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_line    (pix_out_line),
    .pix_out_frame   (pix_out_frame),
    .fsync_frame     (1'b0),
    .fsync_line      (1'b0),
    .reg_in_valid    (1'b0),
    .reg_in_write    (1'b0),
    .reg_in_column   (5'd0),
    .reg_in_address  (8'd0),
    .reg_in_data     (32'd0),
    .reg_out_valid   (reg_out_valid),
    .reg_out_write   (reg_out_write),
    .reg_out_column  (reg_out_column),
    .reg_out_address (reg_out_address),
    .reg_out_data    (reg_out_data)
  );

  // PROBES
  wire half_clock = `PROBE_HALF_CLOCK;
  wire qtr_clock = `PROBE_QTR_CLOCK;
  wire half_divider = `PROBE_HALF_DIVIDER;
  wire qtr_divider = `PROBE_QTR_DIVIDER;
  wire rst_fast = `PROBE_RST_FAST;
  wire rst_half = `PROBE_RST_HALF;
  wire rst_qtr = `PROBE_RST_QTR;

  // EDGE RECORDS
  // Divided edges are counted as events, so a glitch shows up as an extra rise.
  int half_rises = 0;
  int qtr_rises = 0;
  realtime fast_edge_time = 0.0;
  realtime half_rise_time = 0.0;
  realtime qtr_rise_time = 0.0;

  always @(posedge clk_fast) fast_edge_time = $realtime;

  always @(posedge half_clock) begin
    half_rises++;
    half_rise_time = $realtime;
  end

  always @(posedge qtr_clock) begin
    qtr_rises++;
    qtr_rise_time = $realtime;
  end

  // RESULTS
  int failures = 0;
  real skew_limit = 0.0;
  real max_skew = 0.0;
  int expected_first_edge = -1;

  typedef struct {
    string name;
    int low_edges;
    int stop_edge;
    int first_edge;
    int half_period;
    int qtr_period;
    int fast_fall;
    int half_fall;
    int qtr_fall;
    int fast_release;
    int half_release;
    int qtr_release;
    int qtr_cycles;
    logic half_first_reset;
    logic qtr_first_reset;
  } figures_t;

  figures_t figures[PHASES];
  string phase_names[PHASES] = '{"power-up", "warm", "scan exit"};
  string phase_tags[PHASES] = '{"power-up", "warm", "scan-exit"};
  int phase = 0;

  // First divided rises of each phase, as clk_fast edge numbers
  int half_rise_edges[PHASES][RISES_LISTED];
  int qtr_rise_edges[PHASES][RISES_LISTED];
  int half_listed[PHASES] = '{default: 0};
  int qtr_listed[PHASES] = '{default: 0};

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL  %s: %s at %0t", phase_names[phase], message, $realtime);
  endfunction

  // RESET PULSE AND MEASUREMENT
  // Edges are numbered from the rst_n release, edge 1 being the first clk_fast
  // rise after it. Levels are sampled half a period after each edge, so a
  // sample shows what the next edge will see.
  task automatic reset_and_measure();
    int low_edges;
    int half_seen;
    int qtr_seen;
    int half_count;
    int qtr_count;
    int last_half_edge;
    int last_qtr_edge;
    logic fast_before;
    logic half_before;
    logic qtr_before;
    logic half_level;
    logic qtr_level;
    logic half_expected;
    logic qtr_expected;
    bit half_rose;
    bit qtr_rose;
    real skew;

    figures[phase] = '{default: -1, name: phase_names[phase], half_first_reset: 1'bx, qtr_first_reset: 1'bx};

    // Clocks stop
    low_edges = $urandom_range(2, 9);
    figures[phase].low_edges = low_edges;
    @(negedge clk_fast);
    rst_n = 1'b0;
    for (int k = 1; k <= low_edges; k++) begin
      half_seen = half_rises;
      qtr_seen = qtr_rises;
      @(negedge clk_fast);
      half_level = half_clock;
      qtr_level = qtr_clock;
      if (half_level !== 1'b0 || qtr_level !== 1'b0 || half_rises != half_seen || qtr_rises != qtr_seen)
        figures[phase].stop_edge = -1;
      else if (figures[phase].stop_edge < 0)
        figures[phase].stop_edge = k;
      if (k >= CLOCK_STOP_EDGE && (half_level !== 1'b0 || qtr_level !== 1'b0))
        fail($sformatf("divided clocks not held low at edge %0d after rst_n fell (half %b, qtr %b)",
                       k, half_level, qtr_level));
      if (k >= CLOCK_STOP_EDGE && (half_rises != half_seen || qtr_rises != qtr_seen))
        fail($sformatf("divided clock rose at edge %0d while rst_n was low", k));
    end

    // Release and restart
    fast_before = rst_fast;
    half_before = rst_half;
    qtr_before = rst_qtr;
    rst_n = 1'b1;
    half_count = 0;
    qtr_count = 0;
    last_half_edge = -1;
    last_qtr_edge = -1;

    for (int n = 1; n <= OBSERVE_EDGES; n++) begin
      half_seen = half_rises;
      qtr_seen = qtr_rises;
      @(negedge clk_fast);
      half_level = half_clock;
      qtr_level = qtr_clock;
      half_rose = (half_rises != half_seen);
      qtr_rose = (qtr_rises != qtr_seen);

      if (half_rises - half_seen > 1 || qtr_rises - qtr_seen > 1)
        fail($sformatf("more than one divided rise in the cycle of edge %0d", n));
      if (half_rose && half_rise_time - fast_edge_time >= FAST_PERIOD / 2)
        fail($sformatf("clk_half rose away from clk_fast edge %0d", n));
      if (qtr_rose && qtr_rise_time - fast_edge_time >= FAST_PERIOD / 2)
        fail($sformatf("clk_qtr rose away from clk_fast edge %0d", n));

      if (figures[phase].first_edge < 0 && (half_rose || qtr_rose || half_level !== 1'b0 || qtr_level !== 1'b0))
        figures[phase].first_edge = n;

      if (half_rose && half_listed[phase] < RISES_LISTED)
        half_rise_edges[phase][half_listed[phase]++] = n;
      if (qtr_rose && qtr_listed[phase] < RISES_LISTED)
        qtr_rise_edges[phase][qtr_listed[phase]++] = n;

      // Divided waveform
      if (figures[phase].first_edge > 0) begin
        half_expected = ((n - figures[phase].first_edge) % 2) == 0;
        qtr_expected = ((n - figures[phase].first_edge) % 4) < 2;
        if (half_level !== half_expected || qtr_level !== qtr_expected)
          fail($sformatf("edge %0d: clk_half %b clk_qtr %b, expected %b %b",
                         n, half_level, qtr_level, half_expected, qtr_expected));
        if (half_rose != (((n - figures[phase].first_edge) % 2) == 0))
          fail($sformatf("clk_half rise %0s at edge %0d", half_rose ? "unexpected" : "missing", n));
        if (qtr_rose != (((n - figures[phase].first_edge) % 4) == 0))
          fail($sformatf("clk_qtr rise %0s at edge %0d", qtr_rose ? "unexpected" : "missing", n));
      end

      if (half_rose) begin
        if (last_half_edge > 0) begin
          if (figures[phase].half_period < 0)
            figures[phase].half_period = n - last_half_edge;
          else if (figures[phase].half_period != n - last_half_edge)
            figures[phase].half_period = 0;
        end
        last_half_edge = n;
      end
      if (qtr_rose) begin
        if (last_qtr_edge > 0) begin
          if (figures[phase].qtr_period < 0)
            figures[phase].qtr_period = n - last_qtr_edge;
          else if (figures[phase].qtr_period != n - last_qtr_edge)
            figures[phase].qtr_period = 0;
        end
        last_qtr_edge = n;
      end

      // Common rise
      if (qtr_rose) begin
        if (!half_rose) begin
          fail($sformatf("clk_qtr rose at edge %0d without clk_half", n));
        end else begin
          skew = half_rise_time > qtr_rise_time ? half_rise_time - qtr_rise_time : qtr_rise_time - half_rise_time;
          if (skew > max_skew)
            max_skew = skew;
          if (skew > skew_limit)
            fail($sformatf("clk_half and clk_qtr rise %0.3f ns apart at edge %0d", skew, n));
        end
      end

      // Resets seen by each domain at this edge
      if (fast_before !== 1'b0 && figures[phase].fast_release < 0 && rst_fast === 1'b0)
        figures[phase].fast_fall = n;
      if (figures[phase].fast_release < 0) begin
        if (fast_before === 1'b0)
          figures[phase].fast_release = n;
        else if (fast_before !== 1'b1)
          fail($sformatf("rst_fast is %b at edge %0d", fast_before, n));
      end else if (fast_before !== 1'b0) begin
        fail($sformatf("rst_fast asserted again at edge %0d", n));
      end

      if (half_rose) begin
        half_count++;
        if (half_count == 1)
          figures[phase].half_first_reset = half_before;
        else if (figures[phase].half_release < 0 && half_before === 1'b0)
          figures[phase].half_release = n;
        else if (figures[phase].half_release < 0 && half_before !== 1'b1)
          fail($sformatf("rst_half is %b at clk_half edge %0d (clk_fast edge %0d)", half_before, half_count, n));
        else if (figures[phase].half_release > 0 && half_before !== 1'b0)
          fail($sformatf("rst_half asserted again at edge %0d", n));
        if (half_count >= 2 && rst_half === 1'b0 && half_before === 1'b1)
          figures[phase].half_fall = n;
      end

      if (qtr_rose) begin
        qtr_count++;
        if (qtr_count == 1)
          figures[phase].qtr_first_reset = qtr_before;
        else if (figures[phase].qtr_release < 0 && qtr_before === 1'b0) begin
          figures[phase].qtr_release = n;
          figures[phase].qtr_cycles = qtr_count - 1;
        end else if (figures[phase].qtr_release < 0 && qtr_before !== 1'b1)
          fail($sformatf("rst_qtr is %b at clk_qtr edge %0d (clk_fast edge %0d)", qtr_before, qtr_count, n));
        else if (figures[phase].qtr_release > 0 && qtr_before !== 1'b0)
          fail($sformatf("rst_qtr asserted again at edge %0d", n));
        if (qtr_count >= 2 && rst_qtr === 1'b0 && qtr_before === 1'b1)
          figures[phase].qtr_fall = n;
      end

      fast_before = rst_fast;
      if (half_rose)
        half_before = rst_half;
      if (qtr_rose)
        qtr_before = rst_qtr;
    end

    // Phase verdict
    if (figures[phase].first_edge < 0)
      fail("no divided edge after the rst_n release");
    if (figures[phase].half_period != 2 || figures[phase].qtr_period != 4)
      fail($sformatf("divided periods %0d and %0d clk_fast cycles", figures[phase].half_period, figures[phase].qtr_period));
    if (figures[phase].fast_release < 0 || figures[phase].half_release < 0 || figures[phase].qtr_release < 0)
      fail("a functional reset was not released");
    else if (figures[phase].fast_release != figures[phase].half_release ||
             figures[phase].fast_release != figures[phase].qtr_release)
      fail($sformatf("resets released on edges %0d, %0d and %0d", figures[phase].fast_release,
                     figures[phase].half_release, figures[phase].qtr_release));
    else if (figures[phase].qtr_cycles != RELEASE_QTR_CYCLES)
      fail($sformatf("release %0d clk_qtr cycles after the restart", figures[phase].qtr_cycles));
    if (figures[phase].first_edge != figures[0].first_edge)
      fail($sformatf("first divided edge %0d, earlier phase had %0d", figures[phase].first_edge, figures[0].first_edge));
    if (expected_first_edge >= 0 && figures[phase].first_edge != expected_first_edge)
      fail($sformatf("first divided edge %0d, expected %0d", figures[phase].first_edge, expected_first_edge));
  endtask

  // SCAN SESSION
  // The divider must be clear after every capture edge. Shift edges are not
  // checked, because once chains are stitched the divider flops may shift data.
  task automatic scan_session();
    int shift_cycles;

    @(negedge scan_clk);
    scan_mode = 1'b1;
    for (int block = 0; block < 3; block++) begin
      shift_cycles = $urandom_range(8, 24);
      scan_en = 1'b1;
      for (int cycle = 0; cycle < shift_cycles; cycle++) begin
        scan_in = 16'($urandom);
        @(posedge scan_clk);
        #(SCAN_PERIOD / 4);
        if (half_clock !== 1'b1 || qtr_clock !== 1'b1)
          fail("divided clock roots do not follow scan_clk");
        @(negedge scan_clk);
        if (half_clock !== 1'b0 || qtr_clock !== 1'b0)
          fail("divided clock roots do not follow scan_clk");
      end
      scan_en = 1'b0;
      for (int cycle = 0; cycle < 2; cycle++) begin
        @(negedge scan_clk);
        if (half_divider !== 1'b0 || qtr_divider !== 1'b0)
          fail($sformatf("divider not held in scan mode (half %b, qtr %b)", half_divider, qtr_divider));
      end
    end
    scan_mode = 1'b0;
  endtask

  function automatic string edge_list(int edges[RISES_LISTED], int count);
    string text = "";
    for (int k = 0; k < count; k++)
      text = {text, $sformatf(" %0d", edges[k])};
    return text;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int gap;
    string trace_file;

    if ($value$plusargs("seed=%d", seed))
      process::self().srandom(seed);
    if ($value$plusargs("trace=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(0, clk_fast, rst_n, ring_rst_n, scan_mode, half_clock, qtr_clock);
    end
    void'($value$plusargs("skew_limit=%f", skew_limit));
    void'($value$plusargs("first_edge=%d", expected_first_edge));

    // Power-up from the random start state
    repeat ($urandom_range(0, 7)) @(negedge clk_fast);
    reset_and_measure();
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;

    // Warm reset while running
    phase = 1;
    repeat ($urandom_range(1, 40)) @(negedge clk_fast);
    reset_and_measure();

    // Scan exit, then both resets
    phase = 2;
    scan_session();
    gap = $urandom_range(3, 40);
    repeat (gap) @(negedge clk_fast);
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    reset_and_measure();
    ring_rst_n = 1'b1;

    // Figures
    $display("");
    $display("Edges are clk_fast rises counted from the rst_n release.");
    $display("phase      rst_n low  clocks low  first    half    qtr     reset falls   release  qtr cycles  reset seen at");
    $display("           (edges)    from edge   divided  period  period  fast/half/qtr edge     to release  first half/qtr");
    for (int p = 0; p < PHASES; p++)
      $display("%s %s %s %s %s %s %s %s %s %s", pad(figures[p].name, 10), pad($sformatf("%0d", figures[p].low_edges), 10),
               pad($sformatf("%0d", figures[p].stop_edge), 11), pad($sformatf("%0d", figures[p].first_edge), 8),
               pad($sformatf("%0d", figures[p].half_period), 7), pad($sformatf("%0d", figures[p].qtr_period), 7),
               pad($sformatf("%0d/%0d/%0d", figures[p].fast_fall, figures[p].half_fall, figures[p].qtr_fall), 13),
               pad($sformatf("%0d", figures[p].fast_release), 8), pad($sformatf("%0d", figures[p].qtr_cycles), 11),
               $sformatf("%b/%b", figures[p].half_first_reset, figures[p].qtr_first_reset));
    $display("FIRST_EDGE %0d", figures[0].first_edge);
    $display("RELEASE_EDGE %0d", figures[0].fast_release);
    $display("MAX_SKEW_NS %0.3f", max_skew);

    // Rise lists, one line a clock and phase, then each phase's rst_n low edges, first rise and release
    for (int p = 0; p < PHASES; p++) begin
      $display("RISES %s clk_half%s", phase_tags[p], edge_list(half_rise_edges[p], half_listed[p]));
      $display("RISES %s clk_qtr%s", phase_tags[p], edge_list(qtr_rise_edges[p], qtr_listed[p]));
      $display("PHASE %s %0d %0d %0d", phase_tags[p], figures[p].low_edges, figures[p].first_edge,
               figures[p].fast_release);
    end

    if (failures == 0) begin
      $display("CHECK PASS");
      $finish;
    end
    $display("CHECK FAIL (%0d)", failures);
    $fatal(1, "divided clock check failed");
  end

endmodule
