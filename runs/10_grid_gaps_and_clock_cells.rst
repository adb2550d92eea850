Power grid, macro gaps and clock path cells
===========================================

Run 07 left four layout misses: 1245 router markers on supply straps, VSS drop of 2.82%, clk_qtr insertion of up to 490 ps and the clk_half macros at 453 ps. This run rebuilt the layout from the new RTL (status handshake held idle while the functional side is in reset) with four changes, each aimed at one cause. The whole flow took about 5 minutes a pass at 8 threads.

Supply markers
--------------

All 1245 markers of run 09 sat at two places. The rows of the clock channel ended exactly on the east macro's edge (x = 204.336 um), so every M1 and M2 rail end touched its obstruction, and back-to-back pairs stood 28 nm apart, under the 72 nm M4 spacing. The rows now stop 4 sites (0.216 um) short of a macro's side, neighbouring pairs keep at least 0.43 um between them, and the rows in those gaps are removed. The first pass after this read 0 markers on supply wires.

Small macro pin edge
--------------------

The same pass showed 126 signal markers at the two 128x64 macros, whose position had moved by one site with the new core size. Their signal pins are 24 nm squares on the M4 edge, 24 nm from the ends of the M4 supply pins. When an M5 track crosses a pin, the router drops a via there whose M4 enclosure reaches the supply pin. Moving the edge midway between M5 straps alone made it worse (409 markers at the rate buffer, with a track 6 nm inside the edge). The known-good positions of run 09 had no M5 track over the pins, so the edge now goes on the nearest site with an M5 track 18 nm outside it:

=========================== ================ ====================
Rate buffer edge (um)       M5 track offset  Signal markers
=========================== ================ ====================
164.862 (run 09)            18 nm outside    0
164.808 (first pass)        12 nm outside    13
165.510 (second pass)       6 nm inside      about 400
165.294 (this rule)         18 nm outside    0
=========================== ================ ====================

IR drop
-------

Sign-off takes M7 to M9 at 0.4 ohm a square, against the near-zero resistance of the platform's M8 and M9 that the flow's own grid check uses. Its average VSS drop in run 07 was 1.83%, so the whole mesh was too thin, not only the rate buffer's corner. An exploratory estimate on the placed database of run 09, with each cell's power in proportion to its area (71 mW in all, macros at 1.5 and 0.5 mW) and bump points every 50 um as in the sign-off configuration, compared three grids. The script was a throw-away and is not kept:

================================ ============ ==============
Mesh pitch (M7, M8 and M9)        Worst drop   Average drop
================================ ============ ==============
21.6 and 25.2 um (run 09)         2.14%        1.51%
21.6 and 8.4 um                   1.20%        0.63%
10.8 and 8.4 um (this run)        0.77%        0.48%
================================ ============ ==============

The uniform load reads lower than the sign-off run, which takes the real activity, so only the ratio counts here. The denser M7 takes two 0.544 um straps every 10.8 um out of the signal tracks on that layer.

Clock path cells
----------------

The clock path report of run 09 at SS showed the RTL's RVT cells ahead of every divided tree: the root mux at 57 ps, the divider flop (LVT) at 64 ps and the clk_qtr mux at 40 ps. The flow now swaps the three clock muxes, the six decoder clock gates and the divider flops to their SLVT twins of the same footprint before the tree is built. clk_half came in 55 ps earlier and clk_qtr 40 ps.

Results
-------

==================================== =============== ===============
Figure (flow's own reports)           Run 09          This run
==================================== =============== ===============
Router markers, signals               0               0
Router markers, supply                1245            0
Setup WNS at SS, clk_fast             +25.9 ps        +13.2 ps
Hold WNS at FF, func and shift        +8.1 ps         +8.2 ps
clk_half insertion, macros            438 to 455 ps   374 to 401 ps
clk_qtr insertion, macros             474 to 492 ps   430 to 452 ps
clk_half to clk_qtr mean              35.8 ps         55.9 ps
==================================== =============== ===============

clk_qtr still reached 452 ps at the line buffer's clock pin, and clk_half now led clk_qtr by so much that the skew between them on shared paths reached 71.6 ps at SS (limit 60). Run 11 takes this up. A full sign-off run was started on this layout and stopped after crossings, once run 11's layout was ready: bench, coverage, equiv, size, structure and design passed, and crossings showed that the three synchronizers on clk_half needed rst_half under gated_by.
