`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 10.0;
  localparam real FAST_PERIOD = 0.680;
  localparam real RING_PERIOD = 10.0;
  localparam real RING_OFFSET = 1.77;       // keeps ring_clk edges off the scan_clk grid
  localparam real SCAN_OFFSET = 2.93;

  // Every chain gets these bits first and random bits after them, enough to flush the longest chain.
  localparam int ALTERNATING_BITS = 32;
  localparam int WALKING_BITS = 2 * (CHAINS + 8);
  localparam int PATTERN_BITS = ALTERNATING_BITS + WALKING_BITS;

  // CLOCKS AND MODE
  // clk_fast and ring_clk keep running, so a clock mux that lets them through breaks the shift.
  logic clk_fast = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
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

  // DESIGN
  // Functional inputs are unknown throughout, so any D input that leaks past SE shows as X.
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
    .rst_n           (1'bx),
    .ring_rst_n      (1'bx),
    .tile_column     (5'd3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .ing_in_valid    (1'bx),
    .ing_in_data     (32'bx),
    .ing_in_start    (1'bx),
    .ing_in_frame    (1'bx),
    .ing_in_column   (5'bx),
    .ing_out_valid   (ing_out_valid),
    .ing_out_data    (ing_out_data),
    .ing_out_start   (ing_out_start),
    .ing_out_frame   (ing_out_frame),
    .ing_out_column  (ing_out_column),
    .pix_in_valid    (1'bx),
    .pix_in_data     (48'bx),
    .pix_in_line     (1'bx),
    .pix_in_frame    (1'bx),
    .pix_out_valid   (pix_out_valid),
    .pix_out_data    (pix_out_data),
    .pix_out_line    (pix_out_line),
    .pix_out_frame   (pix_out_frame),
    .fsync_frame     (1'bx),
    .fsync_line      (1'bx),
    .reg_in_valid    (1'bx),
    .reg_in_write    (1'bx),
    .reg_in_column   (5'bx),
    .reg_in_address  (8'bx),
    .reg_in_data     (32'bx),
    .reg_out_valid   (reg_out_valid),
    .reg_out_write   (reg_out_write),
    .reg_out_column  (reg_out_column),
    .reg_out_address (reg_out_address),
    .reg_out_data    (reg_out_data)
  );

  // CHAIN LIST
  int length[CHAINS];
  string domain[CHAINS];

  function automatic int read_chains(string path);
    int file;
    int problems = 0;
    string line;
    int index;
    string name;
    int count;

    foreach (length[chain])
      length[chain] = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  cannot open the chain list %s", path);
      return 1;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %s %d", index, name, count) != 3 || index < 0 || index >= CHAINS || count < 1) begin
        $display("FAIL  chain list line not understood: %s", line);
        problems++;
        continue;
      end
      length[index] = count;
      domain[index] = name;
    end
    $fclose(file);
    foreach (length[chain])
      if (length[chain] == 0) begin
        $display("FAIL  chain %0d is missing from %s", chain, path);
        problems++;
      end
    return problems;
  endfunction

  // STIMULUS
  // Per chain: alternating bits with a phase of its own, then a one walking through zeros and a
  // zero walking through ones, placed by chain number so that a crossed chain shows. Alternating
  // bits alone pass a chain that has lost a stage, since one stage less shifts and inverts them.
  function automatic logic pattern_bit(int chain, int position, ref int unsigned state);
    int walking;
    if (position < ALTERNATING_BITS)
      return 1'((position + chain) % 2);
    walking = position - ALTERNATING_BITS;
    if (walking < WALKING_BITS / 2)
      return 1'(walking == chain + 4);
    walking -= WALKING_BITS / 2;
    if (walking < WALKING_BITS / 2)
      return 1'(walking != chain + 4);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // SHIFT AND COMPARE
  // Each stage stores the complement of its SI, so after the edge that loads bit n into the first
  // flop of a chain of L flops, scan_out shows bit n - L + 1, inverted when L is odd.
  initial begin
    string path;
    int problems;
    int longest;
    int total;
    int compared[CHAINS];
    int mismatches[CHAINS];
    int first_mismatch[CHAINS];
    logic stream[CHAINS][$];
    int unsigned state[CHAINS];
    int failed;

    path = "build/flow/scan_chains.txt";
    void'($value$plusargs("chains=%s", path));
    problems = read_chains(path);
    if (problems > 0) begin
      $display("CHECK FAIL");
      $error("chain list %s unusable", path);
      $finish;
    end

    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 ^ (chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    total = longest + PATTERN_BITS;
    foreach (length[chain])
      for (int position = 0; position < total; position++)
        stream[chain].push_back(pattern_bit(chain, position, state[chain]));

    $display("Shift mode: %0d chains, longest %0d flops, %0d scan_clk edges", CHAINS, longest, total);
    for (int edge_number = 0; edge_number < total; edge_number++) begin
      foreach (length[chain])
        scan_in[chain] = stream[chain][edge_number];
      @(posedge scan_clk);
      @(negedge scan_clk);
      foreach (length[chain]) begin
        int source;
        logic expected;
        source = edge_number - length[chain] + 1;
        if (source < 0)
          continue;
        expected = stream[chain][source] ^ 1'(length[chain] % 2);
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = edge_number;
          if (mismatches[chain] <= 3)
            $display("FAIL  chain %0d edge %0d: scan_out %b, expected %b (bit %0d)",
                     chain, edge_number, scan_out[chain], expected, source);
        end
      end
    end

    // RESULTS
    $display("");
    $display("chain  domain     length  compared  mismatches  first  result");
    failed = 0;
    foreach (length[chain]) begin
      string result;
      result = mismatches[chain] == 0 && compared[chain] >= PATTERN_BITS ? "pass" : "FAIL";
      if (result != "pass")
        failed++;
      $display("%5d  %s  %6d  %8d  %10d  %5s  %s", chain, pad(domain[chain], 9), length[chain], compared[chain],
               mismatches[chain], first_mismatch[chain] < 0 ? "-" : $sformatf("%0d", first_mismatch[chain]), result);
    end
    if (failed == 0) begin
      $display("CHECK PASS");
    end else begin
      $display("CHECK FAIL");
      $error("%0d of %0d chains failed", failed, CHAINS);
    end
    $finish;
  end

endmodule
