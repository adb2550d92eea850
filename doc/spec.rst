Specification of tiree_frc
==========================

tiree_frc is one of 24 identical tiles in the DP-to-eDP bridge, one for each 80-pixel slice column of a 1920 x 1080, 240 Hz laptop panel. The source sends DSC 1.2 frames only when the content changes, while the panel scans at its fixed rate. Chunks for every column pass through the tile on a 32-bit ingress ring at clk_fast. The tile copies the chunks of its own column, packs them into SEC-DED protected 256-bit words and keeps whole compressed column frames in three buffers of eight SRAM macros each. Once per line time it fetches the slice data of one line into a rate buffer, decodes it one three-pixel group a clk_qtr cycle and inserts the 80 pixels into its slots on a 48-bit pixel ring. When no new frame is ready, the last complete frame is shown again. The tile is built flat as one level, tiree_frc, in ASAP7 at 1.47 GHz with its own 2:1 and 4:1 clock dividers. It has 26 SRAM macros and about 64k synthesized cells, or about 80k instances once clock tree, hold and repair buffers are in.

Units and data flow
-------------------

Data flows from the ingress ring through the tap, the packer, the SEC-DED encoder and the frame store, then through the read path, the rate buffer, the decoder and the line buffer to the pixel ring. The cell counts are estimates at PIXELS_PER_CYCLE = 3.

.. list-table::
   :header-rows: 1
   :widths: 16 12 56 8

   * - Unit
     - Clock
     - Function
     - Cells
   * - ingress_tap
     - clk_fast
     - Three-stage ring pass-through, column match, chunk capture
     - 0.8k
   * - write_packer
     - clk_fast
     - Packs 60-byte chunks back to back into 256-bit words by lane enables, double-buffered hand-off to clk_half
     - 1.2k
   * - write_ecc
     - clk_half
     - SEC-DED (39,32) encoding of every 32 bits, two-entry write queue, error injection
     - 2.5k
   * - buffer_control
     - clk_half
     - Buffer states, written slice rows and parameter copy per buffer, reader decisions, arbitration
     - 3.0k
   * - frame_store
     - clk_half
     - 24 macro wrappers, address and enable decode, 3:1 read mux per 39-bit slice
     - 1.5k
   * - read_path
     - clk_half
     - Read capture, SEC-DED correction and detection per slice, error counters, rate buffer writer
     - 4.0k
   * - slice_decoder
     - clk_qtr, gated
     - DSC 1.2 decoding of one three-pixel group per cycle (see Decoding process)
     - 45k
   * - pixel_ring
     - clk_qtr
     - Line buffer reader, three-stage pass-through, slot insertion, frame sync port registers
     - 1.5k
   * - reg_ring, reg_bridge
     - ring_clk, clk_half
     - Register packet ring, staged parameter set and status, handshake to the functional side
     - 3.0k
   * - clock_reset
     - all
     - Divider, scan clock muxes, reset sequencer and synchronizer
     - 0.2k

The size is set by PIXELS_PER_CYCLE of slice_decoder, which replicates the per-pixel datapath (residual extraction, prediction, reconstruction, history read and colour conversion). It is chosen after the first synthesis to bring the tile nearest 80,000 instances. At 1 the tile loses about a third of its instances.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 22

   * - Use
     - Macro
     - Count
     - Clocks
   * - Frame store, buffers A, B and C with 8 macros each
     - fakeram7_2048x39, single port, 20.33 x 166.6 um
     - 24
     - clk_half
   * - Rate buffer
     - fakeregfile_128x64, 8.36 x 33.6 um
     - 1
     - write clk_half, read clk_qtr
   * - Line buffer, two lines
     - fakeregfile_128x64
     - 1
     - write and read clk_qtr

A frame store word is 256 data bits stored as a 312-bit code word. Macro k of a buffer holds bits [39k+38:39k] of the code word, which are data bits [32k+31:32k] in its low 32 bits and their seven check bits above them. Lane k of word w (data bits [32k+31:32k]) holds ring word 8w + k of the column frame, so data bit 32k + b is stream bit 256w + 32k + 31 - b. A slice that SEC-DED cannot correct goes to the decoder as read. A 1080-line column frame is 1080 chunks of 480 bits, or 2,025 words, which fills 518,400 of the buffer's 524,288 data bits. Words are written from address 0 in chunk order.

The rate buffer holds 128 entries of 64 stream bits, 7.5 entries a line, and entry e of a frame store word holds its lanes 2j and 2j+1 with j = e mod 4. The line buffer holds line j at entries 64 x (j mod 2) to 64 x (j mod 2) + 39, two pixels an entry in bits [47:0].

Every macro sits behind a wrapper (sram_frame, sram_twoclock). The simulation models of both macros are our own, because the kit's fakeregfile model has the wrong ports. In both, enables are active high, a write replaces the whole word, a read returns data the cycle after it is issued and a read during a write to the same address returns the old data.

Buffer control
--------------

Buffer control keeps the triple buffer of column frames. Buffers A, B and C (0, 1 and 2) each hold one column frame. At any time one buffer may be read for the panel (D), one holds the newest complete frame (N) and one is being written (W). Each buffer has its own entry in a small table:

================= ==================================================================
Field             Meaning
================= ==================================================================
in progress       The buffer holds the frame that is being sent on the ring.
complete          Every line of the frame was counted and every word of this column was written.
lines             Lines written, frozen when the frame is abandoned. Rows are lines / slice_height.
sequence          Completed frames since reset at its completion, 1 to 255, wrapping from 255 to 1.
parameter copy    The active parameter set when the frame started in this tile.
================= ==================================================================

After reset no buffer holds a frame, D and N are none and the panel shows black.

The logic is split in two parts. A clk_fast part counts the global progress of the ring and takes the samples for every decision. A clk_half part holds the table, makes the decisions, writes the frame store and fetches slice rows for the decoder. The clk_fast part passes its results as a stream of events through a four-entry queue, and the clk_half part handles them strictly in order. Every tile therefore applies the same events in the same order, which is what keeps the columns of one panel frame together.

Writer
~~~~~~

A frame of this column starts at the chunk of this column with the frame flag. Its frame start event comes from the end of that chunk on the ring and is handled in order with the other events:

- W becomes the lowest buffer that is neither D nor N. With three buffers one is always free.
- The active parameter set is copied into the buffer one clk_half cycle after the frame start is handled. frame_started goes high in that cycle, so a commit taken in the cycle of the frame start goes whole into the copy, and a geometry change from the next cycle on is rejected.
- A frame still in progress is abandoned and its line count stays frozen.

The words of the frame are written at word addresses 0, 1, 2 and on, 15 words per 8 lines (2,025 words for 1,080 lines). The first word of a frame (queue_first) waits at the head of the write queue until its frame start has been handled. This is the only write stall besides a read on the same buffer. Because the first 256-bit word is complete 7 ring words before the end of its chunk, the wait is short. The unit simulation measured at most 5 clk_half cycles, and the arbitration model shows that up to 7 cycles are safe at the peak ingress rate. Words that belong to no started frame are dropped, as are words beyond the frame's size. For recovery after a reset in the middle of a chunk, a first word that sees no frame start within 31 cycles is dropped with the rest of its frame, and a frame start that sees no first word within 31 cycles lapses.

A frame is complete when its line count reaches picture_height and every word of this column has been written. It then becomes N and takes the next sequence number. The completion event waits up to 63 clk_half cycles for the last words of this column. In the tile of column LAST_COLUMN these words trail the global count by a few cycles, and the wait keeps the order of events equal in every tile.

Global progress
~~~~~~~~~~~~~~~

All tiles must agree on how much of a frame is written, so progress is counted from the ring and not from this column's own words:

- The chunk of column 0 with the frame flag starts a frame globally (S). The frame in progress is frozen with its current line count, and the frame timer restarts at 0.
- A chunk of column LAST_COLUMN counts one line as written. The one with the frame flag sets the count to 1 (line 0).
- A line count that reaches a multiple of slice_height completes a row. The lines at that row (Λ) and the frame timer at that instant (T_L) are kept for the acceptance test. T_L is the number of clk_fast cycles from the last word of S's chunk to the last word of the row's chunk, less 1.
- After reset nothing is counted until the first S.

The timer counts clk_fast cycles and saturates at 2^26 - 1 (45.6 ms). The fsync_line period P is counted in clk_fast cycles between the last two fsync_line pulses and saturates at 65,535. It counts as 0 until two pulses have been seen after reset.

The frame geometry is taken from the active parameter set, which equals every copy because geometry commits are rejected once a frame has started. LAST_COLUMN can be committed at any time, but a change while frames are sent makes the tiles count lines differently, so it must only be changed while the source is idle.

Aligned samples
~~~~~~~~~~~~~~~

fsync_frame and fsync_line reach every tile on the same clk_qtr edge, but the ring reaches tile k 3k clk_fast cycles after tile 0. Each fsync pulse is detected by its rising edge in clk_fast, and its sample is taken 3 x tile_column + 8 cycles later. Every tile then sees the same ring state in its sample. A chunk counts in an fsync sample when the tile samples its last word on or before clk_fast edge F + 3 x tile_column + 6, where F is the clk_fast edge on which clk_qtr samples the pulse. A sample and a ring event in the same cycle are ordered ring event first, in every tile.

- An fsync_frame sample records the candidate (the buffer in progress), Λ, T_L and P, and starts the acceptance test.
- The decision is applied 255 clk_fast cycles after the sample, as an event of its own. A frame start (S or this column's frame start) in between cancels the candidate. Without this, the tile of column 0 could restart its writer in the candidate's buffer before the decision and show the new frame while the other tiles show the old one.
- An fsync_line sample carries the current line count for the row check.

Acceptance test
~~~~~~~~~~~~~~~

At the decision the reader takes, in order:

1. The frame in progress (read while written), if it is still the candidate, at least one row is written (Λ >= slice_height) and it is expected to stay a row ahead.
2. N, if N exists and is not D.
3. D again, if D exists.
4. Black.

While the active display_hold (CONTROL bit 0, release 1.4) is 1 and D exists, the decision takes D again and skips the first two choices. The test itself still runs and its outcome is dropped. Without D the order above applies, so the first decision after rst_n can still take a frame, which the hold keeps from the next decision on. Row checks and their fallback are not held: an underrun still moves D to N or to black, and the hold then keeps that D.

The active bit sits in reg_bridge on clk_half beside the active parameter set, not inside it, so neither the buffers' parameter copies nor the decoder's line parameters grow. The ring side stages it, sends it with each commit in a register of its own beside the sent parameter set, and the bridge loads it at every commit that it takes, accepted or rejected. A rejected commit therefore still clears the hold, which matters because with the hold on a staged GEOMETRY change would make every commit rejected, the one that clears the hold among them. rst_n clears the active bit, as it clears the rest of the functional state. With the staged bit still at 1 the next commit sets the hold again, and it acts once a decision has taken a frame. A commit pending when rst_n falls is taken after the reset sequence and sets the hold that it carries.

With R rows a frame, L rows written, Tw = T_L / L the writer's mean row period and Tp = slice_height x P the panel's, a frame is expected to stay ahead when L x Tw + (R - 1) x Tp >= R x Tw. With lines in place of rows (Λ = L x slice_height) and the division removed, the test is::

    Λ x (picture_height - slice_height) x P  >=  (picture_height - Λ) x T_L

Both sides are in clk_fast cycles, which equals the same test in clk_half cycles. The left side is at most 1,080 x 1,072 x 65,535 and the right side at most 1,080 x (2^26 - 1), so 40 bits hold both. The three products are computed by a shift-and-add multiplier, one multiplier bit a cycle, in about 40 clk_half cycles. This is well inside the 255-cycle window.

The test does not see the time since the last row. A writer that stalls after L good rows keeps passing it, so the reader takes it again at every panel frame and an underrun is counted each time.

Row checks and fallback
~~~~~~~~~~~~~~~~~~~~~~~

At the first fsync_line of slice row r, the reader checks D. Row r is read from D if D is complete or its line count is at least (r + 1) x slice_height. For the frame in progress the count is the one of this sample, otherwise the frozen count. If the check fails, an underrun is counted and row r and the rest of the panel frame come from N (D becomes N) if N exists and is not D, or are black. D keeps the fallback buffer for the rest of the panel frame, so the writer never takes it. Without D, a row check counts nothing. Rows are independent DSC slices, so switching at a row boundary is safe.

Lines after picture_height in a panel frame, and every line before the first decision after reset, are black.

Decoder commands and fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each fsync_line sample issues one line command. line_toggle flips and the fields change together, and they are held until the next command, at least 128 clk_qtr cycles later.

================ ==================================================================
Field            Value
================ ==================================================================
line_number      Line index within the panel frame, from 0 at the first fsync_line.
line_first       First line of its slice row.
line_black       The line shows black.
line_entry_base  Rate buffer entry of the row's first word, r x E with E = 7.5 x slice_height.
line_pps         Parameter copy of the buffer that the row is read from, or the active set for black lines.
================ ==================================================================

frame_restart is high for two clk_half cycles at the decision, so that the decoder sees it in exactly one clk_qtr cycle. Entry space starts at 0 again, and any fetch in progress stops.

A row that is not black is fetched from its buffer at the row check, 15 words per 8 lines from word r x 15 x slice_height / 8. A word is read only when all of these hold:

- no read was issued in the previous three cycles, because the read path writes the four entries of a word in four cycles,
- this tile has written the word (its write count for the buffer is past the address), unless the buffer is not being written,
- its four entries fit below rate_released + 128.

read_tag_entry gives the word's first entry with every read. Black rows write no entries. The fetch relies on the decoder moving rate_released up to a slice's entry base when it starts the slice, also after black rows.

Arbitration
~~~~~~~~~~~

Each buffer takes one access per clk_half cycle. The reader issues at most one read every second cycle, from a register, and a read and a write on one buffer in one cycle let the read win. The write then waits in the two-entry write queue. At the peak ingress rate of one word every 4 cycles, a write waits at most one cycle for a read, and the queue never holds more than two words as long as a frame's first word waits at most 7 cycles.

Status
~~~~~~

frames_completed and underruns saturate at 65,535 and are cleared by rst only. newest_sequence is the sequence of N. shown_sequence is the sequence of D, set at the decision and at a fallback, and 0 for black. A frame read while it is written has no sequence yet, so it shows the number that it will get when it completes.

Models
~~~~~~

We checked the protocol in Murphi with rumur. The message model passed before the RTL was written. The arbitration model was finished while the first RTL was being revised, and its findings went into that revision. Both models run with ``make`` in ``model/murphi``, on two threads, and the times below are from such a run.

The message model has two tiles, one owning column 0 (its frame start is S itself) and one owning LAST_COLUMN (its frame start comes at any later point before the first row completes, or never if the frame is abandoned first). A frame has 3 slice rows. The source starts, completes rows, stalls, completes and abandons frames in any order. The sequencer sends fsync_frame, the decision and the first fsync_line of each row, and rst resets both tiles in the middle of anything while the source and the sequencer go on. The acceptance test is a free choice of the checker wherever at least one row is written. It checks:

- ownership: the writer never starts in D or N, and never holds N,
- data: no row is read before it is in the SRAM, frozen counts never exceed what was written, and no row is read from a buffer not written since reset,
- order: the frame chosen at fsync_frame is never older than the last frame shown in the previous panel frame (a fallback within a panel frame may go back to N, by design),
- agreement: in every row both tiles show the same frame or both show black,
- messages: fsync_frame within a panel frame, a decision without a sample or a row out of order is an error,
- deadlock.

The arbitration model runs cycle by cycle at clk_half. It has the two-entry write queue with words at the peak rate or slower, frames of 4 words with a first word that waits up to 6 cycles for its frame start, the reader's one read every second cycle from a register with the written-word check, and a rate buffer window that opens and closes freely. It checks that the queue never overflows, that every word is written in order to its address, that a read and a write never meet on one buffer in one cycle, and that no queue head waits more than 7 cycles.

================ ========== ============== ======= =======
Model            States     Rules fired    Time    Result
================ ========== ============== ======= =======
buffer_messages  95,285     448,556        2 s     pass
arbitration      3,412,361  25,103,916     61 s    pass
================ ========== ============== ======= =======

The models leave out the line timing and the arithmetic of the test, the counters and sequence numbers, commits and the parameter copies, more than two tiles, the event queue's latency (events are applied at once, in ring order) and the wait for this column's last words before completion. The arbitration model abstracts the reader's buffer choice to any buffer but the new frame's, and the buffer being written only after two of its words.

Decisions made while modelling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Events are handled in ring order in clk_half, and a frame's writer start is one of them. Otherwise a writer start in tile 0 could slip ahead of a decision sampled before it, and reuse the buffer that the decision takes.
- The first word of a frame waits for its frame start, which the arbitration model bounds at 7 cycles. With the start handled 7 cycles after the first word arrives, the third word of the frame overflows the queue.
- A frame start between the sample and the decision cancels the candidate. The first run of the message model found tile 0 accepting its new frame in the reused buffer while the other tile refused.
- The global frame start is the frame chunk of column 0, not of LAST_COLUMN, so that every tile freezes the old frame before any tile reuses its buffer.
- Completion waits for this column's words, so that N changes at the same point of the event order in every tile.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 16 38

   * - Clock
     - Source
     - Period
     - Uncertainty setup / hold
     - Registers
   * - clk_fast
     - pin
     - 680.3 ps (1.47 GHz)
     - 20 / 10 ps
     - Ring stages, tap, packer, divider, reset sequencer
   * - clk_half
     - clk_fast / 2
     - 1,360.5 ps
     - 40 / 10 ps
     - SEC-DED encoder, buffer control, frame store, read path, register bridge
   * - clk_qtr
     - clk_fast / 4
     - 2,721.1 ps
     - 80 / 10 ps
     - Decoder, pixel ring, frame sync
   * - ring_clk
     - pin, asynchronous
     - 10 ns
     - 100 / 10 ps
     - Register ring
   * - scan_clk
     - pin, shift mode only
     - 10 ns
     - 100 / 10 ps
     - Every scan flop

Setup uncertainty on paths into clk_fast is the clk_fast figure. The 100 ps of ring_clk and scan_clk is 1% of their period, for the jitter of the chip's and the tester's clocks. The clocks are checked at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF. The skew target is 60 ps within each domain and between the divided domains on shared paths.

* The divider is a 2-bit down counter on clk_fast. clk_half and clk_qtr come straight from its flops and rise together on every fourth clk_fast edge. An up counter would not do, because its MSB rises as its LSB falls.
* clk_fast, clk_half and clk_qtr are synchronous and every path among them is timed. A signal passed from a faster domain to a slower one is a level or a toggle held for at least one cycle of the slower clock. A pulse going the other way is seen several times, so it is passed as a toggle.
* The packer hands each 256-bit word to clk_half in a register that holds it for at least 8 clk_fast cycles. This path is timed at one clk_fast period with no multicycle exception, and its launch and capture registers are placed together.
* One scan clock mux per root (clk_fast, clk_half and clk_qtr after the divider, and ring_clk) selects scan_clk while scan_mode is high. clk_half and clk_qtr are defined as generated clocks on the outputs of their muxes.
* The decoder clock is gated by integrated clock gates at the leaf clusters, not at the root, so gating adds no level to the tree. The gates are enabled from the start of a line until its last group is written, are forced open during reset, and take scan_en as their test enable.
* ring_clk is the only asynchronous clock. The register ring and the register bridge exchange a four-phase request and acknowledge through two-flop synchronizers in both directions, with the data held stable while the request is high. Each crossing is bounded by set_max_delay -ignore_clock_latency, with set_false_path -hold. The held buses (the commit set, the injection bits and the status snapshot) are bounded at 2,721 ps, two clk_half periods, in both directions: each is launched with or before its request and loaded at least two receiving edges after the request reaches the first stage. The synchronizer inputs are bounded at 1,360 ps, one clk_half period, so that the first stage sees a request within one receiving cycle and its input net stays short, and so is the functional side's reset level (rst_fast, a clk_fast register) into its synchronizer on ring_clk. Clock groups are not used, because they would also drop these bounds.

Macro clock gating
~~~~~~~~~~~~~~~~~~

From release 1.2 a macro's clock runs only on the edges on which the macro reads or writes, and on every edge in shift mode. Release 1.1 clocked every macro clock pin on every edge, and the typical macro views charge their clock pin energy on each edge whether or not the macro is enabled.

* Each of the 28 macro clock pins has a clock gate of its own (clock_gate wrapper, the kit's latch-based integrated clock gate), instantiated in the macro's wrapper: 24 on clk_half in the frame store (sram_frame), and two in each register file (sram_twoclock): the rate buffer's write clock on clk_half and read clock on clk_qtr, and the line buffer's write and read clocks, both on clk_qtr. With the decoder's six, the tile has 34 clock gates.
* A gate's enable is the access that its macro makes on that edge, the same signal that drives the macro's own enable pin: for frame store macro k of buffer b, a write of buffer b or a read of buffer b (ce_in); for a register file port, its write or read enable. The macro's enable pin stays driven as before, so a gate held open changes no output.
* The gate latches its enable while its clock is low, so the enable must settle before the rising edge at the gate's clock input, which comes ahead of the macro's pin by the gate and the pin buffer. The enables are timed by the gate's setup check at SS. They are registered signals or shallow functions of registered signals: store_read is a register of the reader, store_write is the writer's decision from registered state, rate_write is a register of the read path, rate_read is the decoder fetch's issue, line_write is the decoder output's valid register and line_read is the pixel ring's slot decode. No pipeline cycle is added, so no latency changes: line decode stays at 27 clk_qtr cycles and the ingress and pixel latencies at 3 cycles.
* test_enable is scan_en, so in shift mode every gate is open and every macro is clocked by scan_clk as before.
* After rst_n rises, the first divided edge still sees the stale reset level (Resets), so the first two clk_half edges run from whatever state the registers held, and an enable may be high on them. After a reset in mid-traffic the frame store, the rate buffer and the line buffer may then take a write, as in 1.1, which is harmless because no buffer is valid after rst_n. From a power-up with unknown state the enables are unknown on those two edges. From the third edge on every enable comes from reset registers, so it is known and low until the first access.
* Clock tree: each macro clock pin hangs as feed net, gate, pin buffer, pin. The feed is the parent net of the tree's leaf buffer nearest the pin, as for the pin buffer in 1.1. The pin keeps a BUFx24 of its own beside it, so the 25 fF pin sees a leaf's slew. The gate stands beside the driver of its feed net and drives the wire to the macro, so it is taken as ICGx5 (SLVT) in place of the RTL's ICGx1. The tree is balanced at the macro pin, not at the gate's input. The gate and the pin buffer come after the leaf level, so a gate whose pin comes in more than 12 ps after the mean of its domain's registers at SS is fed one tree level higher, for up to three rounds. Standing with its feed, the gate adds only its clock pin to the tree's nets, and the long wire to the macro hangs on the gate. From release 1.3 a branch whose pin buffer would see more than 0.85 of the clock-path limit on placement estimates gets a BUFx12f repeater midway (Clock-path transition).
* The insertion limits (450 ps at SS for the divided clocks, macros included) and the skew limit (60 ps within each domain and between clk_half and clk_qtr on shared paths) are unchanged and count the macro pins behind their gates.

Resets
------

Every functional register has a synchronous reset, because the ASAP7 scan flops have no asynchronous one. There are two resets, and no port accepts a transfer while the logic behind it is in reset.

rst_n resets the three functional domains together. It is an input on clk_fast, registered once and never passed through a synchronizer, because every tile and the central sequencer must start their dividers on the same clk_fast edge. While the registered rst_n is low, the divider is held with clk_half and clk_qtr low. The clk_qtr outputs hold their values while clk_qtr is stopped, and every receiver ignores them because all tiles are in reset together. When rst_n rises the divider runs, and the three domains stay in reset for 8 more clk_qtr cycles with their clocks running and the decoder gates forced open, which clears every pipeline. They leave reset together on a clk_fast edge on which clk_qtr rises. The first divided edge after the restart still sees the reset registers of clk_half and clk_qtr at the level they held when their clocks stopped, so those domains are held in reset from their second edge on. Holding them from the first edge would need a clk_fast register on both reset trees, a 680 ps path to every divided-domain flop. Anything that the one stale edge starts is cleared by the extension. The pixel ring outputs are idle from the second clk_qtr cycle of the extension, and the tap copies words only from the release edge on. After rst_n no buffer is valid, the panel is shown black, the counters and sequence numbers are cleared, the active parameter set returns to the register reset values and the active display_hold is cleared. The register ring keeps running. A commit that is pending is taken after the reset sequence, and status reads return the last copy until the first refresh. The ring side takes no status copy while the functional side is in reset: rst_fast passes a two-flop synchronizer on ring_clk, and while it is high the status handshake is held idle, so that no copy is taken from a clk_half domain whose clock is stopped. The minimum pulse is 2 clk_fast cycles low.

ring_rst_n resets the register ring alone. Both edges pass through a two-flop synchronizer on ring_clk, so the ring's reset is synchronous to ring_clk and ring_clk must run during it. It returns the staged registers, CONTROL among them, and STATUS to their reset values, holds reg_out_valid low and drops incoming packets. The active parameter set, the copies in the buffers, the counters and the display are not touched on the functional side, while the ring side's copy of the status is cleared (*Interface of tiree_frc*, Registers). A commit in flight is taken whole or not at all. For this the functional side must take the staged set within 4 clk_half cycles (5.4 ns) of the request leaving the ring side, which is less than one ring_clk cycle, because a synchronous ring reset can change the set only on the next ring_clk edge. The minimum pulse is 4 ring_clk cycles.

After scan shift the state of both domains is random, so both resets are required. ring_rst_n must have been low for its minimum length before rst_n is released, and the functional side acts only on a synchronized rising request. A request left high by scan is therefore cleared before the functional side can see it. The rst_n pulse also realigns the dividers of every tile.

Modes
-----

========= ========== ======== ===========================================================
Mode      scan_mode  scan_en  Clocks
========= ========== ======== ===========================================================
func      0          0        clk_fast and ring_clk from their pins, clk_half and clk_qtr divided
shift     1          1        scan_clk at 100 MHz on every root, divider held
========= ========== ======== ===========================================================

There are 16 scan chains, scan_in[i] to scan_out[i], and each lies within one clock domain. No chain ends on the first stage of a synchronizer, and the ring_rst_n synchronizer is not scanned. The functional state is undefined after shift until both resets have been applied.

Ports
-----

The ports, registers and the outcome of every case where requests meet are specified in *Interface of tiree_frc*. By interface:

.. list-table::
   :header-rows: 1
   :widths: 16 14 34 12 16

   * - Interface
     - Edge
     - Ports
     - Clock
     - Stated delay in and out
   * - Ingress ring
     - west in, east out
     - ing_in_data[31:0], _valid, _start, _frame, _column[4:0], and ing_out_* alike
     - clk_fast
     - 272 ps, in to out 3 cycles
   * - Pixel ring
     - west in, east out
     - pix_in_data[47:0], _valid, _line, _frame, and pix_out_* alike
     - clk_qtr
     - 1,090 ps, in to out 3 cycles
   * - Frame sync
     - south
     - fsync_frame, fsync_line
     - clk_qtr
     - 1,450 ps in
   * - Register ring
     - south
     - reg_in_* and reg_out_* (valid, write, column[4:0], address[7:0], data[31:0])
     - ring_clk
     - 5 ns
   * - Column strap
     - south
     - tile_column[4:0]
     - static
     - bounded by set_max_delay
   * - Reset
     - south
     - rst_n
     - clk_fast
     - timed input
   * - Clocks, ring reset
     - south
     - clk_fast, ring_clk, scan_clk, ring_rst_n
     -
     -
   * - Scan
     - south
     - scan_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - scan_clk
     -

Minimum input and output delays are 0 ps. Every SDC sets a driving cell and a load on each port and states where they come from.

Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

* Macros: 24 x 20.33 x 166.6 um = 81,288 um2, plus 2 x 8.36 x 33.6 um = 562 um2, which is 81,849 um2.
* Standard cells were estimated at 10,500 um2 after repair, taps included. The routed layout of the frozen RTL measured 9,994 um2 of cells and 152 um2 of taps, 10,146 um2 in all (run 10).
* At 62% utilization the core is (81,849 + 10,146) / 0.62 = 148,380 um2.
* A 4:3 tall rectangle of that area is 333.59 um wide (the square root of 148,380 x 3/4) and 444.79 um tall. On the site grid (0.054 um) and the row grid (0.27 um) this becomes the frozen outline below.

The outline was frozen at RTL freeze from that measured cell area:

.. list-table::
   :header-rows: 1

   * - 
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 333.612
     - 444.960
     - 148,444
   * - Die (2.16 um margin)
     - 337.932
     - 449.280
     - 151,826

The frozen core holds the macros and the measured cells at 61.97% utilization.

Band and channels
~~~~~~~~~~~~~~~~~

* The logic band between the two macro tiers is 446 - 2 x 166.6 = 112.8 um tall, 37,700 um2. The cells and the two small macros fill about 30% of it, which leaves room for the 312-bit buses and the decoder wiring.
* South tier: 12 macros take 243.96 um of the 334 um width, and the rest gives six channels of 15.0 um.
* North tier: it starts at y = 279.4 um, and the keep-out spans x = 98.8 to 123.8 um and y = 284.8 to 309.8 um, so it lies inside the tier. Two pairs west of it take 81.3 um of 98.8 um, which gives two channels of 8.7 um. Four pairs east of it take 162.6 um of 210.2 um, which gives four channels of 11.9 um.
* In the layout, neighbouring pairs and the tier ends keep a gap of at least 0.43 um, which holds the macros' M4 obstructions more than one spacing apart, and the clock channel's rows stop 0.216 um short of the macros. The channels then come out at 14.5 um in the south tier and 7.4 and 11.3 um in the north tier.
* Each macro has 92 signal pins (39 read data, 39 write data, 11 address, enable, write enable and clock), so a channel carries at most 184 nets.
* An 8.7 um channel has 241 vertical tracks on M3 (36 nm pitch), 181 on M5 (48 nm) and 135 on M7 (64 nm), about 560 in all before the straps that cross it.

Ring budgets
~~~~~~~~~~~~

The rings run between abutting tiles, so the output side of one tile and the input side of the next form one path. Each tile therefore keeps its own side within the stated delay, and its SDC sets the remainder of the period as the -max external delay:

* Ingress ring: 680 - 272 = 408 ps. Two sides take at most 544 of 680 ps, which leaves 136 ps for uncertainty, OCV and the clock skew between tiles.
* Pixel ring: 2,721 - 1,090 = 1,631 ps. Two sides take at most 2,180 of 2,721 ps, which leaves 541 ps.

Both ends of a hop sit behind identical clock trees, so the insertion delay cancels. The per-side budget is counted from the mean clock arrival at the port registers, not from the ideal clock at the pin.

Ingress path
~~~~~~~~~~~~

Of the 272 ps on each side, the 20 ps uncertainty and the flop's own timing leave about 230 ps for wire and buffers, so stage 1 and stage 3 sit within 40 um of their pins. Stage 2 sits near the middle of the 334 um band, so the stages are about 110 to 170 um apart. Buffered wire crosses that in about 150 ps of the 680 ps cycle, which leaves the rest for the column match and capture at stage 1.

Read path
~~~~~~~~~

The macro's clock-to-output time is 218 ps typical, or 240 ps with the 10% derate for a typical-only model. The read data then crosses 100 to 160 um of channel, a 3:1 mux and the capture flop, which fits in 1,360 ps. SEC-DED decoding is the next stage.

Clock insertion
~~~~~~~~~~~~~~~

Insertion is measured from the clk_fast pin at SS. The allocation for a divided clock is:

================================================ ======
Segment                                          ps
================================================ ======
Pin and buffered trunk up the south channel      60
Root scan mux                                    45
Divider flop (strong drive)                      65
Divided scan mux                                 45
Tree with its leaf clock gates                   230
Total, against 450                               445
================================================ ======

clk_fast has 60 + 45 + 270 = 375 ps against 380. A clock tree trial on the first placed netlist checks the allocation. If it misses, the fallback is to derive the divided clocks with clock gates at the clk_fast root, enabled from the counter, which saves about 60 ps. That change is an architecture change and is reviewed before it is made.

The routed layout meets the allocation without the fallback (run 11). The root and divided scan muxes, the divider flops and the decoder's clock gates are SLVT, and pad buffers ahead of the clk_half tree keep its mean arrival within 40 ps of clk_qtr's, so that the skew between the two on shared paths stays inside 60 ps. On the routed wires the short branch that the tree builder pads for the decoder's rate buffer control and the rate buffer macro ends 12 to 20 ps after the clk_qtr mean, so the ECO takes one padding buffer out of it (run 14). Insertion is 345 to 353 ps on clk_fast, 399 to 428 ps on clk_half and 422 to 438 ps on clk_qtr, macros included, which leaves at least 12 ps on every limit.

Clock-path transition
~~~~~~~~~~~~~~~~~~~~~

The sign-off command judges register and macro clock pins at TT against 60 ps. The rest of the clock path (ports, root muxes, the divider, tree buffers, clock gates and the scan clock fork) had only the kit's 320 ps data limit, and in 1.2 the gates beside their feeds drove up to 100 um of wire to their pin buffers, 162 ps at SS (149 ps at TT) on the routed layout. A slow edge inside the tree makes the next stage's delay depend on the corner and the derates, and it uses up part of a phase.

One limit serves every pin of the clock path, at every corner, and binds at SS. A pin at the limit L at SS has L / r at TT, where r is its ratio of SS to TT slew, so the limit rests on the lowest ratio. On 1.2's layout the worst pin of each domain gave 1.08 (macro branch, 161.8 against 149.2 ps), 1.10 (clk_fast leaf, 46.5 against 42.4 ps), 1.22 (scan clock), 1.28 (ring_clk) and 1.43 (clk_qtr). Wire-dominated edges give the lowest ratios, since one extraction serves every corner. 60 x 1.08 = 64.8 ps, rounded down to 64 ps, keeps every pin of the clock path within the sign-off's clock-pin figure at TT. FF is below TT at every such pin. 64 ps is 19% of clk_fast's 340 ps phase. Both modes' constraints set it with set_max_transition -clock_path on all clocks, so it holds for scan_clk as well.

The tree builder takes the limit from the constraints and aims at 3/4 of it at the sinks. The six decoder clock gates each drive the root of a subtree, which the RTL's ICGx1 edged at up to 137 ps at SS, so they are taken as ICGx4 (SLVT), which also takes some 10 ps off the clk_qtr insertion. The macro branches and the scan clock fork are built to 0.85 of it on placement estimates, which leaves the rest for routing: a branch whose pin buffer sees more gets a repeater midway, and scan_clk gets a buffer beside its pin. Our own report reads the slew at every pin of the clock network at SS, TT and FF in each mode on the final layout, and sign-off fails where one is over the limit.

ECO margins
~~~~~~~~~~~

A metal-only change cannot resize, move or add a base cell, so the base leaves margin where such a change lands. ECO 1 moved functional setup and hold by under 1 ps and most clock arrivals by 0.8 ps, but it delayed one ring_clk register's clock by 3.7 ps through coupling to new wires (run 17). A change made with spares has longer wires, and the router also moves wires beside them. The aims are:

======================================= ===================== =====================
Figure                                  Sign-off limit        ECO margin (aim)
======================================= ===================== =====================
Setup at SS, every functional domain    0 ps                  10 ps
Hold at FF, each mode                   0 ps                  5 ps
Insertion at SS (clk_fast, divided)     380 and 450 ps        370 and 440 ps
======================================= ===================== =====================

* Setup: a clock shift of 3.7 ps can fall at the launch and at the capture of one path, 7.4 ps, and a new wire beside a path adds coupling. 10 ps covers both.
* Hold: new wires only add data delay, so hold moves only with the capture clock, by up to 3.7 ps. 5 ps covers that, and no hold buffer can be added after the base masks.
* Insertion: three times the largest clock shift, rounded up to 10 ps. The skew between domains has 20 ps or more to its 60 ps limit, so it needs no aim of its own.

These are aims of the design, not sign-off limits. A margin that is still missed after three attempts at its cause is recorded with its best figure and what limits it.

Throughput
~~~~~~~~~~

* A line time is 1,378 clk_qtr cycles (3.75 us), and a 240 Hz frame lasts about 1,111 line times.
* The decoder takes 27 cycles a line at PIXELS_PER_CYCLE = 3.
* A pixel ring line needs 960 slots of two pixels, well inside the line time.
* The ingress ring carries 47.0 Gb/s against the 38.8 Gb/s payload of four UHBR10 lanes. Chunks arrive in 15-cycle bursts that cannot be stalled. At the peak rate for one column, a 256-bit word is complete every 8 clk_fast (4 clk_half) cycles.

Vt mix
~~~~~~

Flops are LVT except the two divider flops. The divider flops, the clock muxes and gates in the clock path and the tree buffers of clk_fast, clk_half and clk_qtr are SLVT, which the insertion allocation needs, and the ring_clk tree is LVT. Logic is RVT or LVT, and SLVT is used only where repair needs it, at most 28% of cells.

Floorplan
---------

* The 24 frame store macros stand in two tiers of 12 against the north and south core edges, with the logic band and both small macros between them.
* Slices 0 to 3 are in the south tier and slices 4 to 7 in the north tier. Macro k of buffers A, B and C stand next to each other, so each 3:1 read mux and SEC-DED decoder sits at the mouth of one or two channels.
* In each tier the macros stand in mirrored pairs with their pin edges facing a shared channel. The kit's macro has its M4 pins on one long edge, with read data at one end and the address, control and clock pins at the other. Each macro is turned so that this end faces the band, which keeps the macro clock branches short. Read data then runs the length of the channel at clk_half, where there is time for it.

  ============ ========================= ==========================
  Tier         West macro of a pair      East macro of a pair
  ============ ========================= ==========================
  South        MY                        R0
  North        R180                      MX
  ============ ========================= ==========================

* The keep-out is 25 x 25 um, centred a third of the width from the west edge and a third of the height from the north edge, at about (111, 297) um. It holds the tile's thermal and process monitor. It lies in the north tier, which leaves a bay for it between the second and third pairs, with macro backs facing the bay. It gets a hard placement blockage and routing blockages on M1 to M4, and signals cross it on M5 to M7.
* Channels are routing only, under a hard placement blockage. The exception is the south channel that carries the clock trunk, which keeps its rows and taps for the trunk buffers. Read capture, hold buffers and decoding sit in the band at the channel mouths, which avoids short rows without taps.
* In the band, from west to east: ingress stage 1, the tap, the packer and the clk_half hand-off next to the west pins, then the SEC-DED encoder, the write queue and buffer control in the middle, the rate buffer macro and the decoder in the centre and east, and the line buffer, pixel ring insertion and ingress stage 3 at the east pins. The read path runs along both band edges. Ingress stage 2 and the middle pixel ring stage sit near the centre. The register ring logic sits at the south edge of the band, over the channel that brings reg_* up.
* Pins: the ring ports are on the west and east edges within the band height, and every other port is on the south edge at the feet of the south channels. Each ing_out_* and pix_out_* pin is at the same height as its ing_in_* or pix_in_* partner, so abutting tiles connect straight across. clk_fast is at the foot of the south channel nearest the centre. The root scan mux, the divider and the reset sequencer sit where that channel meets the band.
* The pins and their order are frozen with the outline. From release 1.2 the floorplan puts each pin back on the box that it has in release 1.1's abstract after the pin placer, whose choice follows the netlist.
* Ingress stage 1 stands in a placement region at the west edge, 30 um deep and level with the ring's pins, so that its flops stay within 40 um of their pins (Ingress path). Left to the placer they stood 105 to 122 um inside, and the hold buffers on the inputs then took their setup (run 18).
* Signals are routed on M1 to M7.

Power grid and IR
-----------------

* Rails on M1 and M2, straps on M5 and M6 every 5.4 um, and a mesh of 0.544 um straps every 10.8 um on M7 and 1.6 um straps every 8.4 um on M8 and M9. Sign-off takes M7 to M9 at 0.4 ohm a square, so the mesh that spreads each bump's current must be dense. At the first pitches (21.6 and 25.2 um) VSS dropped 2.8%.
* The M5 straps cross the macros' M4 supply pins. The rails stop at the keep-out.
* The tile is fed from the chip's bumps, which we model as source points on M9 every 50 um for each rail, about 63 points a rail, and not as a supply over every top strap.
* For IR each 2048x39 macro draws 1.5 mW and each 128x64 macro 0.5 mW. The cell power comes from the activity of the workload run.
* The static drop is at most 2% on each rail, measured from the source points. The tile is one level, so the whole limit is its own.

Power
-----

The sign-off power is taken on the workload run of the bench, on the routed netlist with extracted parasitics, at the typical corner. Release 1.1 drew 108.1 mW (run 17), 92.8 mW of it in the 26 macros. 37.0 mW of that is the fixed figure of the macros (24 x 1.5 + 2 x 0.5 mW) and the rest is their Liberty internal power, almost all on the clock pins: the typical views charge 1.345 pJ on each clock edge, so 2 x 1.345 pJ x 735 MHz = 1.98 mW for each frame store macro (47.4 mW for 24) and 4.9 mW for the four register file clock pins (one at clk_half, three at clk_qtr).

With gating, a macro clock pin's power scales with the share of its edges on which the macro is accessed. On the workload of the RTL bench (218,443 clk_half and 109,222 clk_qtr edges) the shares are:

=============================== ========== ======== ============== ================
Clock pin                       Clock      Accesses Share of edges  Gated power, mW
=============================== ========== ======== ============== ================
Frame store, buffer written     clk_half   4,080    1.87%           8 x 0.037
Frame store, other two buffers  clk_half   0        0               0
Rate buffer, write              clk_half   8,220    3.76%           0.074
Rate buffer, read               clk_qtr    7,160    6.56%           0.065
Line buffer, write              clk_qtr    43,960   40.2%           0.398
Line buffer, read               clk_qtr    43,920   40.2%           0.398
=============================== ========== ======== ============== ================

Each pin's ungated power is 2 x 1.345 pJ x its clock frequency (1.977 mW at clk_half, 0.989 mW at clk_qtr). The gated clock pins then draw 0.30 + 0.07 + 0.07 + 0.40 + 0.40 = 1.23 mW against 52.4 mW in 1.1, and the 28 gates see every edge at their clock inputs, as the pin buffers did in 1.1. So the estimate is 108.1 - 52.4 + 1.2 = 56.9 mW, against the goal of 65 mW. The macro figures rest on typical-only views with an unconditional clock energy, so the saving is an estimate of the real memories' behaviour. The run record gives the measured power.

Spare cells
-----------

The tile is placed 24 times on the chip, so a fix found after the base masks are made must go into the metal masks alone, or every copy needs new base masks. From release 1.3 the base layers carry spare cells for such a change. They serve that function only, and their count comes from what a change needs (below), not from a share of the design. A metal-only change may alter wires and vias on M1 to M7, and so the connections of any cell, and it lifts dont_touch on each spare that it uses. It never changes a base cell's master or place, adds or removes a cell, or touches the fill.

Mix and count
~~~~~~~~~~~~~

A group is one row of 16 cells, 7.02 um long, with its own tie cell:

==================== ===== ==========================================================
Cell                 Count Use
==================== ===== ==========================================================
INVx2 (RVT)          3     inversion, a logic 1 from its tied input, and with AOI22 a 2:1 mux (the kit has no mux cell)
BUFx4f (RVT)         1     a buffer on a lengthened net
NAND2x1 (RVT)        2     AND and OR terms, enable and decode
NOR2x1 (RVT)         2     AND and OR terms, reset terms
AOI22x1 (RVT)        1     a 2:1 mux with an inverter, set and hold terms
AO22x1 (RVT)         1     a term into a read mux
MAJx2 (RVT)          3     one bit of a magnitude compare or an adder's carry
XNOR2x1 (RVT)        1     equality and parity
SDFHx1 (LVT)         1     a register, a scan flop of the tile's own type
TIELOx1 (RVT)        1     the group's tie cell
==================== ===== ==========================================================

There are 41 groups: 14 on a 45 um grid over the logic band, 23 on a 22 um grid over the control units, and 4 beside the stages of the ring ports. That is 656 cells (1.2% of the 52,973 cells of the synthesized netlist) and 77.7 um2. The frame store tiers, the channels and the keep-out have no rows, so no spare stands there.

* The control units (reg_ring, reg_bridge, buffer_control and clock_reset) hold the logic that is likeliest to change after tape-out. A unit's area is the middle 80% of its cells' placement in each direction after global placement, and a point within 11 um of an existing group is left out.
* The ring ports' stages (ing_in, ing_out, pix_in, pix_out) must stand within 40 um of their pins, so a group stands 10 um inside each port edge, level with the pins' mean height.
* Each group stands on the free span of row nearest its point, clear of taps, the small macros' halos and the clock channel's soft blockage.

Tie-off and protection
~~~~~~~~~~~~~~~~~~~~~~

* Every input of a group, a flop's D included, is held low by the group's own tie cell (32 inputs), and outputs are left unloaded. A change that needs a logic 1 takes it from an unused inverting spare of the group (an INV, NAND2, NOR2 or AOI22 on the tie), which then counts as used. The tie cells are RVT while the design's own are LVT, so the placement's tie repair never meets them.
* Every spare is placed FIXED from its insertion, so no later placement moves it.
* The combinational spares, the tie cells and their nets are dont_touch from insertion, after the supplies are connected, so no repair resizes, buffers or removes them.
* The spare flops get dont_touch in the clock tree stage, after the tree and the chains are built and before that stage's repairs, since the tree builder moves each flop's clock pin to a leaf net and the chain stitcher connects its SI, SE and output. Until then scan_en is held low in functional mode, so no setup repair reaches their SI or QN.

Spare flops
~~~~~~~~~~~

* A group's flop is clocked from its domain's root net at insertion and gets a leaf of that domain's tree when the tree is built. It is ungated, so it takes every edge of its leaf.
* The domain is the one with the most registers within 20 um of the group. Each domain keeps at least 4 spare flops and one for each 1,000 of its registers, so a domain short of that takes the groups with the most of its registers around them. 23 spare flops are on clk_half, 8 on clk_qtr, 6 on ring_clk and 4 on clk_fast.
* Each spare flop is stitched into its domain's chains by location, so that its neighbour in the chain stands beside it and its SI needs no hold repair in shift mode. With scan_en low it loads its tied D.
* A change uses a spare flop where it stands in its chain: SI and QN keep their chain connections, D takes the new logic, and QN also drives the new loads. So a spare flop serves its own domain only, and a change touches neither the tree nor the chains. A register behind a decoder clock gate needs a hold term (AOI22 and INV) in front of a spare flop.

Reach
~~~~~

At SS a x1 spare drives about 100 um of wire within the kit's 320 ps data slew, MAJx2 and INVx2 about 200 um, and the group's BUFx4f extends either. At ring_clk's 10 ns period such wires cost no timing, so a change in the register ring is bounded by slew and routing, not by setup. In the fast domains a change must stay within its path's slack, which the ECO margins below keep.

A change the size of ECO 1
~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 (two sticky STATUS flags, set when a status copy's underrun or uncorrectable count is higher than the previous copy's, cleared by a write of one, and CAPABILITY's version raised from 1 to 2) took 204 cells and 3 registers when synthesized (run 17). Both count operands are registers with QN only, so each compare is the carry chain of a + ~b with a carry in of 0 from the tie: each bit takes an INV on the copy's QN and a MAJ of that, the previous copy's QN and the carry. Mapped by hand onto spare cells it needs:

================================================= ===== ===== ===== ===== ======= =====
Part                                              INV   MAJ   NAND2 NOR2  AO(I)22 Flops
================================================= ===== ===== ===== ===== ======= =====
Two 16-bit compares                               32    32
Event on a copy after the first (both flags)      3           1
Write-one-to-clear decode (both flags)                        2
Flag set over clear, hold and ring reset                            2     2
First-copy reference bit                                            2           1
Two flags, true outputs from QN                   2                             2
Read data, STATUS bits 4 and 5, with its select                     1     2
Version: bit 8 masked by the select, bit 9 added  1                 1     1
A logic 1 for the AND-OR terms                    1
Total                                             39    32    3     6     5       3
================================================= ===== ===== ===== ===== ======= =====

The compares bind. With 3 MAJ and 3 INV a group, the 13 groups nearest the STATUS event registers hold enough, with three ring_clk flops among them. Our spare check lists the groups by distance from those registers, with the cells gathered so far, and fails where all groups together cannot hold this change. The run record gives the list for the release layout.

ECO 2: display hold
-------------------

Release 1.4 adds CONTROL with display_hold (see Acceptance test, and the interface's Display hold) and raises CAPABILITY's version from 2 to 3. It is made on the routed database of release 1.3 in the metal layers alone, with 25 of its spare cells. The base (rtl/, the base flow and its constraints) stays release 1.3, and eco/eco2 holds the RTL patch, the bench patches and the mapping.

How the patch is written for the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* display_hold has its own staged, sent and active bits beside the parameter set, not inside it, so that the three parameter copies of the buffers and the decoder's line parameters do not grow.
* The staged and active bits reset synchronously, as every register of the tile does. The sent bit has no reset, as the sent parameter set has none, since every commit loads it before it is sent.
* Each register's load and hold mux is logic in front of a plain spare scan flop: 2 on ring_clk (staged and sent) and 1 on clk_half (active). The flops stay in their chains, and their QN drives the new logic.
* The decision is cut at its two select nets, not inside the acceptance test: each bit of the decided buffer passes a 2:1 mux that takes D while the hold is on and D is not none. The base's decided nets feed the display register, the shown sequence and a cloned copy of both, and every one of their loads moves to the mux.
* The read of CONTROL and the version each OR one term into the read data bit of reg_out_data, ahead of the register, with the base's read strobe out of reset. The base has no decode of 0x00 or 0x04, so each is a NOR2 of two of its partial decodes (0000xx00 with xxxx00xx or xxxx01xx), and the write decode of 0x04 takes the same NOR2 with the base's write strobe.

Mapping
~~~~~~~

The mapping (eco/eco2/mapping.tcl) names each spare with its function and pins by the base netlist's nets. Distances are Manhattan, from the spare to the nearest pin of the base net that it joins, on the base's placement. The longest new net of each part is its routed length in the release layout (run 20).

===== ======================================================== ======================================== =========== ===========
Group Part                                                     Spares                                   Distance    New net
===== ======================================================== ======================================== =========== ===========
16    CONTROL write decode, staged bit and its ring reset       2 NOR2, NAND2, 2 INV, AOI22, SDFHx1      1 to 15 um  3.6 um
16    Read of CONTROL bit 0 into reg_out_data[0]               NAND2, INV, AO22                         9.5 um      45.4 um
27    Version 3, read strobe and 0x00 into reg_out_data[8]     INV, NOR2, AO22                          5 to 34 um  42.7 um
18    Sent bit, loaded by a commit write that starts a commit  AOI22, SDFHx1                            3.8 um      2.9 um
18    Active bit's next state at a taken commit, rst_half      INV, AO22, NOR2                          1 to 6 um   32.7 um
34    Active bit, hold condition and the two decision muxes    SDFHx1, 2 NOR2, 2 INV, AO22, AOI22       2 to 9 um   11.9 um
===== ======================================================== ======================================== =========== ===========

The two read data nets run from group 16 and group 27 to the reg_out_data flops 40 um east, since the terms join the read data next to its drivers, and the active bit's next state runs 33 um north from group 18 to the flop of group 34. At ring_clk's period and in the 2,721 ps bound of the crossing these lengths cost nothing, and they stay within the reach of an x1 spare.

By type the change uses 7 INVx2, 2 NAND2x1, 6 NOR2x1, 3 AOI22x1, 4 AO22x1 and 3 SDFHx1, and no MAJ, XNOR2 or BUF. It moves 11 base pins: the D pins of reg_out_data[0] and [8], the six loads of decided bit 0 and the three loads of decided bit 1 (its inverted net). It lifts dont_touch on the 25 spares and on the tie nets of groups 16, 18, 27 and 34, since the used spares leave them. The groups stand over reg_ring, reg_bridge and buffer_control, and each is the nearest group with a spare flop of the right domain or with the cells left that the part needs.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before routing, our path report (make eco2-spare-paths-estimate) takes placement estimates of the new wires on the edited database and reports the worst path through a used spare in each domain:

=================================== ============= ============= ============== =============
Part                                Setup SS func Hold FF func  Setup SS shift Hold FF shift
=================================== ============= ============= ============== =============
Group 16, staged bit                2,097 ps      51.8 ps       2,097 ps       51.8 ps
Group 16, read of CONTROL           1,588 ps      88.6 ps       1,588 ps       88.6 ps
Group 27, version                   1,531 ps      72.8 ps       1,531 ps       72.8 ps
Group 18, sent bit                  1,861 ps      29.2 ps       1,861 ps       15.9 ps
Group 18, active bit's next state   997 ps        68.5 ps       9,577 ps       15.9 ps
Group 34, active bit and decision   498.7 ps      51.3 ps       9,078 ps       51.3 ps
=================================== ============= ============= ============== =============

Each figure is the worst slack of a path through any spare of the part, with the ring_clk and clk_half paths of the functional mode and the scan_clk paths of shift mode. The hold figures of the flops are their chain paths, from QN to the next SI, which the change does not alter.

The clk_half paths are the decision's: display and the table flops through the hold condition and the mux into display, shown_sequence and their clones. The mux adds an AO22, or an AOI22 and an INV, and up to 12 um of wire to them. The ring_clk paths have the 10 ns period. The path from the sent bit to the active bit crosses from ring_clk to clk_half, where the constraints bound every path at 2,721 ps, as for the sent parameter set. The sent bit is held while the commit request is up and taken on the synchronized request's rising edge (sign-off crossing entry).

Rerouted nets
~~~~~~~~~~~~~

A net is routed again when the mapping changes its pins, and no other net needs to be. The mapping makes 22 new nets (eco2_*) and changes the pins of 25 base nets: 17 that gain a load (three partial address decodes, the write and read strobes, reg_in_data[0], the ring and functional resets, the commit load and its complement, the commit take, display bit 0 and the QN outputs of both display bits, and the three spare flops' QN, which keep their chain load), 4 that lose loads to the muxes or gain the mux as their only load (the read data of bits 0 and 8, decided bit 0 and decided bit 1), and the 4 tie nets. The bound is therefore 47 nets rerouted, and the sign-off configuration sets it as a goal. The router rebuilds a net whose pins change from nothing, so a base net that ran on M5 to M7 runs there again after the change. The global routes of the ECO's nets are kept to M2 to M4, and the detailed router keeps M2 to M7, because a lower top layer makes it route anew every net with wire above it (9,501 nets in a trial).

Spares left
~~~~~~~~~~~

============ ===== ==== ====== ===================================================
Cell         Base  Used Left   Left by domain (flops)
============ ===== ==== ====== ===================================================
INVx2        123   7    116
BUFx4f       41    0    41
NAND2x1      82    2    80
NOR2x1       82    6    76
AOI22x1      41    3    38
AO22x1       41    4    37
MAJx2        123   0    123
XNOR2x1      41    0    41
SDFHx1       41    3    38     clk_half 22, clk_qtr 8, ring_clk 4, clk_fast 4
TIELOx1      41    0    41
============ ===== ==== ====== ===================================================

Group 16 keeps its BUFx4f, three MAJ and XNOR2 alone. Group 34 keeps one INV, the BUFx4f, both NAND2, three MAJ and XNOR2. Group 18 keeps two INV, the BUFx4f, both NAND2, one NOR2, three MAJ and XNOR2, and group 27 the same with its AOI22 and its clk_half flop. Given a mapping, the spare check's reach table counts the unused spares only. A change the size of ECO 1 then fits in the 15 groups nearest the STATUS event registers, out to 54.5 um, where 13 groups out to 44.6 um held it before ECO 2 (release layout, run 20).

Legal parameter ranges
----------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Parameter
     - Legal values
     - Reason
   * - slice_height
     - a multiple of 8 lines, at least 8
     - 8 chunks are exactly 15 words, so every slice row starts on a word boundary.
   * - picture_height
     - a multiple of slice_height, from slice_height to 1,080 lines
     - Larger pictures would wrap the 11-bit word address.
   * - PIXELS_PER_CYCLE
     - 1, 2 or 3, planned 3
     - A line takes 27, 54 or 80 clk_qtr cycles.
   * - LAST_COLUMN
     - the highest column on the ring, 23 in production
     - It must be the same in every tile, because it decides when a line counts as written.

The production picture is 1080 lines in slices of 8 lines, 135 slice rows. Register writes of illegal geometry are rejected and flagged, and once a frame has started after rst_n a commit that changes the geometry is rejected whole (*Interface of tiree_frc*, Register writes).

Verification plan
-----------------

The specification and a Python reference model come before the RTL. The model implements this specification, and its own encoder writes the test streams to tests/cases/. Unit tests of the model cover the read-while-written acceptance test with slow and exact-rate writers. The runs and what they decided are recorded in runs/.

The self-checking testbench runs under Verilator and compares the pixel ring, the ingress ring and the register ring with the model. It programs a short picture (a few slice rows with short line times) over the register ring, so that all runs together take under 40 s.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Checks
   * - workload
     - A full 1080-line frame at compressed line timing. It prints FIGURE line_cycles, FIGURE ingress_latency and FIGURE pixel_latency, and gives the activity for power.
   * - columns
     - Words of every column passed unchanged in 3 cycles, copying of the own column only at several tile_column values, back-to-back chunks of one column at the peak ring rate, and fsync_frame between the chunks of column 0 and column LAST_COLUMN of a line (all tiles choose alike).
   * - replay
     - Repeats, frames read while written by slow, exact-rate and stalling writers, abandoning the displayed frame at several rows, fallback to the newest frame, the first frame after reset both on time and falling behind, and a parameter change and ring_rst_n alone in mid-replay.
   * - params
     - Commits, a commit in the same cycle as a frame start, and a geometry change after the first frame, which must be rejected.
   * - geometry
     - Short and full-size pictures, and illegal GEOMETRY writes, which must be rejected and flagged.
   * - ecc
     - Single and double bit injections, the error counters, and a corrupt slice, whose lines still end after 27 groups while the next slice decodes correctly.
   * - registers
     - Access and reset value of every register, unused addresses, forwarding of packets for other columns, and read data replacement.
   * - reset_traffic
     - Each reset alone in mid-traffic, and an access in the first cycle after each reset ends.
   * - reset_min
     - Each reset at its minimum length, alone and together, from a random start state, and ring_rst_n in each cycle of a commit.

Two Murphi models of buffer control, run by make model outside CI, check ownership, data, order and deadlock at the smallest size at which requests collide. The messages model covers the writer, the reader and the sequencer, with slow, stalling and abandoning sources and with tiles at different places on the ring. The pipeline model covers the arbitration cycle by cycle, with its tables and only the stalls and bypasses specified here. Each counterexample becomes a testbench case.

Our own scripts cover the rest, mostly at sign-off:

* a scan shift simulation through every chain
* a four-state reset simulation in which no control output is unknown after reset
* the divided-clock simulation from random start states, after reset and after scan exit followed by reset, which shows clk_half and clk_qtr rising on every second and fourth clk_fast edge, the first one a fixed number of clk_fast edges after the rst_n release
* a gate-level simulation of scan exit, which checks that the register ring is idle and nothing is committed
* the clock tree trial on the first placed netlist, and insertion and skew per domain on the final layout
* the macro clock gating rule: a simulation of the routed netlist on the workload that counts each macro's clock edges against its accesses, and fails on any edge without an access or access without an edge
* the macro clock branches on the placed database with the built tree, before routing: slew at each macro clock pin at TT (at most 60 ps), insertion and skew with the macro pins, and FF hold at the macro inputs
* worst setup slack, hold slack and skew for each pair of divided domains
* the SLVT share and the utilization
* a CI check of the placed design and the flow settings against the floorplan and scan targets (utilization, keep-out, pin sides, macro orientation, chains, routing layers)

What is not verified
--------------------

* No VESA conformance streams are available. The decoder is checked only against our model and its encoder, and compliance with the VESA bit stream is not claimed.
* The SRAM models are typical-only, so the read path timing, the macro hold margins and the IR figures that rest on them are estimates. So is the power saving of the macro clock gates, since the views charge the same clock pin energy on every edge, enabled or not.
* A gate held open changes no output, so no bench sees it. The gating rule is checked only by our own simulation of the routed netlist on the workload, in two states, without cell delays and for one seed. Sign-off runs its first 20 us and CI its first 10 us, which hold no rate buffer access (the first comes after about 10 us). The whole workload passed on the routed netlist of release 1.2 (153 minutes, run 18) and of an earlier layout, for one seed each. An access is read at the macro's own enable pin, so a fault that changes a gate's enable and its macro's enable alike is left to the bench. The workload never raises scan_en, so the rule's shift-mode half (every edge open) is not simulated, and it accesses only the first frame store buffer. A mutant of the sign-off command cannot hold a gate open by itself, because a gate's enable is the same net as its macro's enable pin.
* The Murphi models run at their smallest size, and larger configurations are covered only by the testbench.
* ECO 2 is the one metal-only change made with the spare cells (release 1.4). The mapping of a change the size of ECO 1 onto the spares left (Spare cells) is still worked by hand and neither simulated nor proved.
* The display hold's host procedure across 24 tiles is specified, not simulated: the bench runs one tile, and the reference model splits two tiles by a decision between their commits. The clear of the active display_hold by rst_n is not seen by a decision in the bench, since any commit after rst_n reloads it, and the scan exit bench reads only the staged bit.
* Some rules of *Interface of tiree_frc* and of this specification were written from a reading of the RTL (release 1.3 with the ECO 2 patch), and no simulation was run for them: the tile_column limit of 24, the edge on which ing_out_valid falls, the packets handled around ring_rst_n's edges, ring_clk stopping, the injection cases with either reset, and the fsync sample boundary and the origin of T_L. Whether the bench exercises each of them was not traced.
* The clock-path limit rests on the lowest ratio of SS to TT slew at the worst pin of each domain of 1.2's layout, not on every pin of the clock network.
* Mutants 13 (bit 7 of the decoder's cycle count held at 0) and 15 (history entry 20 written on every decoder clock) are caught only by the late run of the decoder wait bench, whose stimulus is outside the interface: this column's chunks for lines 2 to 7 arrive after those of LAST_COLUMN. No legal sequence reaches them. The frame store writes two rate buffer entries a cycle while the decoder reads one, so a line waits only on its own reads, for well under the 128 cycles that bit 7 needs, and a group coded from the history needs at most one word, so it never waits. The bench's heavy run shows such legal waits, with groups of up to 101 bits at qp 0, and checks the decoded pixels against the model. An extra bench does not count at a release, where the design's own bench scores 28 of 30.
* An extra mutant draw (seed 2) leaves survivors that the benches do not catch. Three change no output under any input. The reset value of buffer control's sample_row_lines is never read, since the sample event's queue entry is written on the edge that loads it. A completion never shares a queue entry with a frame start or an own start, so ~step_ring held at 1 in step_complete never acts. Clearing buffer C's complete flag at every own frame start changes no row check, since a completed buffer's line count equals picture_height and the geometry cannot change after the first frame. commit_request_previous inverted takes every commit one clk_half cycle later, which the 4-cycle bound still allows, so no specified outcome tells it apart. The added bench of the top catches two more survivors (the completion wait and the fetch spacing), the completion wait only with chunks outside the interface. A wrong value stored when lane 2's Cg reconstruction goes below zero needs a stream that the model's encoder does not produce on its own, so a case of our own (tests/cases/chroma_floor, written by its generator at qp 0 with one flat group at qp 7) makes Co and Cg go below zero and clamp in each of the three lanes, and a second added bench of the top (decoder_case_tb) checks its 320 pixel pairs against the model. It catches that mutant (27 of 30 caught in the seed-2 draw, from 26), and it catches the same floor error by hand in Co and Cg of every lane. Added benches do not count at a release.
* The sign-off DRC judges a sample of the die's 10 um windows, weighted to the logic band. Three draws judged 462 of the 1,530 windows without a marker (run 15). The rest, mostly over the frame store macros, has not been run through the deck.
* The minimum from the last fsync_line to fsync_frame (*Interface of tiree_frc*, Frame sync) is derived from the RTL. The bench runs the built decoder at three pixels per cycle, where the minimum is 0, so the case one cycle under it cannot be placed, and the violation is shown with fsync_frame 54 cycles ahead of the last fsync_line. The minimums at one and two pixels per cycle were simulated only outside the bench, and no run delays the last line's command by buffer control's 63-cycle wait for a frame completion, which the minimum allows for.

Decoding process
----------------

Each tile decodes one slice column: slices 80 pixels wide and slice_height lines tall, RGB 4:4:4 at 8 bits per component, coded at 6 bits per pixel. This section restates the slice decoding process that the decoder, the reference model and its encoder implement. It follows the structure of DSC 1.2 (substreams, DSU-VLC with size prediction, rate control by groups, flatness, MMAP, block prediction, midpoint prediction, indexed colour history, YCoCg-R), with the simplifications and bit fields given here. No VESA conformance stream is available to us, so compliance with the VESA bit stream is not claimed or tested. The model is the reference for every case below.

Slice data
~~~~~~~~~~

A slice is slice_height chunks of 480 bits, one per line, stored back to back, so a slice holds slice_height x 480 bits and slice row r starts at stream bit r x slice_height x 480 of the column frame. Because slice_height is a multiple of 8, every slice starts on a 256-bit word boundary (8 chunks are 15 words).

The slice's bits are read as a sequence of 48-bit mux words, MSB first. Mux word m of a slice is slice bits 48m to 48m+47. A slice of slice_height lines holds slice_height x 10 mux words. Every read past the last of them returns 0. A slice never reads the data of the next slice, and each slice starts at its own first bit whatever the previous slice consumed.

Groups and lines
~~~~~~~~~~~~~~~~

A line is coded as 27 groups of 3 pixels, x = 3g to 3g+2 for group g. The last group holds the line's pixels 78 and 79 and a padding pixel at x = 80. The padding pixel is decoded like any other (its syntax is present) and is kept in the decoder's line state, but is never output. Groups 4s to 4s+3 form supergroup s (s = 0 to 6; supergroup 6 has 3 groups).

Each pixel is decoded in three components: Y (8 bits, 0 to 255), Co and Cg (9 bits, 0 to 511, with 256 standing for zero). The bit depth bd is 8 for Y and 9 for Co and Cg, and max_c = 2^bd - 1.

Substreams
~~~~~~~~~~

Y, Co and Cg syntax is carried in three substreams, each a bit FIFO in the decoder with a fullness counted in bits. At the start of a slice the FIFOs are emptied and then filled with one mux word each, in the order Y, Co, Cg. The decoder then decodes one group at a time. After each group, for each substream in the order Y, Co, Cg, if its fullness is below 40 bits, the next mux word of the slice is appended to it. The largest group syntax of any substream is 38 bits, so the FIFO never runs short, and it never holds more than 87 bits. The FIFOs, the rate control state and the predicted sizes carry over from line to line within a slice.

Group syntax
~~~~~~~~~~~~

The Y substream holds, for group g of line l of the slice:

1. flat, 1 bit, only if g is the first group of a supergroup and flatness_enable is 1.
2. bp, 1 bit, only if g is the first group of a supergroup s >= 1 and block_pred_enable is 1. If bp is 1, it is followed by vector, 3 bits, and the supergroup uses block prediction with distance vector + 3 (3 to 10).
3. The Y prefix.
4. Either three 5-bit ICH indices (when the prefix is the escape), or three Y residuals.

The Co and Cg substreams each hold their prefix and three residuals, and nothing at all for a group that is coded in ICH mode.

Quantization
~~~~~~~~~~~~

Each group has a quantization parameter qp from 0 to 15. If flat is 1, qp for that group is flatness_qp instead of the value from rate control. The quantization levels are qlevel_Y = qp / 2 (rounded down) and qlevel_C = (qp + 1) / 2 (rounded down), and the largest residual size of a component is max_size = bd - qlevel.

Residual size prediction and the prefix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each component keeps last_size and last_qlevel, which are 0 at the slice start. The predicted size is

    pred_size = clamp(last_size + last_qlevel - qlevel, 0, max_size)

The prefix is a unary code of a value u: u one bits, then a zero bit, except that a u equal to the component's cap has no zero bit. The cap is max_size - pred_size + 1 for Y and max_size - pred_size for Co and Cg. The decoder counts leading ones up to the cap. For Co and Cg with a cap of 0 the prefix has no bits and u is 0.

- For Y, u equal to the cap is the ICH escape. Otherwise size = pred_size + u.
- For Co and Cg, size = pred_size + u.

After the residuals are decoded, each component of a group that is not in ICH mode sets last_qlevel = qlevel and last_size to the required size of its three residuals: the smallest s such that each residual lies in -2^(s-1) to 2^(s-1) - 1, and 0 if all three are 0. The required size can be below the coded size, which lets the prediction fall again after a busy group.

Residuals
~~~~~~~~~

A component has three residuals of size bits each, two's complement (size 0 means residual 0 and no bits). The dequantized residual is residual x 2^qlevel.

Prediction and reconstruction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each component of each pixel in a group that is not in ICH mode is predicted by one of three methods, chosen per component. The first method in this list whose condition holds is used.

- Midpoint prediction, when size = max_size. P = 2^(bd-1).
- Block prediction, when the supergroup has bp = 1. P = the reconstructed value of the same component at x - (vector + 3) on the current line.
- MMAP otherwise. With a the reconstructed value at x - 1 on the current line, b the value at x on the previous line of the slice and c the value at x - 1 on the previous line: on the first line of the slice, P = a, or 2^(bd-1) at x = 0. On later lines, a and c are replaced by b at x = 0, and P = clamp(a + b - c, min(a, b), max(a, b)).

The reconstructed value is clamp(P + residual x 2^qlevel, 0, max_c). Within a group, pixel x+1 uses the reconstruction of pixel x. The previous line holds all 81 positions of the line before, padding pixel included.

Indexed colour history
~~~~~~~~~~~~~~~~~~~~~~

The history has 32 entries of (Y, Co, Cg). At the start of each line every entry is set to (0, 256, 256). After each group, whatever its mode, its three reconstructed pixels are pushed in at the front: entry 0 becomes pixel 3g+2, entry 1 pixel 3g+1, entry 2 pixel 3g, and the older entries move down by three, the last three being lost. In an ICH group, pixel i is the history entry named by index i, all three indices being read from the history as it was before the group.

Rate control
~~~~~~~~~~~~

The rate control state is qp and fullness (bits, 0 to rc_model_size), which start at initial_qp and initial_fullness at the slice start. The budget is 18 bits for groups 0 to 25 and 12 bits for group 26, 480 bits a line. After each group, with bits the number of bits that the group took from all three substreams, flags included:

1. fullness = clamp(fullness + bits - budget, 0, rc_model_size)
2. range = the number of thresholds thresh[0..13] that are less than or equal to fullness (0 to 14)
3. qp' = qp + 1 if bits - budget > tgt_offset_hi, qp - 1 if bits - budget < -tgt_offset_lo, otherwise qp. Here qp is the value that the group used, flatness_qp for a flat group.
4. qp for the next group = clamp(qp', min_qp[range], max_qp[range]), taken in that order, so max_qp wins if the table has min_qp above max_qp.

Colour conversion
~~~~~~~~~~~~~~~~~

With co = Co - 256 and cg = Cg - 256 as signed values, t = Y - (cg >> 1), G = cg + t, B = t - (co >> 1) and R = B + co, where >> is an arithmetic shift. Each of R, G and B is clamped to 0 to 255.

Black and corrupt slices
~~~~~~~~~~~~~~~~~~~~~~~~

A slice row that buffer control marks black is not decoded, and its lines are written as black. A slice whose bits do not follow the encoder's rules (a double bit error, or a chunk damaged on the link) is still decoded by exactly the rules above, so every line of it ends after 27 groups and the next slice starts at its own first bit. Only that slice's lines are damaged.

Throughput
~~~~~~~~~~

At PIXELS_PER_CYCLE = 3 the decoder takes one group a clk_qtr cycle, 27 cycles a line. At 2 it takes two cycles a group, 54 a line, and at 1 one cycle a pixel, 80 a line (the padding pixel costs no cycle of its own). The decoder waits while the mux words that it needs have not arrived in the rate buffer; the DECODE_CYCLES register reports the cycles from the first group to the last, waits included.

What the encoder must do
~~~~~~~~~~~~~~~~~~~~~~~~

The model's encoder makes every stream that the tests use. It runs the decoder's own state (prediction, history, rate control, substream requests) and picks the modes, residual sizes and values, so that the decoder reconstructs exactly what the encoder tracked. It keeps a slice within its slice_height x 10 mux words by limiting residual sizes and by quantizing harder when the slice runs short, and pads the rest of the slice with zeros. Its choices are free within these rules and are not part of the specification.

Known limits of the coding
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The three substreams fetch up to three mux words ahead of their need, so an encoder that spends the 480 bits of every line exactly would run out of data at the end of a slice. The model's encoder keeps 240 bits of each slice unused. Because fullness is clamped at 0, rate control does not see that margin, and at the default parameter set qp stays low. This limits picture quality, not correctness.
* Once a component's predicted size reaches max_size it is coded by midpoint prediction, and a value far from mid-range keeps the required size there. A flat white area at qp 2, for example, holds at 7 bits a sample until the line or the slice ends. The model's encoder avoids entering this state where it can.

