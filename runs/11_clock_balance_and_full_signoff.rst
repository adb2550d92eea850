Clock balance, frozen outline and the second full sign-off run
==============================================================

Run 10 met the divided-clock insertion at the registers but left clk_qtr 2 ps over at the line buffer's clock pin, and clk_half then led clk_qtr by 56 ps, which put the skew between them on shared paths at 72 ps (limit 60). This run balanced the two and froze the outline.

Clock balance
-------------

Buffers of the clk_fast pad kind now go ahead of the clk_half tree, beside its mux, until clk_half's mean arrival at the tree stage lags clk_qtr's by no more than a set lead. The macro clock buffers went from BUFx12f to BUFx24 (SLVT) to take a few picoseconds off the macro pins.

A first pass with a lead of 25 ps overshot. Two pad buffers pushed clk_half to 435 ps, its macros to 457 ps, and the clk_half to clk_fast paths lost enough setup margin that clk_fast read -18.2 ps at SS after fill. With a lead of 40 ps the tree stage again placed two pad buffers, and the routed result met every target:

====================================== =============== =============== ===============
Figure (own scripts, SS)                Run 10          25 ps lead      40 ps lead
====================================== =============== =============== ===============
clk_fast insertion                      342 to 352 ps   344 to 353 ps   345 to 353 ps
clk_half insertion, macros included     374 to 401 ps   428 to 457 ps   399 to 428 ps
clk_qtr insertion, macros included      430 to 452 ps   432 to 454 ps   422 to 450 ps
clk_half to clk_qtr on shared paths     50 to 72 ps     n/a             18 to 48 ps
clk_qtr to clk_half on shared paths     -74 to -51 ps   n/a             -42 to -23 ps
Setup WNS, clk_fast                     +13.2 ps        -18.2 ps        +20.9 ps
====================================== =============== =============== ===============

The clk_qtr line buffer pin is at 449.5 ps against 450, so this target has no margin.

Outline
-------

The core is now fixed at 333.612 x 444.960 um, derived in the specification (Area and outline) from the routed cell area of run 10. The flow still prints its own estimate (333.720 um wide) beside the frozen figure.

Full sign-off run
-----------------

``signoff run signoff/tiree_frc.toml -j 6`` ran on this layout from a copy of the tree, so that the flow could go on in the working tree. It took 86 minutes, most of it in drc. Its verdict was SIGNOFF FAIL on three items only: gatesim and ir passed every run and rail but failed on their pending rows, which no longer matched a miss, and record found no row in runs/signoff.csv. The pending rows were then cleared, and run 13 records the figures. Lines from its report:

======================== ======== =========================================================================
Check                    Result   Lines from the report
======================== ======== =========================================================================
lock, size, structure    pass     the design has 52625 of the 160000 cells planned
design, bench            pass     bench 16 of 16 items
equiv, rtl               pass     rtl 7 of 7 items (51 compare points rest on random cycles)
crossings                pass     11 of 11 items; static/tile_column listed with a reason, not verified
coverage                 pass     3 of 3 items
grid, placement, lvs     pass     lvs 7 of 7 items
macros, parasitics       pass
electrical, corners      pass     electrical 13 of 13 items
slack                    pass     36 of 36 items
power                    pass
gatesim                  pass     22 of 23 items; the failing one asked to remove its now stale pending row
ir                       pass     VDD 1.33% (9.3 mV), VSS 0.80% (5.6 mV); failed only on its stale row
constrained, clocks      pass
sdc, exceptions          pass
routing                  pass     5 of 5 items
mutants                  pass     2 of 2 items, with the testbench before run 12's checks
drc                      pass     3 of 3 items, on 306 of the die's 1530 windows; 215070 markers in 15 rules
                                  that stock blocks break too, not judged
goals                    pass     3 of 3 items
record                   error    runs/signoff.csv has no row for tiree_frc yet
======================== ======== =========================================================================

Slack from the sign-off timing, worst over all clocks, in ps (no endpoint fails, so every TNS is 0):

======= ============ ============ ============
Mode    Corner       Setup WNS    Hold WNS
======= ============ ============ ============
func    SS           +21.1        +27.1
func    TT           +92.7        +16.2
func    FF           +128.6       +7.7
shift   SS           +1651.9      +27.1
shift   TT           +1980.5      +16.2
shift   FF           +2162.8      +4.5
======= ============ ============ ============

The own scripts ran on the same layout from the working tree: insertion and skew, domain pairs, cell shares, the floorplan and chain check and the route figures passed. The divided-clock, scan shift and scan-exit simulations and the equivalence of the routed netlist passed. The four-state reset run on the routed netlist first failed on scan_out, which a stitched chain drives from a flop without reset. The testbench now lets scan_out be unknown while scan_en is low and still requires every functional control output to be known.
