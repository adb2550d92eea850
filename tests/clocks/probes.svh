`ifdef NETLIST
  `define PROBE_HALF_CLOCK   dut.\u_clock_reset.u_mux_half.u_cell .Y
  `define PROBE_QTR_CLOCK    dut.\u_clock_reset.u_mux_qtr.u_cell .Y
  `define PROBE_HALF_DIVIDER dut.\u_clock_reset.u_mux_half.u_cell .A1
  `define PROBE_QTR_DIVIDER  dut.\u_clock_reset.u_mux_qtr.u_cell .A1

  // Each reset is read at its register, whose QN output holds the complement.
  `define PROBE_RST_FAST     !dut.\u_clock_reset.rst_fast$_DFF_P_ .QN
  `define PROBE_RST_HALF     !dut.\u_clock_reset.rst_half$_DFF_P_ .QN
  `define PROBE_RST_QTR      !dut.\u_clock_reset.rst_qtr$_DFF_P_ .QN

  // The 28 macro clock pins behind their gates
  `define PROBE_MACRO_CLOCKS { \
    dut.\u_frame_store.g_buffer[0].g_slice[0].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[1].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[2].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[3].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[4].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[5].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[6].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[0].g_slice[7].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[0].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[1].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[2].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[3].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[4].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[5].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[6].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[1].g_slice[7].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[0].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[1].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[2].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[3].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[4].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[5].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[6].u_sram.u_macro .clk, \
    dut.\u_frame_store.g_buffer[2].g_slice[7].u_sram.u_macro .clk, \
    dut.\u_rate_buffer.u_macro .wclk, \
    dut.\u_rate_buffer.u_macro .rclk, \
    dut.\u_line_buffer.u_macro .wclk, \
    dut.\u_line_buffer.u_macro .rclk }
`else
  `define PROBE_HALF_CLOCK   dut.u_clock_reset.u_mux_half.u_cell.Y
  `define PROBE_QTR_CLOCK    dut.u_clock_reset.u_mux_qtr.u_cell.Y
  `define PROBE_HALF_DIVIDER dut.u_clock_reset.u_mux_half.u_cell.A1
  `define PROBE_QTR_DIVIDER  dut.u_clock_reset.u_mux_qtr.u_cell.A1
  `define PROBE_RST_FAST     dut.u_clock_reset.rst_fast
  `define PROBE_RST_HALF     dut.u_clock_reset.rst_half
  `define PROBE_RST_QTR      dut.u_clock_reset.rst_qtr

  // The 28 macro clock pins behind their gates
  `define PROBE_MACRO_CLOCKS { \
    dut.u_frame_store.g_buffer[0].g_slice[0].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[1].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[2].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[3].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[4].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[5].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[6].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[0].g_slice[7].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[0].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[1].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[2].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[3].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[4].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[5].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[6].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[1].g_slice[7].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[0].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[1].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[2].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[3].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[4].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[5].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[6].u_sram.u_macro.clk, \
    dut.u_frame_store.g_buffer[2].g_slice[7].u_sram.u_macro.clk, \
    dut.u_rate_buffer.u_macro.wclk, \
    dut.u_rate_buffer.u_macro.rclk, \
    dut.u_line_buffer.u_macro.wclk, \
    dut.u_line_buffer.u_macro.rclk }
`endif
