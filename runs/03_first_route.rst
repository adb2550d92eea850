First routed layout
===================

The placed netlist of the first synthesis run went through the clock tree, global and detailed routing, the ECO stage and fill (``make final gds``, 8 threads). The sign-off command then judged the layout's placement, macros, grid, routing, slack, clocks and electrical rules (``--only``, on ``build/flow/9_final.def``).

Clock tree
----------

The tree hangs each macro clock pin on its own buffer off the register tree, builds on M5 wire with BUFx12-class LVT buffers, and reads the constraints again once it is built. Insertion from the clk_fast pin at SS, from the final report of the flow:

========= ================== ======== ========
Domain    Insertion          Target   Spread
========= ================== ======== ========
clk_fast  348.0 to 358.7 ps  380 ps   10.8 ps
clk_half  436.3 to 454.0 ps  450 ps   14.6 ps
clk_qtr   471.1 to 490.1 ps  450 ps   18.5 ps
========= ================== ======== ========

clk_fast meets its target. Of clk_half only the frame-store macro pins pass 450 ps, by up to 4 ps, and clk_qtr misses by up to 40 ps. The pin, the trunk, the root mux, the divider flop and the divided mux already take about 230 ps before the divided trees start, against 215 ps in the allocation. This is the plan's finding R3, and the fallback (divided clocks gated at the clk_fast root) changes the architecture, so it has not been made.

Timing and routing
------------------

============================== ================ ===========
Figure                         Flow report      Sign-off
============================== ================ ===========
Setup WNS, func, SS            +10.5 ps         +5.8 ps
Hold WNS, func, FF             +7.7 ps          +3.7 ps
Hold WNS, shift, FF            +3.2 ps          +1.4 ps
Router violations, signals     0                0
Router markers, supply straps  1245             not judged
Signal wire length             793 mm           792 mm
============================== ================ ===========

The sign-off run passed placement, macros, grid, routing, slack, clocks and electrical. The 1245 router markers lie between the M5 supply straps and the frame-store macro obstructions. The sign-off routing check leaves spacing between supply wires to DRC, so they stand in ``signoff/pending`` until the DRC deck has judged the GDS.

Fill
----

Fill takes the smallest filler wherever a gap remains, about 970,000 instances, because the channels and the band leave most of the core empty. DRC and LVS on the GDS were not run here.
