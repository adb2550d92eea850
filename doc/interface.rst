Interface of tiree_frc
======================

tiree_frc is one tile of a row of 24. Two rings pass through it from west to east: the ingress ring, which carries compressed chunks at clk_fast, and the pixel ring, which carries decoded pixels at clk_qtr. A register ring at ring_clk and the frame sync from the central sequencer enter from the south. This document gives everything that is seen at the ports and registers. Timing numbers for the SDC and the integration are in the specification and the integration notes.

All buses are little-endian vectors. Compressed data is a bit stream, and stream bit 0 is the most significant bit of the first ring word of a chunk.

Ports
-----

Clocks, resets and straps
~~~~~~~~~~~~~~~~~~~~~~~~~

============== === ======================================================================
Port           Dir Description
============== === ======================================================================
clk_fast       in  1.47 GHz clock (680.3 ps). clk_half and clk_qtr are divided from it.
ring_clk       in  100 MHz register ring clock, asynchronous to clk_fast.
scan_clk       in  100 MHz scan shift clock, used only while scan_mode is high.
rst_n          in  Functional reset, active low, synchronous to clk_fast.
ring_rst_n     in  Register ring reset, active low, asynchronous; both edges are synchronized.
tile_column    in  [4:0] column number of this tile, 0 to 24, static after power-up.
scan_mode      in  Selects scan_clk on every clock root and holds the divider.
scan_en        in  Scan shift enable.
scan_in        in  [15:0] scan chain inputs, one per chain.
scan_out       out [15:0] scan chain outputs.
============== === ======================================================================

Ingress ring (clk_fast)
~~~~~~~~~~~~~~~~~~~~~~~

The ``ing_in_*`` ports enter on the west edge and the ``ing_out_*`` ports leave on the east edge with the same names.

=================== ===== ===============================================================
Port                Width Description
=================== ===== ===============================================================
ing_in_valid        1     The word on ing_in_data is valid.
ing_in_data         32    Chunk data, stream bits 32j to 32j+31 of word j, MSB first.
ing_in_start        1     First word of a chunk. Only meaningful with valid.
ing_in_frame        1     Line 0 chunk of a frame, set for every column. Only meaningful with start.
ing_in_column       5     Column of the chunk, the same on all 15 words of a chunk.
=================== ===== ===============================================================

A chunk is 60 bytes, 15 consecutive words with ing_in_valid high and ing_in_start on the first. A burst is never stalled and has no gap. Chunks of a frame are sent line by line, and within each line in column order 0 to LAST_COLUMN. A frame of a column has picture_height chunks, one per line.

The tile passes every word from ing_in_* to ing_out_* unchanged, exactly 3 clk_fast cycles later. It copies the words whose column equals tile_column into its frame store. Words are copied only after the functional reset sequence has finished (see Resets). The word that leaves on the edge that samples rst_n low is still passed; from the next edge on, ing_out_valid is low while rst_n is low and for the rest of the reset sequence.

A chunk of this column with ing_in_frame set starts a new frame in this tile. If the previous frame is still incomplete, it is abandoned. A chunk for this column that arrives before any frame start after reset is dropped. A line of the frame counts as written in every tile once the chunk of column LAST_COLUMN for that line has passed, so that all tiles agree on which slice rows are complete (see the specification, Buffer control).

Pixel ring (clk_qtr)
~~~~~~~~~~~~~~~~~~~~

The ``pix_in_*`` ports enter on the west edge and ``pix_out_*`` leave on the east edge.

=================== ===== ===============================================================
Port                Width Description
=================== ===== ===============================================================
pix_in_valid        1     Pixel word valid.
pix_in_data         48    Two pixels. Bits [23:0] hold the left pixel, [47:24] the right one, each as R[23:16], G[15:8], B[7:0].
pix_in_line         1     Slot 0 of a line. Marks the line's first ring cycle.
pix_in_frame        1     With pix_in_line, the line is line 0 of a panel frame.
=================== ===== ===============================================================

The ring word that carries pix_in_line is slot 0 of the line. Slots 40k to 40k+39 belong to column k and carry its 80 pixels, left to right. Every word passes from pix_in_* to pix_out_* exactly 3 clk_qtr cycles later. In its own 40 slots the tile replaces data with its pixels and sets valid; every other slot passes unchanged. Line j of a panel frame is the j-th line marker counted from the one with pix_in_frame (j = 0).

The tile inserts decoded line j in ring line j. The sequencer must send the marker of ring line j at least 128 clk_qtr cycles after fsync_line j, and the tile's last slot of that line must pass before fsync_line j+2. The production schedule sends marker j together with fsync_line j+1. A line that the tile has no frame for carries black (all zero) with valid set.

Frame sync (clk_qtr)
~~~~~~~~~~~~~~~~~~~~

=========== ===============================================================================
Port        Description
=========== ===============================================================================
fsync_frame One-cycle pulse at the start of each panel frame's vertical blanking.
fsync_line  One-cycle pulse per active line. Pulse j after fsync_frame starts the decode of line j.
=========== ===============================================================================

The first fsync_line of a panel frame comes at least one line time (1,378 clk_qtr cycles in production) after fsync_frame. A panel frame has picture_height fsync_line pulses. The tile decides which stored frame a panel frame shows at fsync_frame, and checks each slice row at the fsync_line of its first line (see the specification, Buffer control).

fsync_frame must come at least 51 clk_qtr cycles after the last fsync_line of a panel frame when CAPABILITY reports one pixel per cycle, and at least 25 cycles after it at two. At three pixels per cycle it may come in the same cycle as that fsync_line. The decision restarts the rate buffer, and these limits keep the restart behind the last rate buffer read of the last line, even when buffer control holds the line's command for a frame completion. The ring marker of the last line may follow fsync_frame.

If fsync_frame comes earlier, the restart can reach the decoder while it still reads the last line. The decoder then waits for rate buffer entries that are never written again. In a picture of 24 lines or more, the last line carries black, and from then on the column shows the line before it in every even ring line and black in every odd one, until rst_n. Buffer control goes on as usual, and so do FRAME_COUNTS and DISPLAY. In a shorter picture the pixels of the column are undefined until rst_n.

Register ring (ring_clk)
~~~~~~~~~~~~~~~~~~~~~~~~

=================== ===== ===============================================================
Port                Width Description
=================== ===== ===============================================================
reg_in_valid        1     Packet valid.
reg_in_write        1     1 for a write, 0 for a read.
reg_in_column       5     Target column.
reg_in_address      8     Register address (word address).
reg_in_data         32    Write data, or the data field of a read.
=================== ===== ===============================================================

``reg_out_*`` has the same fields. Every packet passes from reg_in_* to reg_out_* one ring_clk cycle later. A packet for another column is forwarded unchanged. A write for this column updates the register and is forwarded unchanged. A read for this column is forwarded with reg_out_data replaced by the register's value. A read of an unused address returns 0 and a write to one is ignored. While the register ring is in reset, reg_out_valid is low and incoming packets are dropped.

Registers
---------

Registers are 32 bits wide and live in the ring_clk domain. Values that the functional logic uses are taken over only by a commit, and status read back is a copy that the functional side offers every 256 clk_half cycles (348 ns), so while ring_clk runs a copy is never more than 2 us old. The ring side takes each copy a few ring_clk cycles after it is offered. ring_rst_n clears the ring side's status copy, so ECC_COUNTS, FRAME_COUNTS, DISPLAY and DECODE_CYCLES read 0 until the next copy. Unused bits read as 0.

======= ================= ====== =========== ===========================================================
Address Name              Access Reset       Fields
======= ================= ====== =========== ===========================================================
0x00    CAPABILITY        RO     see fields  [1:0] pixels per cycle of the decoder, [15:8] version (3; 2 in releases 1.1 to 1.3, 1 in release 1.0)
0x01    STATUS            RO/W1C 0           [0] geometry_error, [1] commit_rejected, [2] commit_busy (RO), [3] inject_busy (RO), [4] underrun_seen, [5] uncorrectable_seen
0x02    COMMIT            WO     \-          write with bit 0 set: take the staged parameter set; reads 0
0x03    ECC_INJECT        RW     0           [8:0] first bit, [24:16] second bit, [30] double, [31] arm
0x04    CONTROL           RW     0           [0] display_hold (release 1.4), staged and taken by a commit
0x05    ECC_COUNTS        RO     0           [15:0] corrected code words, [31:16] uncorrectable ones
0x06    FRAME_COUNTS      RO     0           [15:0] frames completed, [31:16] underruns
0x07    DISPLAY           RO     0           [7:0] sequence number of the frame shown, [15:8] of the newest complete frame
0x08    DECODE_CYCLES     RO     0           [7:0] clk_qtr cycles of the last line's decode, [15:8] their maximum, [31:16] maximum cycles from the decoder taking a line command to a complete line. Black lines are not decoded. They leave [15:0] as it is and count in [31:16].
0x10    GEOMETRY          RW     0x0438_0008 [10:0] slice_height in lines, [26:16] picture_height in lines
0x11    RC_START          RW     0x0000_0004 [3:0] initial_qp, [31:16] initial_fullness in bits
0x12    RC_MODEL          RW     0x0033_1000 [15:0] rc_model_size in bits, [19:16] tgt_offset_hi, [23:20] tgt_offset_lo
0x13    TOOLS             RW     0x0000_0161 [0] flatness_enable, [7:4] flatness_qp, [8] block_pred_enable
0x14    RC_THRESH0 to 6   RW     see below   thresh[2n] in [15:0] and thresh[2n+1] in [31:16] of register 0x14+n
0x1B    RC_RANGE0 to 3    RW     see below   range 4n+i in byte i of register 0x1B+n: [3:0] min_qp, [7:4] max_qp
0x1F    LAST_COLUMN       RW     23          [4:0] highest column on the ingress ring
======= ================= ====== =========== ===========================================================

Counters saturate at their all-ones value and are cleared by rst_n only. Sequence numbers count completed frames from 1 after rst_n and wrap from 255 to 1, so that 0 always means no frame (black).

STATUS bits 4 and 5 are new in release 1.1; release 1.0 reads them as 0 and reports version 1. CONTROL is new in release 1.4; releases 1.0 to 1.3 treat 0x04 as an unused address. Versions are cumulative: a version has every register and bit of the versions before it, so software tests for a feature by version N or higher.

The reset values of the rate control tables are:

=================== ==============================================================================
Table               Values, index 0 first
=================== ==============================================================================
thresh[0..13]       256, 512, 768, 1024, 1280, 1536, 1792, 2048, 2304, 2560, 2816, 3072, 3328, 3584
min_qp[0..14]       0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9
max_qp[0..14]       2, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9, 10, 11, 12, 15
=================== ==============================================================================

Register writes
~~~~~~~~~~~~~~~

A write to GEOMETRY with an illegal value is rejected: the staged value stays and geometry_error is set. Legal values are a slice height that is a multiple of 8 lines and at least 8, and a picture height that is a multiple of the slice height, from slice_height to 1,080 lines. The two fields are checked together. Other parameter registers take any value.

A write to COMMIT while commit_busy is set is ignored. Otherwise the staged parameter set is sent to the functional side, and commit_busy is high until it has been taken. The functional side takes it as the active set, except that once a frame has started after rst_n, a commit whose slice_height or picture_height differs from the active set's is rejected as a whole: the active set stays and commit_rejected is set. commit_rejected is set on the ring_clk edge that clears commit_busy. A frame takes a copy of the active set at its first chunk, and keeps it for as long as it is stored.

CONTROL is staged like the parameter registers, beside the parameter set. A read returns the staged bit, not the active one, and no register shows the active bit: after ring_rst_n CONTROL reads 0 while the hold can still be on, and after rst_n it can read 1 while the hold is off until the next commit. Every commit that the functional side takes loads the staged display_hold as the active one, whether the commit is accepted or rejected, so a rejected commit still sets or clears the hold. A commit sends the whole staged set, so a host that only wants to change the hold keeps the staged parameters equal to the active ones.

A write to ECC_INJECT with arm set arms the injector, and inject_busy is high until the next code word written to the frame store has had the first bit, and with double also the second bit, inverted. Bit n of a code word is bit n mod 39 of macro n / 39. Arm reads back as 1 until the injection is done. A write to ECC_INJECT while inject_busy is set is ignored. Where both fields name the same bit, it is inverted once. A bit number of 312 or more inverts nothing, and the injection is still spent on the next word.

Status flags
~~~~~~~~~~~~

underrun_seen and uncorrectable_seen (release 1.1) tell software that an event happened since it last cleared them, without keeping the counts. Each status copy that the ring side takes from the functional side is compared with the copy before it. underrun_seen is set when the copy's underrun count (FRAME_COUNTS[31:16]) is higher than the previous copy's, and uncorrectable_seen when its uncorrectable count (ECC_COUNTS[31:16]) is. The flag is set on the ring_clk edge that takes the copy, so a read of STATUS and a read of the count that follow it agree. A count that is equal or lower sets nothing, so the drop to 0 at rst_n sets no flag. Because the copy before a reset is the reference, events between rst_n and the first copy after it set a flag only if the count passes that older copy. A count that has saturated sets nothing more.

Writing 1 to bit 4 or bit 5 of STATUS clears that flag, and writing 0 leaves it. ring_rst_n clears both flags, and the first copy after ring_rst_n only loads the reference and sets nothing. A flag that is cleared is set again only by a later copy with a higher count.

Display hold
~~~~~~~~~~~~

While the active display_hold is 1 and a frame is displayed (D exists), every decision at fsync_frame takes D again. Neither the frame in progress nor N is taken. Where no frame is displayed, the decision is made as without the hold, and the decision after that holds the frame that it took. So after a row check has fallen back to black, the hold lapses until a decision takes a frame again. Everything else goes on as usual: frames are written and completed, N and the sequence numbers advance, the row checks and their fallback apply, and FRAME_COUNTS and DISPLAY count as before. The first decision after the hold is cleared takes the newest frame as usual.

A host uses the hold to keep the shown frame while it changes the stream or tests the link and the source goes on sending. A register packet acts on its own column only, and commits are not among the ring events that every tile applies in the same order, so the tiles of a panel can start the hold at different decisions. A host that holds a panel frame therefore:

1. writes CONTROL with display_hold set to every tile, and reads STATUS until commit_busy is 0 in every tile, since a commit written while commit_busy is set is ignored,
2. commits all 24 tiles in one burst that starts at least 1 us after fsync_frame and ends at least 1 us before the next (a tile decides within 330 ns of fsync_frame, and takes a commit about 30 ns after the write reaches it),
3. reads STATUS until commit_busy is 0 in every tile again, which shows that each tile has taken its commit, and commits again any tile that was busy in step 1,
4. reads DISPLAY[7:0] (the shown sequence) from every tile at least 2.5 us after the next fsync_frame, since the status copy can be 2 us old, and
5. where the tiles differ, clears the hold in every tile, commits, and starts again at step 1.

DISPLAY can agree in every tile while the columns show different frames, where no frame has completed between the two decisions that the commits straddle, so step 3 is needed as well as step 4.

A chip-wide hold that every tile applies at one decision would need a ring event and new base masks.

The hold keeps the frame only while D is complete. A hold set while D is still being written (the frame read while written) keeps D at the decisions, but if the source then stops, D's next row check fails, an underrun is counted and the rest of the panel frame comes from N, which is then held, or is black where there is no N. The host must therefore wait until D is complete before it changes the source. The shown sequence is written at each decision and fallback, and a frame being written shows the number that it will get. So DISPLAY, read after a decision, shows D complete where its shown sequence is neither 0 nor the successor of its newest one (255 wraps to 1, and the successor of 0 is 1). A frame that is abandoned before it completes shows 0 from the next decision on, so the host reads DISPLAY after each decision, not only once. After 254 completions under one hold the shown number of a complete D can equal the successor of the newest one, and the host then waits without need. A stream change that changes slice_height or picture_height cannot be held, since such a commit is rejected once a frame has started and only rst_n, which blanks the panel, lets it through.

Requests that meet
~~~~~~~~~~~~~~~~~~

================================================ =================================================================
Case                                             Outcome
================================================ =================================================================
Frame store read and write on one buffer          The read wins. The write waits in the write queue.
Commit and a frame start in the same cycle        The commit is taken and the frame's copy holds the new set. From the next clk_half cycle on, a commit that changes the geometry is rejected.
Register write and commit                         A commit takes the staged values as they are when the write to COMMIT reaches the tile. A later write changes only the staged copy.
fsync_frame and a writer frame start              The writer's new buffer is never D or N, so either order gives the same choice for the reader. A frame that starts in the same cycle is not a candidate.
ECC injection and a frame store write             The injection applies to the first code word that enters the write queue after the arm has crossed to clk_half.
rst_n with an injection armed                     The injection is made on the first word written after the reset sequence. Where a word written just before rst_n took it, it is lost with that word, and it is made once more after the reset sequence if inject_busy is still set then.
ring_rst_n with an injection armed                An injection already armed on the functional side is still made on the next word written, while ECC_INJECT and inject_busy read 0, and an injection armed after the reset then goes to the word after that one.
rst_n during a chunk                             The chunk is dropped. Copying resumes only with the first frame start after the reset sequence.
ring_rst_n during a commit                        The commit is either taken whole or not at all. The functional side keeps its active set.
rst_n during a commit                             The request stays pending and is taken after the reset sequence.
Register read of a status register in flight      Returns the last copy taken (Registers gives its age).
Flag set and write-1-to-clear in one cycle        The set wins, and the flag reads 1 afterwards (release 1.1).
ring_rst_n while a status flag is set             The flag is cleared. The next copy only loads the reference (release 1.1).
rst_n while a status flag is set                  The flag keeps its value. The counts drop to 0 and their next copy sets nothing (release 1.1).
Commit of the hold and fsync_frame                The decision uses the active display_hold of its cycle, so a commit taken before the decision holds D there, and one taken after it holds from the next decision on (release 1.4).
Rejected commit that clears the hold              The hold is cleared all the same. The active parameter set stays (release 1.4).
rst_n with display_hold staged                    rst_n clears the active bit. The staged bit stays, and the next commit sets the hold again (release 1.4).
rst_n during a commit that carries the hold        The commit is taken after the reset sequence and sets the hold with the bit that it carries (release 1.4).
ring_rst_n with the hold on                       The staged bit is cleared and the active one stays until the next commit (release 1.4).
================================================ =================================================================

Resets
------

rst_n is sampled by clk_fast. While it is low the clock divider is held with clk_half and clk_qtr low. When it rises, the divider runs and the three functional domains stay in reset for 8 more clk_qtr cycles (clk_half and clk_qtr from their second edge, see the specification, Resets). They leave it together on a clk_fast edge on which clk_qtr rises. The tap copies words only from that edge on. The minimum rst_n pulse is 2 clk_fast cycles.

rst_n clears the active display_hold, and ring_rst_n the staged one (release 1.4).

ring_rst_n resets the register ring only. Both edges pass through a two-flop synchronizer on ring_clk, so ring_clk must run during the reset. Packets sampled on the first two ring_clk edges after ring_rst_n falls are still handled. Packets are dropped from the third edge, and taken again from the third ring_clk edge after ring_rst_n rises. The minimum pulse is 4 ring_clk cycles. ring_clk may stop while ring_rst_n is high. The functional side runs on, and status reads can show the state from before the stop for up to 2 us after the restart. The functional active parameter set and each buffer's copy are never reset by ring_rst_n. After a scan test both resets are required, and ring_rst_n must be low for its minimum length before rst_n is released.

Scan
----

In shift mode (scan_mode 1, scan_en 1) every scan flop shifts on scan_clk. There are 16 chains, scan_in[i] to scan_out[i], each inside one clock domain. After shift, the functional state is undefined until both resets have been applied.
