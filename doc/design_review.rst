Design review
=============

The plan was reviewed by reading it against the requirements and working concrete cases through it: area and pins against the floorplan, timing budgets across the tile boundaries and corners, the clock and power plans, and the hazards of the design itself. Each finding below was shown with a failing case and has been fixed in the specification and in *Interface of tiree_frc*. Findings R1 to R11 come from the review of the plan, and C1 to C6 from a second review of buffer control, the register handshake and the resets as then specified. The tests and runs named here are planned and none has been run yet.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix (or reason for none)
     - Test or run
   * - R1. Tiles disagree on the divider phase. With rst_n released through a two-flop synchronizer, tile 7 can resolve on one clk_fast edge and tile 8 on the next, so their clk_qtr edges lie 680 ps apart. Pixel ring words launched by tile 7 late in its 1,631 ps window are sampled by tile 8 mid-change, and fsync is taken a cycle off. Scan exit has the same fault.
     - high
     - rst_n is a timed input on clk_fast that reaches every tile and the sequencer on one edge and never passes a synchronizer on its way to the divider. Functional operation after scan requires an rst_n pulse. The divider counts down, so both outputs rise together.
     - Divided-clock simulation from random start states, after reset and after scan exit. rst_n timed in the SDC, and the contract stated in the integration notes.
   * - R2. Domains leave reset apart. While rst_n is low the divided clocks are stopped, so their synchronous resets never act, and stale valids in the gated decoder write the line buffer after reset. At release the tap takes a chunk that the packer, still in reset for a few more edges, drops.
     - high
     - After release the three functional domains stay in reset for 8 clk_qtr cycles with their clocks running and the decoder gates forced open. They leave reset together on an edge where clk_qtr rises, and the tap copies only from that edge.
     - reset_traffic and reset_min runs, with a chunk and a register access in the first cycle after release. Four-state reset simulation.
   * - R3. Divided-clock insertion exceeds 450 ps. Trunk, two muxes, the divider flop and a root clock gate leave 160 to 205 ps for a tree that needs 200 to 240 ps, an estimated 445 to 590 ps in all.
     - high
     - Insertion allocation of 60 + 45 + 65 + 45 + 230 = 445 ps, trunk buffers allowed in the clock channel, and decoder gating at the leaf clusters instead of the root. The fallback, divided clocks gated from the clk_fast root, is reviewed before it is made.
     - Clock tree trial on the first placed netlist, with insertion per domain from our own script.
   * - R4. The parameter set is not tied to the stored frame. A frame encoded with set P1 is replayed while firmware writes P2, or ring_rst_n resets the registers alone, and the next panel frame decodes it with P2 or with defaults. An fsync in the middle of a series of writes captures a mixed set.
     - high
     - Each buffer keeps the set committed when its frame started, and the decoder uses the copy of the buffer that it reads, also after a fallback. Writes take effect only through COMMIT, and ring_rst_n never touches the copies.
     - replay run with a parameter change and with ring_rst_n alone in mid-replay, output equal to the model.
   * - R5. An abandoned frame is read beyond its written rows. The displayed buffer B is abandoned at row 60 while the source restarts in C, so the row check stops and rows 60 to 134 come from unwritten SRAM. A restart in "a buffer that is not D" can also take N and destroy the fallback.
     - high
     - A written-row count per buffer, frozen on abandon and checked against the buffer actually read. Fallback to N from the first unwritten row. A new frame never takes D or N.
     - replay run abandoning the displayed frame at several rows. Murphi messages model.
   * - R6. The fallback buffer is not protected. After a fallback to A, the source abandons B, fills C at link rate (C becomes N) and starts frame 4 in A, which is neither D nor N but still being read, and overtakes the reader within about 50 us.
     - high
     - On a fallback the fallback buffer becomes D for the rest of the panel frame, so the writer cannot take it.
     - The same sequence in the replay run and in the Murphi messages model.
   * - R7. A slow source tears on its first refresh. A frame sent over 1/120 s has its first slice row written at fsync and is taken, and by slice row 49 the writer has 396 of the 400 lines needed, so lines 392 to 1079 show the old frame on about 95% of phases.
     - high
     - A frame being written is taken only if its measured writer rate and lead keep it a slice row ahead to the last row (see C2 for the test itself). The row check stays as a guard and counts an underrun.
     - replay run with slow, exact-rate and stalling writers. Murphi messages model.
   * - R8. The first frame after reset has no valid fallback. It is taken while written, falls behind, and the rest comes from a buffer never written since power-up, so every word is flagged uncorrectable and garbage is decoded.
     - medium
     - No buffer is valid after reset. A fallback with no valid N shows black and counts an underrun, not an ECC error.
     - replay run with the first frame after reset both on time and falling behind.
   * - R9. The packer is on the wrong clock. The requirements put the tap and packer on clk_fast and the frame store, ECC and arbitration on clk_half, and the plan had the packer on clk_half.
     - medium
     - Word assembly on clk_fast with lane enables and a double-buffered 256-bit hand-off, held at least 8 clk_fast cycles and timed at 680 ps. SEC-DED encoding and the write queue on clk_half.
     - columns run with back-to-back chunks of one column at the peak ring rate. Murphi pipeline model for the write queue. Hand-off timing in the placed run.
   * - R10. The geometry is fixed in the plan but programmable. With a 3-slice-row picture the writer waits for 1080 chunks and no frame completes. A 12-line slice starts slice rows inside a word, and 137 rows of 8 lines wrap the 11-bit address.
     - medium
     - The completion count comes from the buffer's parameter copy. slice_height is a multiple of 8 lines, and picture_height a multiple of it and at most 1080 lines. Illegal writes are rejected and flagged.
     - geometry run with short and full-size pictures and illegal writes. workload run at full size.
   * - R11. Ring port budgets do not add up across an abutment. With 272 ps input and output delays each side gets 388 ps, so stage 3 of one tile to stage 1 of the next is one clk_fast path of up to 776 ps against 660. The pixel ring likewise allows 2 x 1,551 ps against 2,721.
     - medium
     - The SDC sets -max delays of 408 ps on the ingress ring and 1,631 ps on the pixel ring, so each side stays within 272 and 1,090 ps.
     - Placed and signed-off port timing at both corners. The integration notes give the per-side budget.
   * - C1. Tiles choose frames independently, so one panel frame can mix old and new columns. An fsync_frame that falls between the chunks of column 0 and column 23 of a slice row's last line finds the row written in tile 0 and not in tile 23, a window of 23 x 15 + 69 = 414 clk_fast cycles.
     - high
     - A line counts as written only once the chunk of column LAST_COLUMN has passed on the ring. Every tile samples this 3 x tile_column clk_fast cycles later than tile 0 does, for the frame choice and for every row check.
     - columns and replay runs (alignment across tile_column). Murphi messages model.
   * - C2. The acceptance test for a frame being written was wrong in either reading. With 135 rows, it rejected a frame with 100 rows written and a writer at 0.95 of the panel rate, which cannot be overtaken, or accepted a frame with 1 row written and a writer at 0.995 of the panel rate, which falls behind.
     - high
     - With L rows written, R rows a frame, writer row period Tw and panel row period Tp, accept when L >= 1 and L x Tw + (R - 1) x Tp >= R x Tw.
     - replay run with slow and exact-rate writers. Model unit test.
   * - C3. A corrupt slice can hang the decoder or misalign later slices. A wrong parse asks for an 81st mux word of an 80-word slice and waits for it, or reads into the next slice.
     - high
     - Each slice is bounded in the rate buffer and reads past its end return zeros. Every line ends after 27 groups, and each slice starts at its own first bit.
     - ecc run with the corrupt slice case.
   * - C4. An underrun fallback to a frame with another slice height shows the wrong lines, because the panel frame's row boundaries no longer match the stored slices.
     - medium
     - Once a frame has started after rst_n, a commit that changes slice_height or picture_height is rejected whole and sets commit_rejected.
     - params run.
   * - C5. An asynchronous assertion of ring_rst_n can clear the staged set while the functional side is taking it, so a half-cleared set is committed.
     - medium
     - Both edges of ring_rst_n pass the two-flop synchronizer, so the register ring's reset is synchronous to ring_clk. The minimum pulse is 4 ring_clk cycles.
     - reset_min run with ring_rst_n at each cycle of a commit.
   * - C6. After scan the register ring holds random state, such as a stale commit request or reg_out_valid high, which the functional side takes once it leaves reset.
     - medium
     - Both resets are required after scan, with ring_rst_n low for its minimum before rst_n is released. The handshake acts only on a synchronized rising request.
     - reset_min run from a random start state. Gate-level scan-exit simulation at sign-off, which checks that the register ring is idle and nothing is committed.

Release 1.2: macro clock gating
-------------------------------

Release 1.2 gates every macro clock pin (specification, Macro clock gating). The plan of the change was reviewed in the same way, against the requirements, by a reviewer who had no part in it. The first three rows were found in the review of the plan, before the RTL. The rest come from the review of the specification, the RTL and the first layout.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix (or reason for none)
     - Test or run
   * - G1. The released clock-tree step hangs each macro clock pin on a BUFx24 of its own. With a gate in the path it finds no leaf net and joins the pin straight to the gate. An ICGx1 into the 25 fF pin gives about 120 ps of delay and 251 ps of slew at SS, and 167 ps of slew at TT against the sign-off clock pin limit of 60 ps. The pins land at 520 to 560 ps against the 450 ps target, and the worst FF hold at a macro input (+8.1 ps in 1.0) falls to about -50 ps.
     - high
     - Each branch is parent, gate, pin buffer, pin, with the gate and the buffer beside the pin, and the tree is balanced at the macro pin. The gate and the buffer add about 25 ps at SS, so a gate whose pin comes in late is fed one level higher.
     - Macro clock trial on the placed database with the built tree (TT pin slew, insertion, skew, FF hold at the macro inputs), then the sign-off clock and timing checks.
   * - G2. A bench cannot count gated clock edges. A gate held open changes no output, a sign-off bench may not look inside the block, and an extra bench does not count at a release.
     - medium
     - The sign-off command's mutant analysis models clock gates and replaces such a mutant as proved. The gating rule is checked by our own simulation of the routed netlist on the workload, which counts each macro's clock edges against its accesses.
     - That simulation, seen to fail on a netlist with one gate held open.
   * - G3. The clock-tree stage checks that it swapped the three muxes and 6 gates to SLVT. With 28 more gates it stops ("swapped 37 clock path cells to SLVT, expected 9").
     - low
     - The count becomes 34, listed with the macro clock step among the flow's changes.
     - CI's full-size flow through detailed routing.
   * - G4. The first routed layout of 1.2 missed clk_fast setup by 6.7 ps on ing_in_data[19] (flow timing; 9.2 ps at sign-off). The ECO's hold repairs, functional and then shift mode, padded the ingress inputs, whose stage-1 flops stood 105 to 122 um from their pins behind a BUFx2 on a 70 um wire. Resizing a hold buffer there rerouted that wire, and the path lost 41 ps against the 25 ps the repair kept in hand. Shift-mode hold repair sees no functional constraint at all.
     - high
     - Stage 1 of the ingress ring is held by a placement region at the west edge, level with its pins (specification, Ingress path). Its flops now stand within 32 um of their pins, and the inputs keep their setup through the ECO.
     - Run 18: sign-off setup at SS on the ingress inputs, and the flow's final report.
   * - G5. The gating rule and the reset statement disagree. The first divided edge after rst_n rises still sees the stale reset level, so the first two clk_half edges run from the old state, and an enable may be high on them: in a four-state run of the RTL workload every gated clock is unknown on those two edges, and each macro sees two edges more than its accesses.
     - low
     - The specification says what happens on those two edges (a write may be taken, which is harmless since no buffer is valid after rst_n). The gating check counts the rule from the third clk_half edge after the rst_n release.
     - The gating simulation of the routed netlist, and the four-state reset simulation, which requires every gated macro clock known after reset.
   * - G6. The power estimate weighted the register files' clock pins wrongly (the weights summed to 1.25) and took 0.2% for the rate buffer, which the workload accesses on 3.8% and 6.6% of its edges.
     - low
     - The estimate is given a clock pin at a time with the workload's access shares: 1.23 mW on the gated pins, 56.9 mW in all, against 65 mW.
     - Sign-off power on the routed workload (run 18).
   * - G7. With placement estimates the clock report's count of unannotated drivers was set to zero, so that check could not fail in the trial.
     - low
     - On placement estimates the report says that the count is not taken. The count stays in force on the routed layout.
     - The clock report on the routed layout.
   * - G8. The plan said the command's mutant analysis proves a held-open gate invisible. A gate's enable is the same net as its macro's enable pin, so no single mutant holds a gate open.
     - low
     - The claim is dropped. The gating rule rests on our own simulation alone.
     - The gating simulation, seen to fail on a netlist with one gate's enable tied high.
   * - G9. The gate and the pin buffer add 26 to 60 ps after the leaf level, not 25 (first placed trial). Feeding a gate that stands beside its pin one level higher hangs the long wire to the macro on the tree, and in one trial that pulled the clk_half register mean 34 ps later and its latest register to 495 ps at placement.
     - medium
     - The gate stands beside the driver of its feed net and drives the wire to the macro itself, as an ICGx5, with the BUFx24 beside the pin. A raised gate moves with its feed, in the clock-tree stage and in the ECO. The gated nets of the farthest macros then reach 150 ps of slew at TT at the pin buffer's input on the routed layout (187 ps on placement estimates), within the Liberty limit. The pins themselves see under 22 ps.
     - Macro clock trial (TT pin slew, FF hold at the macro inputs) and the clock report on the routed layout.
   * - G10. The plan kept the pins and pin order of 1.1, but the flow's pin placer chooses positions from the netlist, so the first layout of 1.2 moved 295 of its 324 pins along their edges. A chip built for 1.1's LEF could not take it.
     - high
     - The floorplan puts every pin back on the layer and box of 1.1's abstract after the pin placer and stops on a pin missing on either side. The ECO holds the port buffers against resizing, since on the new placement its hold repair turned rst_n's port buffer from BUFx6f into BUFx2 and cost that input 73 ps of setup.
     - The hand-off's pin check against 1.1's pins (324 of 324 equal on the layout with frozen pins, run 18).
   * - G11. On the layout with frozen pins, sign-off missed setup at SS by 1.7 ps on rst_n to u_clock_reset.rst_fast. The ECO repaired shift-mode hold in a timing session that had dropped the functional constraints. In shift mode the capture flop's scan_clk arrives 47 ps after the mean arrival that the input delays count from (FF), so the repair put two hold buffers on that input, which took 66 ps of its functional setup (36.0 and 30.1 ps in sign-off's report).
     - high
     - The ECO times both modes together, each in scenes of its own, so that every hold repair keeps functional setup in hand (12 ps in the shift-mode repair). The shift-mode repair's hold buffers are SLVT, which buy hold at FF for the least setup at SS: at the ingress inputs, where shift-mode hold and functional setup both bind, no RVT buffer fitted in the margin.
     - Sign-off's slack check in both modes at every corner (run 18, layout of commit ``74ca3a5``).
   * - G12. The hand-off's Liberty check failed on the frozen-pin layout: through the model, tile_column[0], [2] and [3] came out 50.5 ps (SS) longer than flat, against 13.6 ps. The model counts such a bound (set_max_delay -ignore_clock_latency) from its clock pin at every capturing register, each with its own clock latency, while the check took the latency of the flat timer's worst register alone. In 1.2 tile_column reaches clk_qtr registers whose early latencies differ by 50 ps.
     - low
     - The check expects the least, over the capturing clock's registers, of the flat slack with each register's latency added.
     - The check on the frozen-pin layout: SS and TT agree within 0.7 ps; seen to fail with 20 ps added to tile_column[3]'s slack through the model.

Release 1.3 adds spare cells for metal-only changes and a clock-path transition limit (specification, Spare cells, Clock-path transition and ECO margins). S1 and S2 were found in a review of the plan, before the flow changed. S3 to S15 come from working cases through those sections against the requirements, by a reviewer who had no part in the change, on the first layout with spares. Each row says what was changed and what was not run.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix (or reason for none)
     - Test or run
   * - S1. Spare flops must not be dont_touch before the clock tree and the chains are built. The tree builder moves a spare flop's clock pin to a leaf net and the stitcher connects its SI, SE and output, and the database refuses to connect or disconnect a pin of a dont_touch instance, so both stages would stop at the first spare.
     - high
     - Spare flops are placed FIXED at insertion and get dont_touch in the clock tree stage, after the tree and the chains and before its repairs. Combinational spares and tie cells get it at insertion, once the supplies are connected. Each spare flop is stitched by location beside a flop of its domain, so that its SI needs no hold repair in shift mode. A metal-only change lifts dont_touch on each spare that it uses.
     - The flow at full size in CI. Shift-mode hold at FF at every spare SI pin on the routed layout. The spare check on the final layout (every spare in place, on its master, FIXED and dont_touch).
   * - S2. The shift-mode clock path lay outside a clock-path limit that only the functional trees are built to. scan_clk runs at least 166 um from its south pin to the four root muxes and was repaired as a data net against the kit's 320 ps, so a clock-path slew check would fail in shift mode at the muxes' scan clock inputs (about 190 ps estimated on low metal).
     - high
     - The scan clock fork is built and sized at SS to the same limit: a buffer beside the pin, and a repeater midway on each of its nets whose load sees more than 0.85 of the limit on placement estimates. The tree builder's buffer characterization gets the limit too, and the clock tree trial reads shift mode as well as functional.
     - The clock-path slew report at each corner in each mode on the final layout, and in shift mode in the clock tree trial.
   * - S3. On the first spare layout ECO 1 needed 32 MAJ and the 16 groups nearest the flag registers held exactly 32, so one MAJ used by an earlier change sent the change out past 59 um. The plan also said the nearest groups were those over reg_ring and reg_bridge, while 4 of them stood over buffer_control and 2 on the band grid.
     - medium
     - A group holds 3 MAJ. The specification no longer names the units of the nearest groups, and the spare check lists them by distance with the cells gathered so far.
     - The spare check on the final layout, with ECO 1's need, prints where the change fits.
   * - S4. Both compare operands are registers with QN only. a > b is the carry out of a + ~b with a carry in of 0, but a chain whose first stage is built on the other polarity needs a carry in of 1, which a tie-low cell cannot give, and with 1 on the true operands it computes a >= b, so every copy would set its flag.
     - medium
     - The specification gives the construction: an INV on each bit of the copy's QN, a MAJ with the previous copy's QN and the carry, and a carry in of 0 from the tie.
     - None run. A hand-mapped patch is made only with a metal-only change, and would be proved against its RTL by the equivalence check.
   * - S5. The two flags and the reference bit have QN only, and the set, hold, reset and read terms need them true, which cost INVs that the first count left out.
     - low
     - Counted: 39 INV in all, with the logic 1 and the version mask.
     - The spare check's need (INV 39).
   * - S6. "Bit 8 to a tie" assumed that the CAPABILITY select enters bit 8 through an OR input of its own. Synthesis merged the read mux into OR-AND cells, bits 0, 8 and 9 share one decode net, and a term of an OR-AND cell is removed with a 1, not a 0.
     - medium
     - The version step is mapped as a mask of bit 8 by the inverted select (INV and NOR2) and an added term into bit 9 (AO22), with a logic 1 from an unused inverting spare.
     - None run, as for S4.
   * - S7. On the first spare layout clk_fast had 3 spare flops, none within 40 um of the ring ports' stages and the nearest 160 um from stage 3, and clk_qtr had 6 for 5,918 registers.
     - medium
     - A group stands beside the stages of each ring port, and each domain keeps at least 4 spare flops and one for each 1,000 of its registers (4 on clk_fast, 8 on clk_qtr). The group beside the ingress outputs takes the domain of the registers around it, clk_qtr, so stage 3 still has no clk_fast spare flop nearer than 160 um. That stays open.
     - The spare stage's log and the spare map in the run record.
   * - S8. The reach of a change is bounded by slew before routing: a x1 spare reaches the kit's 320 ps at SS with about 120 um of wire, and a metal-only change has one BUFx4f a group where ECO 1 took 106 repair buffers.
     - medium
     - The specification gives the reach by drive (about 100 um for x1 cells, 200 um for MAJx2 and INVx2, more through a BUFx4f). ECO 1's mapping stays within the nearest groups.
     - None run: no metal-only change has been made on this layout.
   * - S9. The spare check failed on every spare flop, since the stitcher drives SE from leaf buffers of the scan enable tree and the check asked for the port's own net.
     - high
     - The check follows SE up through the buffers of the scan enable tree to the port.
     - The spare check on the final layout, and seen to fail on a copy with one spare resized and two without dont_touch.
   * - S10. A group's tie holds all 32 inputs of the group, and the mix has no tie-high, while a change needs a 1 to use a MAJ as OR2 or to take a term out of an OR-AND cell. Using the tie for a constant on a base cell would make the spare check fail.
     - low
     - A logic 1 comes from an unused inverting spare, which then counts as used. The ECO that uses spares gives the check its list of used spares.
     - The spare check with such a list, once a metal-only change is made.
   * - S11. The plan did not say how a used spare flop stays in its chain.
     - low
     - The specification says it: SI and QN keep their chain connections, D takes the new logic and QN drives the new loads too, so a spare flop serves its own domain only.
     - Scan shift through every chain on the ECO's netlist, once a metal-only change is made.
   * - S12. Through placement the spare flops are FIXED but not dont_touch, and a resize by repair_design would be seen only on the final database.
     - low
     - The spare check compares every master with the spare stage's list, so a resize at any stage fails it. It runs on the clock tree stage's database in the clock tree trial as well.
     - The spare check in the clock tree trial and on the final layout.
   * - S13. The SS to TT ratio of 1.08 came from two pins, while other domains' worst pins gave 1.22 to 1.43. The limit must rest on the lowest ratio, and 65 ps at 1.08 is 60.2 ps at TT, over the sign-off figure.
     - medium
     - The derivation takes the lowest ratio over the domains' worst pins and rounds down: 64 ps.
     - The clock-path slew report at SS, TT and FF in both modes, and the sign-off's own clock-pin check at TT.
   * - S14. Three times ECO 1's largest clock shift is 11.1 ps, which the aims of 10 and 5 ps did not follow, and the table had no skew row.
     - medium
     - Each aim is derived on its own (setup from a shift at launch and capture, hold from a shift at capture alone, insertion from three shifts), and the skew's 20 ps or more to its limit is stated.
     - The run record gives each margin against its aim on the release layout.
   * - S15. The requirements ask that every cell serve the function and put logic added to reach a size out of scope, while the plan sized the spares as about 1% of the cells.
     - medium
     - The specification gives the spares' function (a metal-only fix for a tile placed 24 times) and derives the groups from a change's needs: enough near the STATUS logic for a change of ECO 1's size, a group at each ring port's stages and flops for each domain. The sign-off command's logic checks ran on the placed netlist with the spares (spare trial).
     - make spare-trial on the placed database.

Release 1.4: display hold (ECO 2)
---------------------------------

Release 1.4 adds CONTROL with display_hold and version 3 as a metal-only change on the routed layout of release 1.3 (specification, ECO 2: display hold, and the interface's Display hold). H1 to H5 were found in a review of the plan, before the ECO stage. H6 to H18 come from working cases through the interface, the specification, the RTL patch and the mapping against the requirements, by a reviewer who had no part in the change, on the first ECO layout. That review ran no simulation, proof or timing of its own, and checked the mapping's functions by evaluating the cones of the base netlist. Each row says what was changed and what was run.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Case
     - Severity
     - Fix (or reason for none)
     - Test or run
   * - H1. Tiles can start the hold at different decisions. A register packet acts on its own column only, so the host commits the hold to 24 tiles in turn, and a decision that falls between two of those commits keeps frame X in some columns and takes frame Y in others for as long as the hold lasts. Commits are not among the ring events that every tile applies in the same order.
     - high
     - The interface gives the host procedure: all 24 commits in one burst well clear of a decision, commit_busy checked before and after, then DISPLAY's shown sequence read from every tile, and a release and retry where they differ. A chip-wide hold would need a ring event and new base masks.
     - The bench's CONTROL run commits the hold just before and just after a decision in one tile and shows both outcomes. The model's display_hold check splits two tiles by a decision between their commits. Two tiles were not simulated together.
   * - H2. The locked bench and the scan exit bench fail on the ECO as they stand: the bench writes all ones to 0x04 and expects 0 back, checks version 2 in three places, and the scan exit bench expects CAPABILITY 0x0203.
     - high
     - As for ECO 1, patches in eco/eco2 make the ECO's copies of both benches (version 3, 0x04 out of the unused list, a CONTROL run after frame_gap, since the bench may list 12 runs), and the ECO's design file names them. The locked bench's five failing checks, all in its registers run, are listed with their reason in eco/eco2/locked_bench_items.txt: the command fails a pending row under which nothing fails, and the ECO's configuration runs the copy, so they cannot stand in signoff/pending.
     - The locked bench on the patched RTL fails in exactly those five. The ECO's bench passes on the patched RTL, the patched synthesized netlist and the routed ECO netlist (gatesim), and the mutant run takes the patched RTL (run 20).
   * - H3. The hold could lock on, or keep the panel black after rst_n. With the hold on, a staged GEOMETRY change makes every commit rejected, the one that clears the hold among them. After rst_n the staged bit is still 1, so the next commit would hold with no D.
     - high
     - Every commit that is taken loads the active bit, accepted or rejected, and the hold acts only while D exists. rst_n clears the active bit.
     - CONTROL run: a rejected commit that sets the hold and another that clears it, and rst_n with the staged bit at 1 followed by a commit.
   * - H4. A hold set while D is still being written does not keep the frame. If the source then stops, D's next row check fails, an underrun is counted and the rest of the panel frame comes from N, which is then held, or black where there is no N.
     - medium
     - The interface limits the claim and tells the host to wait until D is complete before it changes the source, with the rule for reading that from DISPLAY (see H7).
     - CONTROL run: the hold committed just after a decision that takes a frame read while written, whose source stops after row 0: underrun at row 1, rows from N, and N held at the next decision.
   * - H5. The sampled DRC may never judge the ECO's wires. The command judges 306 of the 1,530 windows a draw, and a changed net of 50 to 100 um crosses 10 to 20 windows.
     - medium
     - Our window script lists the windows that each rerouted net crosses against those that the draws judged, and further draws are run until each is judged, up to six in all. A window left is listed as not checked.
     - DRC draws on the release layout with the window script (run 20).
   * - H6. The host procedure could not confirm the hold in every tile. A COMMIT written while commit_busy is set is ignored, and where no frame completes before the next decision DISPLAY agrees in every tile all the same. No register shows the active bit.
     - medium
     - The procedure reads commit_busy before and after the burst, and says that DISPLAY alone does not show the hold. The interface says that CONTROL shows the staged bit only, and how it can differ from the active one after either reset. A read-only active bit would take two more flops and was not added, since the requirement asks that CONTROL read back the staged bit.
     - None run beyond the CONTROL run. The procedure itself is not simulated.
   * - H7. The rule for "D is complete" was wrong for a held D that is abandoned, whose number the next frame takes, for no D (0 and 0), and after 254 completions under one hold.
     - medium
     - The rule reads DISPLAY after each decision, where a complete D shows a number that is neither 0 nor the successor of the newest one, and the interface states the abandoned case and the wrap, which errs on the side of waiting.
     - None run: no bench case abandons a held D.
   * - H8. A stream change that alters slice or picture height cannot be held, since such a commit is rejected once a frame has started. The commit that sets or clears the hold also takes the whole staged set.
     - medium
     - Stated as limits in the interface. Lifting the first needs the geometry check changed, which is outside a metal-only change.
     - CONTROL run: a rejected commit with the hold (tall_slices geometry staged) keeps D.
   * - H9. After a row check falls back to black the hold lapses, and the next decision takes whatever frame is there, possibly the new stream.
     - low
     - Stated in the interface and the specification.
     - CONTROL run: rst_n, a hold commit and a first frame whose row 1 fails.
   * - H10. A commit pending or unacknowledged when rst_n falls is taken again after the reset sequence and sets the hold that it carries, and the specification gave a wrong reason for the clear at rst_n.
     - low
     - The interface gives the case as a request that meets, and the specification's reason is corrected.
     - CONTROL run: a COMMIT with the hold sent while rst_n is low takes the sent bit after the reset sequence. The clear of the active bit by rst_n alone is not seen by a decision in the bench, since after rst_n any commit reloads the hold and frames of the reset geometry take 264 us each.
   * - H11. The commit window and the DISPLAY read had no numbers, while a tile decides up to 330 ns after fsync_frame and the status copy can be 2 us old.
     - low
     - The procedure gives a burst that starts 1 us after fsync_frame and ends 1 us before the next, and a DISPLAY read 2.5 us after fsync_frame.
     - The CONTROL run commits about 600 clk_fast cycles before and 150 cycles after a decision, outside that window.
   * - H12. The specification called the sent-to-active path untimed, while the constraints bound every ring_clk to clk_half path at 2,721 ps.
     - low
     - Corrected. The path from the sent flop to the active flop is timed against the bound, and the crossing entry names both spare flops.
     - Our path report through the used spares, and the command's crossings check.
   * - H13. The mapping table gave distances to base nets only, while the longest wires of the change are new nets of 33 to 46 um.
     - low
     - The table gives each part's longest new net as routed. All are within an x1 spare's reach.
     - Our path report on the routed ECO database.
   * - H14. The spares-left text was loose, and a change the size of ECO 1 now needs 15 groups, not 13.
     - low
     - The specification gives each used group's remaining cells and the new reach, and the spare check's reach table counts unused spares once a mapping is given.
     - The spare check with the mapping on the release layout.
   * - H15. Labels and wording: the sent bit's AOI22 was labelled as inverted, and the specification spoke of a 0x00 decode that the base does not have.
     - low
     - Corrected in the mapping and the specification.
     - None.
   * - H16. The active hold's register sat under the ECC injection heading of reg_bridge.
     - low
     - Moved into the commit section of the patch.
     - Equivalence of the routed ECO netlist with the patched RTL, after the move.
   * - H17. The scan exit check reads CONTROL, which shows the staged bit only, so a wrong reset term on the active bit would pass it.
     - low
     - None in the scan exit bench. Such a fault in the mapping (a used input left on its tie) fails the spare check and the equivalence of the routed netlist.
     - The spare check on a database with a used spare on its tie (make eco2-spares-bad).
   * - H18. Software that tests for version 2 exactly would lose the release 1.1 flags on version 3; the reference model loaded the hold from the staged bit at the take instead of from the bit that the commit carried.
     - low
     - The interface says that versions are cumulative. The model keeps a sent bit.
     - The model's check of a CONTROL write between the send and the take, seen to fail with the old take.
