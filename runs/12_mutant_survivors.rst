Mutant survivors
================

Run 04 left two survivors of the general draw and four of the control draw. The testbench now kills the four control survivors with checks drawn from the specification, and no new run was needed. ``signoff run signoff/tiree_frc.toml --only bench,mutants -j 4`` took 9 minutes and reports:

* all: 93.3% (at least 85), 28 of 30 caught, 3 others proved equivalent, 2 set aside
* control: 100% (at least 70), 20 of 20 caught, against 16 of 20 before

============================================ ============ ==========================================================
Mutant                                        Caught by    Check
============================================ ============ ==========================================================
94, frame_started stuck at 1 (do_own)         params       a commit of a new geometry swept across a frame start, one clk_fast cycle at a time from -8 to +6; a taken commit must give a frame that completes, a rejected one a frame that never does
99, queue_valid inverted (body_drop)          geometry     a 24-line picture with 8 extra lines, then a normal frame; both must be stored and shown
102, fsync_frame edge detection               columns      row 0 ending one cycle before and exactly at the row-check threshold after fsync_frame
108, row count after a restart (row_hit)      replay       16-line slices sampled with 34 lines written; the acceptance test must count 32 lines
============================================ ============ ==========================================================

The sweep of mutant 94 lines each trial up on a 500-cycle grid, since 34 ring_clk cycles are exactly 500 clk_fast cycles at the testbench's periods. The correct design flips from rejected to taken between -2 and -1. A later change that moves that boundary out of the swept window fails the params run with a message rather than passing.

Survivors 13 (bit 7 of the decoder's cycle count) and 15 (a history push on every decoder clock) remain. Both need the decoder to wait between groups of a line. The frame store fetch delivers two rate buffer entries a clk_qtr cycle and a group needs at most three 48-bit words, so without an out-of-specification stimulus (this column's chunks arriving after column LAST_COLUMN's) the decoder never waits. A monitor over all eleven runs, not kept, saw no wait inside a line, and the longest decode took 27 cycles. They stand as weaknesses in the specification's list of what is not verified.

The sweep also showed that the interface's table of requests that meet gave the wrong outcome for a commit in the cycle of a frame start: the commit is taken and the frame's copy holds the new set. The interface and the specification's Writer section now say so. The last edit of the testbench after this mutants run changed only the sweep's messages; CI's mutants check on the landing commit covers it.
