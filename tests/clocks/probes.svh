`ifdef NETLIST
  `define PROBE_HALF_CLOCK   dut.\u_clock_reset.u_mux_half.u_cell .Y
  `define PROBE_QTR_CLOCK    dut.\u_clock_reset.u_mux_qtr.u_cell .Y
  `define PROBE_HALF_DIVIDER dut.\u_clock_reset.u_mux_half.u_cell .A1
  `define PROBE_QTR_DIVIDER  dut.\u_clock_reset.u_mux_qtr.u_cell .A1

  // Each reset is read at its register, whose QN output holds the complement.
  `define PROBE_RST_FAST     !dut.\u_clock_reset.rst_fast$_DFF_P_ .QN
  `define PROBE_RST_HALF     !dut.\u_clock_reset.rst_half$_DFF_P_ .QN
  `define PROBE_RST_QTR      !dut.\u_clock_reset.rst_qtr$_DFF_P_ .QN
`else
  `define PROBE_HALF_CLOCK   dut.u_clock_reset.u_mux_half.u_cell.Y
  `define PROBE_QTR_CLOCK    dut.u_clock_reset.u_mux_qtr.u_cell.Y
  `define PROBE_HALF_DIVIDER dut.u_clock_reset.u_mux_half.u_cell.A1
  `define PROBE_QTR_DIVIDER  dut.u_clock_reset.u_mux_qtr.u_cell.A1
  `define PROBE_RST_FAST     dut.u_clock_reset.rst_fast
  `define PROBE_RST_HALF     dut.u_clock_reset.rst_half
  `define PROBE_RST_QTR      dut.u_clock_reset.rst_qtr
`endif
