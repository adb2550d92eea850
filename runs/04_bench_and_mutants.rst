Bench and mutants
=================

The specification bench runs eleven times (``signoff run --only bench``): workload, columns, replay, params, geometry, ecc, registers, reset_traffic and reset_min with three seeds. The workload prints ``FIGURE line_cycles 27``, ``FIGURE ingress_latency 3`` and ``FIGURE pixel_latency 3``.

Fetch spacing
-------------

The first full runs stopped at the read path's assertion that a word's four rate-buffer writes do not overlap, 284 ns after the tile first read a stored frame, and the decoded pixels went wrong from the second 256-bit word of every slice. Buffer control issued a read every second clk_half cycle, which the arbitration allows, but the read path writes the four 64-bit entries of a word in four cycles. The reader now spaces its reads four cycles apart, and ten runs passed.

ECC injection
-------------

The ecc run then failed in panel frame 9, where row 0 of the double-error frame was compared exactly. The bench had armed its mid-frame injection before the next frame started on the ring, so the single error landed in that frame's first word and the bench recorded it against the buffer of the double-error frame. The bench now arms the injection once the frame is on the ring, and all eleven runs pass.

Mutants
-------

=================== ================= =================
Draw                First run         After new tests
=================== ================= =================
All modules (30)    21 caught (70%)   28 caught (93%)
Control logic (20)  16 caught (80%)   16 caught (80%)
=================== ================= =================

The new tests make ECC_COUNTS exact in the ecc run, inject nine errors in one frame across macros, data and check bits, add two read-while-written frames with 16-line slices whose acceptance sits on the products and on bit 17 of the writer timer, and check that the ingress outputs change only after a rising edge of clk_fast.

Two survivors of the general draw remain. One holds a bit of the decoder's cycle count that only a line of more than 127 cycles reaches. The other pushes one history entry on every decoder clock, which shows only if the decoder waits in the middle of a line and the next group reads that entry. No case makes the decoder wait in mid-line, so both stand as known weaknesses of the bench. The four control survivors (the frame-start condition, the first-word drop, the fsync_frame edge detection and the row count after a restart) are weaknesses too.
