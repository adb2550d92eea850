Sign-off run from make signoff
==============================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran the sign-off command and then every script of ours on the layout of run 11, with the pending list empty and the testbench of run 12. It took 95 minutes, 92 of them in the command, most of those in drc. The command wrote its figures to ``runs/signoff.csv``, which is committed with this record.

The layout it judged is the one the committed flow builds from a clean checkout. The landing check of commit ``034492c`` rebuilt synthesis and the flow through fill in a fresh clone, and its synthesized netlist, placed DEF, final DEF, final netlist and final database had the same SHA-256 sums as the working tree's.

Verdict
-------

The command's last line::

    SIGNOFF PASS tiree_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from its report:

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
lock, size, structure    pass     size 2 of 2, structure 6 of 6 items
design, bench            pass     bench 16 of 16 items
equiv, rtl               pass     rtl 7 of 7 items; 52 compare points rest on 20000 random cycles
coverage                 pass     3 of 3 items
crossings                pass     11 of 11 items; static/tile_column listed with a reason, not verified
placement, grid, lvs     pass     grid 7 of 7, lvs 7 of 7 items
power, parasitics        pass     power 108.08 mW
electrical, corners      pass     electrical 13 of 13 items
slack                    pass     36 of 36 items; setup 0.021128 ns, hold 0.004473 ns
macros                   pass     11 of 11 items
gatesim                  pass     22 of 22 items
ir                       pass     2 of 2 items
constrained, clocks      pass     clocks 16 of 16 items
sdc, exceptions          pass     sdc 22 of 22 items
routing                  pass     5 of 5 items
mutants                  pass     2 of 2 items; survivors 13 and 15 of the general draw
drc                      pass     3 of 3 items on 306 of the die's 1530 windows; markers of the 15 rules that
                                  stock blocks break are not judged
goals                    pass     3 of 3 items
record                   n/a      16 figures were written to runs/signoff.csv, not compared
======================== ======== ==========================================================================

Own scripts
-----------

Every script that the target runs after the command passed:

============================== =============================================================================
Script                         Result
============================== =============================================================================
insertion and skew             CHECK PASS at SS and FF; clk_qtr 422.0 to 449.5 ps against 450
domain pairs                   CHECK PASS at SS and FF; clk_half to clk_qtr skew 17.5 to 48.4 ps at SS
cells                          CHECK PASS; SLVT 5.29% of cells, utilization 62.05%
floorplan and chains           passed on the final database; 16 chains, 12885 flops each in one chain
divided clocks (netlist)       CHECK PASS, 5 seeds; first divided edge 2, release edge 34 after rst_n
four-state reset (netlist)     CHECK PASS; scan_out unknown only while scan_en is low
scan shift (netlist)           CHECK PASS, 16 chains
scan exit (netlist)            CHECK PASS, 5 seeds
route figures                  CHECK PASS; 0 router markers, setup +20.9 ps, hold +9.0 / +7.8 ps at FF
============================== =============================================================================

What this run did not cover
---------------------------

* drc judged the command's sample of a fifth of the die's 10 um windows. A second draw (``--seed 2``) was started on the same layout and stopped after 85 of its windows, to leave the cores to this run, so it is not reported.
* The SRAM macros have typical views only, so the slack of paths that touch them and the IR figures are estimates, as the command notes.
* The release bars (``--release``) were not run.
