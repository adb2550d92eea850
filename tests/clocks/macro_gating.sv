`timescale 1ns/1ps

package macro_gating;

  class pin_record;
    string name;
    string group;
    int index;
    longint ungated_edges;
    longint gated_edges;
    longint accesses;
    longint shift_edges;
    longint without_access;    // gated edges on edges with no access
    longint without_edge;      // accesses with no gated edge
    longint unknowns;          // unknown enable at an edge, or unknown gated clock
    longint skipped;           // edges before the enables were first known

    // WINDOW OF ONE RISING EDGE
    bit counting;
    bit pending;
    bit access;
    bit expected;
    realtime rise_time = -1.0;
    realtime gated_time = -1.0;
    longint gated_seen;
    longint gated_judged;
    int reports;

    function void report(string message, realtime at);
      reports++;
      if (reports <= 3)
        $display("FAIL  %s %s at %0.3f ns", name, message, at);
    endfunction

    function void judge();
      longint arrived = gated_seen - gated_judged;
      bit matched = arrived > 0 && gated_time == rise_time;
      longint stray = arrived - (matched ? 1 : 0);
      gated_judged = gated_seen;
      gated_edges += arrived;
      if (pending && matched && !expected) begin
        without_access++;
        report("gated edge without an access", rise_time);
      end
      if (pending && !matched && expected) begin
        without_edge++;
        report(access ? "access without a gated edge" : "shift edge without a gated edge", rise_time);
      end
      if (stray > 0) begin
        without_access += stray;
        report($sformatf("%0d gated edges away from a rising input edge, the last", stray), gated_time);
      end
      pending = 0;
    endfunction

    // Closes the last window when the run ends. A window opened in the final time step may still
    // miss its gated edge, so it is taken back.
    function void close();
      if (pending && rise_time == $realtime) begin
        ungated_edges--;
        accesses -= access;
        shift_edges -= expected && !access;
        pending = 0;
        gated_judged = gated_seen;
      end
      if (counting && (pending || gated_seen != gated_judged))
        judge();
    endfunction
  endclass

  pin_record pins[$];

endpackage

module gated_clock_monitor #(
    parameter int    INDEX = 0,
    parameter string NAME = "",
    parameter string GROUP = ""
) (
    input ungated,      // clock input of the gate
    input gated,        // clock pin of the macro
    input enable,       // enable pin of the macro for this port
    input shift,        // test enable of the gate
    input armed
);

  import macro_gating::*;

  pin_record pin = new();

  initial begin
    pin.index = INDEX;
    pin.name = NAME;
    pin.group = GROUP;
    pins.push_back(pin);
  end

  // ENABLE BEFORE THE EDGE
  // Zero-delay netlists race at a clock edge: the flops that drive an enable can switch in an
  // earlier delta than the gate's clock input rises, since the two clock paths pass different
  // numbers of buffers. Each enable is therefore taken as it stood before the time step of the
  // rising edge, which is the value that the gate's latch and the macro hold at that edge.
  logic enable_now = 1'bx;
  logic enable_before = 1'bx;
  realtime enable_stamp = -1.0;
  logic shift_now = 1'bx;
  logic shift_before = 1'bx;
  realtime shift_stamp = -1.0;

  // A signal that has not changed since time 0, a tied test enable for one, is read directly.
  function automatic logic settled(logic value, logic latest, logic prior, realtime stamp);
    if (stamp < 0.0)
      return value;
    return stamp == $realtime ? prior : latest;
  endfunction

  always @(enable) begin
    if ($realtime != enable_stamp) begin
      enable_before = enable_now;
      enable_stamp = $realtime;
    end
    enable_now = enable;
  end

  always @(shift) begin
    if ($realtime != shift_stamp) begin
      shift_before = shift_now;
      shift_stamp = $realtime;
    end
    shift_now = shift;
  end

  // EDGES
  // A rising edge of the gate's input opens a window that is judged at the next falling edge, when
  // every gated edge of that time step has arrived whatever the delta order. Counting starts at the
  // first rising edge after armed goes high on which the enables are known. From then on an unknown
  // enable or gated clock is a fault.
  logic ungated_last = 1'bx;
  logic gated_last = 1'bx;

  always @(ungated) begin
    if (pin.pending && ungated !== 1'b1)
      pin.judge();
    if (ungated === 1'b1 && ungated_last !== 1'b1 && armed) begin
      automatic logic enable_edge = settled(enable, enable_now, enable_before, enable_stamp);
      automatic logic shift_edge = settled(shift, shift_now, shift_before, shift_stamp);
      automatic bit unknown = $isunknown(enable_edge) || $isunknown(shift_edge);
      if (!pin.counting && !unknown) begin
        pin.counting = 1;
        pin.gated_judged = pin.gated_seen - (pin.gated_time == $realtime ? 1 : 0);
      end
      if (!pin.counting)
        pin.skipped++;
      else begin
        pin.ungated_edges++;
        if (unknown) begin
          pin.unknowns++;
          pin.report($sformatf("enable %b, test enable %b at a rising edge", enable_edge, shift_edge), $realtime);
        end
        pin.access = enable_edge === 1'b1;
        pin.expected = pin.access || shift_edge === 1'b1;
        pin.accesses += pin.access;
        pin.shift_edges += shift_edge === 1'b1 && !pin.access;
        pin.rise_time = $realtime;
        pin.pending = 1;
      end
    end
    ungated_last = ungated;
  end

  always @(gated) begin
    if (gated === 1'b1 && gated_last !== 1'b1) begin
      pin.gated_seen++;
      pin.gated_time = $realtime;
    end
    if ($isunknown(gated) && pin.counting) begin
      pin.unknowns++;
      pin.report("gated clock unknown", $realtime);
    end
    gated_last = gated;
  end

endmodule

module macro_gating_probe;

  import macro_gating::*;

  `define GATING_DUT tiree_frc_tb.dut
  `define GATING_DUT_RESET tiree_frc_tb.rst_n
  `define GATED_PIN(index, label, group, gate, macro, clock_pin, enable_pin) \
    gated_clock_monitor #(.INDEX(index), .NAME(label), .GROUP(group)) u_pin_``index ( \
      .ungated (gate .CLK), .gated (macro .clock_pin), .enable (macro .enable_pin), .shift (gate .SE), .armed (armed))

  // Edges count from the first release of rst_n on. In four states the divided domains leave their
  // registers unknown for the first edges after it, which each monitor skips.
  logic armed = 1'b0;
  realtime armed_at;

  initial begin
    @(posedge `GATING_DUT_RESET);
    armed = 1'b1;
    armed_at = $realtime;
  end

  // PINS
`ifdef NETLIST
  `GATED_PIN(0,  "frame 0.0", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[0].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[0].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(1,  "frame 0.1", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[1].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[1].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(2,  "frame 0.2", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[2].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[2].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(3,  "frame 0.3", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[3].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[3].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(4,  "frame 0.4", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[4].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[4].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(5,  "frame 0.5", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[5].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[5].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(6,  "frame 0.6", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[6].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[6].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(7,  "frame 0.7", "frame store", `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[7].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[0].g_slice[7].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(8,  "frame 1.0", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[0].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[0].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(9,  "frame 1.1", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[1].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[1].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(10, "frame 1.2", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[2].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[2].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(11, "frame 1.3", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[3].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[3].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(12, "frame 1.4", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[4].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[4].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(13, "frame 1.5", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[5].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[5].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(14, "frame 1.6", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[6].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[6].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(15, "frame 1.7", "frame store", `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[7].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[1].g_slice[7].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(16, "frame 2.0", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[0].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[0].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(17, "frame 2.1", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[1].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[1].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(18, "frame 2.2", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[2].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[2].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(19, "frame 2.3", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[3].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[3].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(20, "frame 2.4", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[4].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[4].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(21, "frame 2.5", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[5].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[5].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(22, "frame 2.6", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[6].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[6].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(23, "frame 2.7", "frame store", `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[7].u_sram.u_clock_gate.u_cell , `GATING_DUT.\u_frame_store.g_buffer[2].g_slice[7].u_sram.u_macro , clk, ce_in);
  `GATED_PIN(24, "rate write", "rate buffer", `GATING_DUT.\u_rate_buffer.u_write_gate.u_cell , `GATING_DUT.\u_rate_buffer.u_macro , wclk, wen_in);
  `GATED_PIN(25, "rate read",  "rate buffer", `GATING_DUT.\u_rate_buffer.u_read_gate.u_cell , `GATING_DUT.\u_rate_buffer.u_macro , rclk, ren_in);
  `GATED_PIN(26, "line write", "line buffer", `GATING_DUT.\u_line_buffer.u_write_gate.u_cell , `GATING_DUT.\u_line_buffer.u_macro , wclk, wen_in);
  `GATED_PIN(27, "line read",  "line buffer", `GATING_DUT.\u_line_buffer.u_read_gate.u_cell , `GATING_DUT.\u_line_buffer.u_macro , rclk, ren_in);
`else
  for (genvar b = 0; b < 3; b++) begin : g_buffer
    for (genvar k = 0; k < 8; k++) begin : g_slice
      gated_clock_monitor #(.INDEX(8 * b + k), .NAME($sformatf("frame %0d.%0d", b, k)), .GROUP("frame store")) u_pin (
        .ungated (`GATING_DUT.u_frame_store.g_buffer[b].g_slice[k].u_sram.u_clock_gate.u_cell.CLK),
        .gated   (`GATING_DUT.u_frame_store.g_buffer[b].g_slice[k].u_sram.u_macro.clk),
        .enable  (`GATING_DUT.u_frame_store.g_buffer[b].g_slice[k].u_sram.u_macro.ce_in),
        .shift   (`GATING_DUT.u_frame_store.g_buffer[b].g_slice[k].u_sram.u_clock_gate.u_cell.SE),
        .armed   (armed));
    end
  end
  `GATED_PIN(24, "rate write", "rate buffer", `GATING_DUT.u_rate_buffer.u_write_gate.u_cell, `GATING_DUT.u_rate_buffer.u_macro, wclk, wen_in);
  `GATED_PIN(25, "rate read",  "rate buffer", `GATING_DUT.u_rate_buffer.u_read_gate.u_cell, `GATING_DUT.u_rate_buffer.u_macro, rclk, ren_in);
  `GATED_PIN(26, "line write", "line buffer", `GATING_DUT.u_line_buffer.u_write_gate.u_cell, `GATING_DUT.u_line_buffer.u_macro, wclk, wen_in);
  `GATED_PIN(27, "line read",  "line buffer", `GATING_DUT.u_line_buffer.u_read_gate.u_cell, `GATING_DUT.u_line_buffer.u_macro, rclk, ren_in);
`endif

  localparam int PINS = 28;

  // EARLY STOP
  // +gating_stop_us=N ends the run after N us of the workload, for a shorter netlist run.
  real stop_us = 0.0;

  initial begin
    if ($value$plusargs("gating_stop_us=%f", stop_us) && stop_us > 0.0) begin
      #(stop_us * 1000.0);
      @(negedge tiree_frc_tb.clk_fast);
      $display("GATING_STOP at %0.3f us", $realtime / 1000.0);
      $finish;
    end
  end

  // REPORT
  function automatic string share(longint part, longint whole);
    return whole == 0 ? "-" : $sformatf("%0.2f", 100.0 * part / whole);
  endfunction

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void row(string name, longint ungated, longint gated, longint accesses,
                              longint without_access, longint without_edge, longint unknowns);
    $display("%s %12d %12d %12d %9s %10d %10d %8d", pad(name, 18), ungated, gated, accesses,
             share(accesses, ungated), without_access, without_edge, unknowns);
  endfunction

  final begin
    automatic pin_record ordered[PINS];
    automatic string groups[3] = '{"frame store", "rate buffer", "line buffer"};
    automatic longint total[6] = '{0, 0, 0, 0, 0, 0};
    automatic longint faults = 0;
    automatic int present = 0;

    foreach (pins[i])
      pins[i].close();
    foreach (pins[i])
      if (pins[i].index >= 0 && pins[i].index < PINS && ordered[pins[i].index] == null) begin
        ordered[pins[i].index] = pins[i];
        present++;
      end

    $display("");
    $display("Macro clock pins from %0.3f us to %0.3f us (rising edges, share is accesses per ungated edge)",
             armed_at / 1000.0, $realtime / 1000.0);
    $display("%s %12s %12s %12s %9s %10s %10s %8s", pad("pin", 18), "ungated", "gated", "accesses",
             "share %", "no access", "no edge", "unknown");
    foreach (ordered[i])
      if (ordered[i] != null)
        row(ordered[i].name, ordered[i].ungated_edges, ordered[i].gated_edges, ordered[i].accesses,
            ordered[i].without_access, ordered[i].without_edge, ordered[i].unknowns);
    $display("");
    foreach (groups[g]) begin
      automatic longint sums[6] = '{0, 0, 0, 0, 0, 0};
      automatic int count = 0;
      foreach (ordered[i])
        if (ordered[i] != null && ordered[i].group == groups[g]) begin
          count++;
          sums[0] += ordered[i].ungated_edges;
          sums[1] += ordered[i].gated_edges;
          sums[2] += ordered[i].accesses;
          sums[3] += ordered[i].without_access;
          sums[4] += ordered[i].without_edge;
          sums[5] += ordered[i].unknowns;
        end
      foreach (sums[j])
        total[j] += sums[j];
      row($sformatf("%s (%0d)", groups[g], count), sums[0], sums[1], sums[2], sums[3], sums[4], sums[5]);
    end
    row($sformatf("total (%0d)", present), total[0], total[1], total[2], total[3], total[4], total[5]);

    foreach (ordered[i])
      if (ordered[i] != null && ordered[i].shift_edges > 0)
        $display("%s: %0d shift edges without an access", ordered[i].name, ordered[i].shift_edges);
    begin
      automatic longint fewest = -1;
      automatic longint most = 0;
      foreach (ordered[i])
        if (ordered[i] != null) begin
          if (fewest < 0 || ordered[i].skipped < fewest)
            fewest = ordered[i].skipped;
          if (ordered[i].skipped > most)
            most = ordered[i].skipped;
        end
      $display("Edges skipped after the first release of rst_n before the enables were known: %0d to %0d a pin",
               fewest, most);
    end
    foreach (ordered[i])
      if (ordered[i] != null && ordered[i].ungated_edges == 0) begin
        $display("FAIL  %s: no edge counted", ordered[i].name);
        faults++;
      end

    faults += total[3] + total[4] + total[5];
    if (present != PINS)
      $display("FAIL  %0d of %0d macro clock pins probed", present, PINS);
    if (total[0] == 0)
      $display("FAIL  no clock edge reached the gates");
    foreach (ordered[i])
      if (ordered[i] != null && ordered[i].without_access + ordered[i].without_edge + ordered[i].unknowns > 0)
        $display("BROKEN %s: %0d gated edges without an access, %0d accesses without a gated edge, %0d unknown",
                 ordered[i].name, ordered[i].without_access, ordered[i].without_edge, ordered[i].unknowns);
    if (present == PINS && total[0] > 0 && faults == 0)
      $display("CHECK PASS");
    else
      $display("CHECK FAIL");
  end

endmodule
