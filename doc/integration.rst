Integration notes for tiree_frc
===============================

The chip places tiree_frc 24 times in a row, abutted west to east, one tile per slice column. The ingress ring and the pixel ring enter each tile on its west edge and leave on its east edge straight into the next tile. The frame sync from the central sequencer, the register ring, the clocks, the resets, the column strap and scan enter on the south edge. The outline, sizes and budgets are derived in the specification, and every port and register is specified in *Interface of tiree_frc*. These notes list what the chip must provide.

Tile
----

The die is 337.932 x 449.280 um (core 333.612 x 444.960 um, 2.16 um all round), so 24 tiles abutted west to east take 8,110 um. Pins are on M4 on the west and east edges and on M5 on the south edge. The north edge has none.

============ ======================================= =====================================================
Edge         Ports                                   Placement
============ ======================================= =====================================================
West         ing_in_*, pix_in_*                      within the logic band, between the two macro tiers
East         ing_out_*, pix_out_*                    each at the height of its west partner, so abutting
                                                     tiles join straight across
South        clk_fast, ring_clk, scan_clk, rst_n,    at the feet of the south channels, clk_fast at the
             ring_rst_n, fsync_*, reg_in_*,          channel nearest the centre
             reg_out_*, tile_column, scan_*
============ ======================================= =====================================================

The LEF of the hand-off gives every pin's layer and box. The order along an edge is the router's, so a chip-level route must take it from the LEF rather than from the port list.

Clocks and rst_n
----------------

All tiles and the sequencer must run their clk_qtr in the same phase, because the pixel ring and the frame sync pass between them on clk_qtr. Every tile divides its own clk_qtr from clk_fast, and rst_n sets the phase.

* The chip distributes rst_n so that every tile and the sequencer see each of its edges on the same clk_fast edge. It is a timed input on clk_fast, driven from a flop, and the SDC of the tile states the input delay that it assumes.
* rst_n must never pass through a synchronizer on its way to a tile. A tile whose reset resolved one edge late would run its divided clocks a clk_fast period out of phase with its neighbours.
* The sequencer's divider must be built the same way: rst_n registered once, then a 2-bit down counter held at zero while the registered rst_n is low. Its clk_qtr then rises with every tile's.
* rst_n must be low for at least 2 clk_fast cycles. The tile then stays in reset for 8 more clk_qtr cycles before it copies chunks or passes ring traffic.
* clk_fast must be balanced across the row closely enough for the ring hops below, and ring_clk must run whenever ring_rst_n is used.

After scan both resets are required. ring_rst_n must be low for at least 4 ring_clk cycles before rst_n is released. The rst_n pulse also realigns the dividers of every tile.

Ring budgets
------------

One tile's output side and the next tile's input side form a single path, so each tile keeps its own side within the stated delay. Its SDC sets the rest of the period as the -max external delay:

============ ======== ============ ============== =============== ==================
Ring         Clock    Stated delay SDC -max delay Left in a hop   In to out latency
============ ======== ============ ============== =============== ==================
Ingress      clk_fast 272 ps       408 ps         136 of 680 ps   3 clk_fast cycles
Pixel        clk_qtr  1,090 ps     1,631 ps       541 of 2,721 ps 3 clk_qtr cycles
============ ======== ============ ============== =============== ==================

The budgets are counted from the clock at the port registers. The tiles are identical, so their insertion delays cancel across a hop. What is left in a hop must cover the clock skew between neighbouring tiles, the uncertainty and OCV. Across the row of 24 tiles each ring adds 72 cycles of its own clock.

Ingress ring
------------

* Chunks are 15-word bursts with ing_in_start on the first word and ing_in_column the same on every word. A burst is never stalled and has no gaps.
* Chunks are sent line by line, and within a line in column order from 0 to LAST_COLUMN. Every column's chunk of line 0 has ing_in_frame set.
* A line counts as written in every tile only once the chunk of column LAST_COLUMN has passed. LAST_COLUMN (register 0x1F, reset value 23) must therefore equal the highest column that the source sends, and be the same in every tile. It takes effect through a commit.

Column strap
------------

tile_column gives the tile's place in ring order, 0 for the first tile that both rings reach, which is the westmost. It is a static strap. It must be stable before rst_n is released and must not change while the chip runs. Its paths are bounded by set_max_delay and are not timed to a clock.

Pixel ring schedule
-------------------

Column k owns slots 40k to 40k + 39 of a ring line, counted from the marker (pix_in_line). The tile decodes line j at fsync_line j and inserts it in ring line j.

* The sequencer must send the marker of ring line j at least 128 clk_qtr cycles after fsync_line j. The rule is the same at every PIXELS_PER_CYCLE.
* The last slot of the tile must have passed it before fsync_line j + 2. Slot s reaches tile k 3k + s cycles after the marker enters tile 0, so the last slot of tile 23 passes 1,028 cycles after it.
* In production the sequencer sends marker j together with fsync_line j + 1, which meets both rules with about 350 cycles to spare.

Frame sync
----------

fsync_frame and fsync_line are one-cycle pulses on clk_qtr with an input delay of 1,450 ps, and each must reach every tile on the same clk_qtr edge. fsync_frame marks the start of vertical blanking, and the first fsync_line must follow it by at least one line time. A panel frame has picture_height fsync_line pulses. The tiles measure the fsync_line period to judge whether a frame being written will stay ahead of the panel, so the pulses must come at a steady line time.

Register ring
-------------

The register ring runs on ring_clk at 100 MHz, asynchronous to clk_fast, with input and output delays of 5 ns. Each chip hop, from one tile's reg_out_* to the next tile's reg_in_*, must close in one ring_clk period together with the port timing that the tile reports. A packet passes through a tile in one ring_clk cycle, so the 24 tiles add 24 cycles to the ring.

Broadcast is not supported. A packet addresses one column, so setting a parameter in every tile takes 24 writes and 24 commits. A frame takes the active set at its first chunk, so firmware must see commit_busy clear in every tile before the source sends a frame encoded with the new set. Geometry cannot be changed by a commit once a frame has started after rst_n.

Scan
----

Each tile has 16 chains on scan_in[15:0] and scan_out[15:0], shifted by scan_clk at 100 MHz with scan_mode and scan_en high. scan_mode also holds the divider. The functional state is undefined after shift until both resets have been applied in the order given above.

Each chain holds the flops of one clock domain, so no chain needs a lockup latch:

========= ======= ============= ============
Domain    Chains  Flops         Chain length
========= ======= ============= ============
clk_fast  2       1,041         520, 521
clk_half  5       4,922         984, 985
clk_qtr   7       5,920         845, 846
ring_clk  2       1,046         523, 523
========= ======= ============= ============

The table is that of release 1.3 (run 19), whose chains also hold the 41 spare flops (4, 23, 8 and 6 in the order of the table), and whose ring_clk domain has the three flops of the status event flags. The chains invert (the scan flop has only an inverted output), and the final netlist's chain order is in ``build/flow/scan_chains.txt``. scan_in and scan_out are timed against scan_clk with half of the 10 ns period left to the chip and the tester on each side. scan_mode and scan_en are held constant in each timing mode and are not timed as signals, so the tester must change them only while scan_clk is stopped, at least one scan_clk period from its edges.

Power feed
----------

The tile's grid has straps on M5 and M6 and a mesh on M7 to M9, with signals kept to M1 to M7. The IR analysis feeds each rail from source points on M9 every 50 um, which stand for the chip's bumps, so the chip must supply the tile at least that densely. The frame store macros are taken at 1.5 mW each and the two small macros at 0.5 mW each. The 2% static limit per rail is measured from the source points, and any drop in the chip grid above them adds to it.

The keep-out at about (111, 297) um inside the tile is reserved for the thermal and process monitor. It has no cells, no rails and no routing on M1 to M4. The tile's signals and power cross it on M5 and above.

Releases 1.1 to 1.3
-------------------

Release 1.1 is release 1.0 with the status event flags (see the interface, Status flags), added by an ECO on the routed database of 1.0. Release 1.2 has the function of 1.1 in its RTL and gates each SRAM macro clock pin by the macro's own accesses (specification, Macro clock gating). It is a new layout on the same floorplan. Nothing changes at the tile's boundary in either release: the ports, pins, pin order, outline and ring budgets are those of 1.0, and ``make handoff`` checks that the LEF's pins equal those of 1.1, which ``doc/results/tiree_frc_1.1_pins.lef`` keeps. Chip integration can take the views of 1.2 as a drop-in for those of 1.1.

The clock gates sit inside the tile, so the timing model's arcs at the ports are those of a new layout, not of 1.1, and the port budgets are met again by sign-off. The tile draws less power on the workload (sign-off power, run 18), and the IR analysis feeds it as before.

Release 1.3 lays out the RTL of 1.2 again with 656 spare cells in the base layers (specification, Spare cells), and again keeps the ports, pins, pin order and outline. A fix after tape-out can then be made in the metal masks alone: it connects spare cells by wires and vias on M1 to M7, and leaves every base cell's master and place and the fill as they are. Such a change is signed off at the tile with the base layers frozen, and its new views replace the tile's in every one of the 24 places.

Release 1.4: display hold
-------------------------

Release 1.4 is the first such change. It adds CONTROL at 0x04 with display_hold in bit 0 and raises CAPABILITY's version to 3 (interface, Registers and Display hold), and changes only M2 to M7 and the vias V1 to V6 of release 1.3 (run 20). Ports, pins, pin order, outline and ring budgets are those of 1.3, so its views are a drop-in for 1.3's, and ``make eco2-handoff`` builds them into ``build/eco2/handoff/`` and checks that the LEF's pins equal 1.3's.

While the active display_hold is 1, every decision at fsync_frame keeps the displayed frame, while frames go on being written and completed. The chip's firmware uses it to keep the panel's picture while it changes the stream or tests the link. Each tile takes the hold with its own commit, and commits are not ring events that all tiles apply in order, so the firmware must follow the interface's procedure:

1. write CONTROL = 1 to every tile, and wait until STATUS.commit_busy is 0 in every tile,
2. write COMMIT to all 24 tiles in one burst that starts at least 1 us after fsync_frame and ends at least 1 us before the next,
3. wait until commit_busy is 0 in every tile again, and commit again any tile that was busy in step 1,
4. read DISPLAY from every tile at least 2.5 us after the next fsync_frame, and where the shown sequence differs between tiles, clear the hold in every tile, commit, and start again,
5. before it changes the source, wait until the held frame is complete: after a decision, DISPLAY's shown sequence is neither 0 nor the successor of its newest one.

A commit sends the whole staged parameter set with the hold, so the firmware stages the new stream's parameters only after the hold is taken. A new stream with another slice or picture height cannot be held, since its commit is rejected while frames run. Clearing the hold takes effect at the next decision, which takes the newest frame. rst_n clears the active hold and ring_rst_n the staged one; CONTROL reads the staged bit.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final layout as it stands in ``build/flow/`` (``make final gds`` builds that first), and checks each of them. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Check
   * - ``gds/tiree_frc.gds``
     - the merged, filled stream that sign-off judges
     - same bytes as the flow's stream, and its top cell, outline and instances per master equal the final DEF
   * - ``netlist/tiree_frc.v``
     - final Verilog without physical-only cells
     - proved equal to the RTL by the equivalence check
   * - ``netlist/tiree_frc_physical.v``
     - the same with taps, fill and supply connections
     - same cells and signal connections as the netlist above
   * - ``lef/tiree_frc.lef``
     - abstract: size, pins with layers and boxes, obstructions on every occupied layer, the keep-out open on M1 to M4
     - every pin's layer and box compared with the final DEF, and the keep-out open on M1 to M4
   * - ``liberty/tiree_frc_{ss,tt,ff}.lib``
     - timing model of the routed block per corner
     - a wrapper of the model timed against the flat routed timing of the same ports
   * - ``spef/tiree_frc_{ss,tt,ff}.spef``
     - extracted parasitics of the final layout
     - every net with two or more pins annotated
   * - ``sdc/tiree_frc_{func,shift}.sdc``
     - constraints per mode, every delay written as a value
     - read alone with no unmatched object, and the same worst slack per clock and corner as ``constraints/``

Notes on the views:

* The kit has one extraction rule set, so one extraction serves all three corners, and the corners differ only by their Liberty files.
* The Liberty model is written for the functional mode only, one corner to a session, from the constraints without their driving cells. Its arcs for clk_half and clk_qtr start at the clk_fast pin and include the divider. Inside the row, each tile's own divider cancels its neighbour's, so a chip-level check of the ring ports with the model must count the divided clocks' budgets from the clk_fast pin. The clock-to-output arcs carry no derate, while the setup and hold arcs include the 5% of the constraints, so the chip's own derates apply to the model.
* ring_rst_n appears as a setup arc to ring_clk, since it feeds a synchronizer. The model has no recovery or removal arc, and it leaves out the exceptions that end at a pin, such as the synchronizer bounds.
* The model check allows 0.5% of the port's clock period, at least 2 ps, between the wrapper and the flat timing.
* The place-and-route tool's extraction gives about 8% more total capacitance than the sign-off command's own.
* In the LEF the obstructions on M8 and M9 cover the whole die, over the supply pins on M9, so the chip connects to the tile's grid from above.

Figures that rest on the typical-only SRAM models are estimates: the slack of paths through the macros, their hold margins, the power and the IR drop.
