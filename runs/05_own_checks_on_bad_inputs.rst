Own checks on bad inputs
========================

Each of our own checks was run once on a deliberately damaged input, kept outside the repository, to see it fail.

=========================== ==================================================== =========================================================================
Check                       Bad input                                            Failing lines
=========================== ==================================================== =========================================================================
model self-checks           line 100 of short_b/pixels.hex set to ffffff         ``FAIL cases: short_b: pixels.hex differs from the decoder``
floorplan check             a north macro turned to R0, a cell in the keep-out   ``FAIL keep-out: u_slice_decoder.u_command_gate.u_cell lies in it``
scan chains (floorplan)     SI nets of two flops in other domains swapped        ``FAIL scan chains: chain 0 is clocked from u_mux_qtr (401 flops), u_mux_half (579 flops)``
divided-clock simulation    clock_reset with an up counter                       ``FAIL power-up: clk_qtr rose at edge 3 without clk_half``
four-state reset            ingress stage 3 valid without reset                  ``FAIL ing_out_valid is x in the reset sequence, expected 0``
scan shift simulation       SI of the first flops of chains 2 and 3 swapped      ``FAIL chain 3 edge 516: scan_out 1, expected 0 (bit 0)``
insertion and skew          two clk_half tree buffers turned to BUFx2            ``CHECK FAIL (SS: clk_half insertion, clk_half skew, ...)``
domain pairs                the same database                                    ``CHECK FAIL (FF: clk_fast to clk_half hold, ...)``
SLVT share                  every RVT cell turned to SLVT                        ``SLVT share 72.33% of cells, limit 28%: FAIL``
route figures               the final log with clk_fast WNS made negative        ``FAIL: route_setup_func_clk_fast -10.5 ps``
scan exit (run 11)          the routed netlist, ring reset synchronizer tied off ``FAIL ring commit: commit_request 1 commit_busy 1 after the ring reset``
scan exit (run 11)          ring_rst_n applied after the functional reset        ``FAIL commit: functional side takes a commit (commit_acknowledge 1, ...)``
=========================== ==================================================== =========================================================================

The insertion and skew script also fails when its parasitics file is missing, and the route figures check fails when its log is missing or lacks the router, setup or hold lines.

The scan-exit simulation also fails on every seed when ring_rst_n is left out (``+ring_reset_cycles=0``), and fails as a whole when no seed leaves a commit pending on the ring side, since such a run would not test the hazard. Releasing rst_n one ring_clk edge after ring_rst_n falls does not make it fail: the ring reset clears the pending request about 20 ns after ring_rst_n falls, while the functional side can take a request only about 24.5 ns after the rst_n release (the 32-cycle extension and the synchronizer). That margin is the design's, so the late order stands as the failing case.
