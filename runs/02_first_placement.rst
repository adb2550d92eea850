First placement and clock tree trial
====================================

The netlist of the first synthesis run was placed on the designed floorplan (``make place cts-trial``, 8 threads): two tiers of twelve frame-store macros, the keep-out bay in the north tier, an even spread in the band, 16 scan chains stitched by location after global placement.

Placement
---------

Setup slack at SS with ideal clocks, 5% derates and the setup uncertainties:

========= ========== ============ =========
Clock     No chains  With chains  TNS
========= ========== ============ =========
clk_fast  +84.7 ps   +36.9 ps     0
clk_half  +176.5 ps  +165.8 ps    0
clk_qtr   +371.1 ps  +223.2 ps    0
ring_clk  +1757.7 ps +1714.8 ps   0
========= ========== ============ =========

Utilization is 61.5% (cells, taps and macros over the core). A packed density of 0.70 had piled the logic in the middle of the band and filled the clock channel, so the run uses an even spread and a soft blockage over the clock channel.

Clock tree trial
----------------

The trial builds a tree with BUFx12-class LVT buffers on M5 wire and hangs the 26 macro clock pins on the register tree. Insertion is measured from the clk_fast pin at SS:

========= ================ ======== ============
Domain    Insertion        Target   Spread
========= ================ ======== ============
clk_fast  357 to 402 ps    380 ps   45 ps
clk_half  497 to 606 ps    450 ps   109 ps
clk_qtr   529 to 644 ps    450 ps   115 ps
========= ================ ======== ============

The divider flops themselves sit at 108 ps on the clk_fast tree. From the pin through the divider to the divided muxes the path takes 229 to 273 ps against 215 planned, and the divided trees take 294 to 347 ps against 230. The insertion allocation of the plan is missed by 150 to 190 ps on the divided clocks and by 22 ps on clk_fast. Setup slack after the trial stays positive on every clock (clk_fast +22.6 ps).

The levers that the plan allows without a change of structure (SLVT tree buffers, a shorter trunk, tree settings) are tried in the clock tree stage. The fallback of gating the divided clocks at the clk_fast root changes the architecture and has not been made.
