Clock trim on the routed layout
===============================

Run 13 met every insertion and skew target, but clk_qtr peaked at 449.5 ps against its 450 ps limit. The pin was the rate buffer's read clock (``u_rate_buffer.u_macro/rclk``), which runs 11 and 13 named the line buffer by mistake. This run gives every insertion and skew target at least 10 ps of margin.

Cause
-----

We traced the clock path of every clk_qtr pin over 425 ps on the routed layout of run 13. All of the late pins sit on one short branch, which the tree builder padded to match the gated decoder subtrees. This branch holds the decoder's rate buffer control flops (``rate_released``, ``busy``, ``gate_open``, ``command_load``) and the rate buffer macro. It runs from ``clkbuf_leaf_0`` back west through a chain of single buffers (``clkbuf_1_0_0`` to ``clkbuf_6_0__f``) to two leaves and the macro's clock buffer.

On placement estimates the branch ends within 6 ps of the domain's mean. On the routed wires it ends 12 ps after the mean at its flops (442.3 ps) and 20 ps after it at the macro, which hangs below the same parent. The gated subtrees, the pad buffers ahead of clk_half and the line buffer's distance from the root are not the cause. The line buffer's read clock is at 437.7 ps on another branch, and the clk_half pads only set that domain's lead on clk_qtr.

Fix
---

A scripted step at the start of the ECO (``flow/eco.tcl``, CLOCK TRIM) works on the extracted timing of the routed design:

* For each register over the trim limit (436 ps at SS), it walks up from the leaf to the first padding buffer, meaning a buffer whose only load is another tree buffer. It takes that buffer out if the whole branch below it then ends under the limit and no more than 20 ps ahead of the domain's earliest register. Here ``clkbuf_5_0_0`` came out, which moved 18 sinks 16.5 ps earlier.
* A macro clock pin still over 440 ps after that gets its buffer fed one level higher. None was, so this part did nothing on this layout.
* The nets that changed are routed again with the ECO's other cells.

Functional hold repair in the ECO now keeps 25 ps of setup in hand, up from 15. With 15, the hold buffers that the ECO places on the ingress inputs routed some 8 ps slower than estimated, and clk_fast fell from +20.9 to +12.8 ps after fill.

Tried and dropped
-----------------

These trials were judged at the tree stage, or after ECO and fill, on layouts built at 8 threads:

* Feeding each macro clock buffer from the tree level whose arrival matches the register mean, in the tree stage. Every upper net then carried a BUFx24 input, which slowed the whole clk_half tree by 57 ps.
* Taking out padding buffers in the tree stage. On placement estimates no branch was late enough to qualify.
* Upsizing late leaf buffers in the ECO, in three rounds down to a 432 ps limit. The leaves of the gated subtrees grew to BUFx24, loaded their parents, and the maximum stayed at 440 ps.
* Upsizing the trunk buffers from the clk_fast pin and from the divided muxes to BUFx24. The divided trees arrived 7 to 12 ps later, not earlier, because each new input loads the stage ahead of it.
* Cloning the decoder's clock gates (``-clone_clock_gates``). The tree builder cloned none.

Results
-------

Figures from our own scripts (``make report-clocks``) at SS on the final layout, with the flow's extraction. "Before" is the layout of runs 11 and 13. "After" is this run's layout, which the committed flow builds. Margins are taken against the specification's limits.

=========================================== ==================== ==================== ==========
Figure                                       Before (run 13)      After (run 14)       Margin
=========================================== ==================== ==================== ==========
clk_fast insertion                           345.1 to 353.3 ps    345.1 to 353.3 ps    26.7 ps
clk_half insertion, macros included          399.1 to 428.4 ps    399.1 to 428.4 ps    21.6 ps
clk_qtr insertion, macros included           422.0 to 449.5 ps    422.0 to 437.7 ps    12.3 ps
Skew, clk_fast                               8.2 ps               8.2 ps               51.8 ps
Skew, clk_half                               29.3 ps              29.3 ps              30.7 ps
Skew, clk_qtr                                27.5 ps              15.7 ps              44.3 ps
Skew, ring_clk                               7.9 ps               7.9 ps               52.1 ps
clk_half to clk_qtr, shared paths            17.5 to 48.4 ps      17.5 to 34.0 ps      26.0 ps
clk_qtr to clk_half, shared paths            -41.7 to -23.2 ps    -27.3 to -23.1 ps    32.7 ps
Mean arrivals, clk_qtr after clk_half        25.5 ps              25.4 ps              n/a
=========================================== ==================== ==================== ==========

The flow's own timing after fill (``9_final.log``), before and after:

============================== ================= =================
Figure                         Before (run 13)   After (run 14)
============================== ================= =================
Setup WNS at SS, clk_fast      +20.9 ps          +20.9 ps
Setup WNS at SS, clk_qtr       +231.8 ps         +231.0 ps
Hold WNS at FF, func           +9.0 ps           +9.0 ps
Hold WNS at FF, shift          +7.8 ps           +7.8 ps
Router markers                 0                 0
============================== ================= =================

The sign-off figures of this layout are in run 15.

What this run did not check
---------------------------

* The trial layouts were built in scratch copies of the tree and are not kept. The final layout is the one that the committed flow builds from a clean checkout, which the landing check repeats.
* The limit of 436 ps leaves the pixel ring's leaves (435.2 ps) and the line buffer's read clock (437.7 ps) where they are. A limit of 434 ps also took the pixel ring's padding buffer out. The hold buffers that followed took clk_fast setup to +11.1 ps, so we kept 436.
