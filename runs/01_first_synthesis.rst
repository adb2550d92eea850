First synthesis at full size
============================

The whole RTL (every unit, 26 macros, PIXELS_PER_CYCLE = 3) was synthesized against the SS libraries with the func constraints (``make synth``, 8 threads).

============================== ==============
Figure                         Value
============================== ==============
Cells                          53,588
Registers                      12,885
Inverters (QN outputs)         11,607
Standard cell area             7,960 um2
Synthesis estimate at 680 ps   missed by 13 ps
============================== ==============

An earlier netlist of the same day held the divided-domain resets active from their first edge with a clk_fast register on both reset trees. Synthesis reported that clock out of reach by 125 ps on the path from that register to the register bridge's synchronizer, a 680 ps path to every clk_half and clk_qtr flop. We took the register out again. The first divided edge after a restart now still sees the held reset level, which the specification describes.

PIXELS_PER_CYCLE stays at 3, its largest value, since the tile comes to about 54,000 cells against the plan's 64,000. The decoder is about 24,600 of them (synthesized alone), roughly half the estimate of the plan. The tile is therefore smaller than the planned 80,000 instances, and nothing was added to reach a size.
