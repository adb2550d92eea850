Release 1.4: display hold as a metal-only ECO on release 1.3
=============================================================

Release 1.4 adds CONTROL at 0x04 with display_hold and raises CAPABILITY's version to 3 (interface, Display hold). It is the first change made with the spare cells of release 1.3: wires and vias on the routed database of 1.3 connect 25 spares, and no cell is added, removed, resized or moved. The base (rtl/, the base flow and its constraints) stays 1.3, and ``eco/eco2`` holds the RTL patch, the bench patches and the mapping (specification, ECO 2: display hold).

Rebuild of 1.3
--------------

A clean checkout of 1.3's commit ``da01fd2`` ran ``make synth final gds PNR_THREADS=8 SYNTH_THREADS=8`` at the start of this run. The final DEF came out as SHA-256 ``1a92308092be...`` and the stream as ``468e93d6684d...``, the same bytes as in run 19. The release checkout of 1.4 built its base to the same two hashes.

Mapping and ECO stage
---------------------

The patched RTL was synthesized first, to see what the change needs: three registers (``u_reg_ring.control_hold``, ``u_reg_ring.commit_hold``, ``u_reg_bridge.display_hold``) and their muxes. The mapping was then written by hand on the base netlist. Its nets are anonymous after synthesis, so the functions that it joins (the partial address decodes, the read and write strobes, the commit load and take, the resets, the decided buffer) were found by simulating the base netlist's cones on biased random vectors, and each mapping was compared with the patched synthesized netlist register by register in the same way before the stage ran. The same comparison found a mapping that left the decision's cloned OR out, which the random run with unbiased vectors had passed.

================ ======================================================== ================================
Group            Part                                                     Spares
================ ======================================================== ================================
16 (ring_clk)    CONTROL write decode, staged bit, read of CONTROL        2 NOR2, 2 NAND2, 3 INV, AOI22, AO22, SDFHx1
27               version 3, the 0x00 decode and read strobe               INV, NOR2, AO22
18 (ring_clk)    sent bit, and the active bit's next state (clk_half)     AOI22, SDFHx1, INV, AO22, NOR2
34 (clk_half)    active bit, hold condition and the two decision muxes    SDFHx1, 2 NOR2, 2 INV, AO22, AOI22
================ ======================================================== ================================

By type: 7 INVx2, 2 NAND2x1, 6 NOR2x1, 3 AOI22x1, 4 AO22x1 and 3 SDFHx1 (2 on ring_clk, 1 on clk_half). Base pins moved: the D pins of ``u_reg_ring.reg_out_data[0]`` and ``[8]``, the six loads of decided bit 0 (``_016384_``) and the three of decided bit 1's inverted net (``_016381_``). Tie nets lifted: ``spare_16_low``, ``spare_18_low``, ``spare_27_low`` and ``spare_34_low``.

``make eco2`` synthesizes the patched RTL and runs the stage (``eco/eco2/eco.tcl``) on the base's ``9_final.odb``: dont_touch is lifted on the tie nets and the used spares, the edits are made with ``dbITerm`` disconnect and connect, the wires of every net whose pins changed are destroyed, and the block is routed incrementally. Its log lists each edit:

.. code-block:: text

   eco2: edit spare_16_nor2_6/A spare_16_low -> _014699_
   eco2: edit u_reg_ring.reg_out_data[0]$_DFF_P_/D _014945_ -> eco2_read_data_0
   eco2: 25 spares used, 11 base pins moved, 4 tie nets released, 87 pin edits
   eco2: 47 nets to route
   eco2 route: 0 violations on signal and clock wires, 0 between supply wires and macros alone

The stage takes about 3 minutes at 8 threads and gave the same DEF in four runs (SHA-256 ``504bcde5c9b2...``), the release checkout's among them. The base's finish then checks the fill (unchanged), extracts and writes the final files.

The router rerouted exactly the 47 nets of the mapping (22 new ``eco2_*`` nets and 25 base nets) and no neighbour: a comparison of the NETS sections of the base's and the ECO's final DEF finds wiring changed on those 47 and on no other net. The global routes were kept to M2 to M4. A trial with the detailed router's top layer at M4 rerouted the 9,501 nets that had wire above M4 and was stopped. With M7 as its top, 16 of the 47 nets use M5 and 10 of them reach M6 or M7. Of the 16, 10 are base nets that ran on M5 to M7 before and are rebuilt whole, since the router routes a net whose pins change from nothing, 3 are base nets that gained a long branch (decided bit 0, and the QN of the staged and the active flop), and 3 are new nets of 33 to 46 um (the two read data nets and the active bit's next state).

Masks
-----

Our mask comparison (``make eco2-masks``, ``scripts/compare_masks.py``) compares the 1.4 stream with 1.3's layer by layer: 12 of the 44 layers differ, M2 to M7 and V1 to V6, and every base layer is identical, M1 and V0 included, as are the cell placements. It failed once on a copy of 1.3's stream with one spare inverter moved by one site (14 base layers and two placements listed), and passed on a byte copy.

.. code-block:: text

   layer gds class status
   M2 drawing 20/0 metal differing     V1 drawing 21/0 metal differing
   M3 drawing 30/0 metal differing     V2 drawing 25/0 metal differing
   M4 drawing 40/0 metal differing     V3 drawing 35/0 metal differing
   M5 drawing 50/0 metal differing     V4 drawing 45/0 metal differing
   M6 drawing 60/0 metal differing     V5 drawing 55/0 metal differing
   M7 drawing 70/0 metal differing     V6 drawing 65/0 metal differing
   compare_masks: CHECK PASS

Timing
------

Setup and hold per mode and corner are the sign-off command's, and equal 1.3's to the figure shown: no path that bounds the block passes a used spare. The worst path through a used spare in each domain is our report (``make eco2-spare-paths``) on the release layout's extraction, against the estimate before routing (``make eco2-spare-paths-estimate``, placement estimates on the edited database).

=========================== ============================== ===============================
Figure                      Release 1.3 (run 19)           Release 1.4 (run 20)
=========================== ============================== ===============================
Setup func, SS / TT / FF    +19.2 / +95.9 / +123.3 ps      +19.2 / +95.9 / +123.3 ps
Setup shift                 +1499 / +1882 / +2101 ps       +1499 / +1882 / +2101 ps
Hold func, SS / TT / FF     +33.4 / +20.2 / +11.9 ps       +33.4 / +20.2 / +11.9 ps
Hold shift                  +28.0 / +17.3 / +7.7 ps        +28.0 / +17.3 / +7.7 ps
=========================== ============================== ===============================

=================================== ================ ================ ================
Worst path through a used spare     Estimate         Routed           Path
=================================== ================ ================ ================
Setup SS func, clk_half             +498.7 ps        +505.5 ps        in_progress[2] to shown_sequence[4], through the bit 0 mux
Setup SS func, ring_clk             +1530.6 ps       +1604.3 ps       tile_column[2] to reg_out_data[8], through the version term
Hold FF func, clk_half              +51.3 ps         +48.2 ps         active flop's QN to the next flop's SI in its chain
Hold FF func, ring_clk              +29.2 ps         +29.2 ps         sent flop's QN to the next flop's SI in its chain
Setup SS shift, scan_clk            +1530.6 ps       +1604.3 ps       as ring_clk's
Hold FF shift, scan_clk             +15.9 ps         +18.8 ps         sent flop through group 18 to the active flop's D
=================================== ================ ================ ================

The decision's paths keep about 500 ps of clk_half's 1,360 ps. The sent-to-active path, a crossing in functional mode, is timed against its 2,721 ps bound with 1,017 ps to spare. Each of the 25 spares' own worst paths is in ``build/eco2/reports/report_spare_paths.txt``.

Clocks, power and IR
--------------------

The tree is frozen, so insertion and skew are 1.3's (our clock report on the release layout): clk_fast 340.1 to 352.4 ps, clk_half 371.6 to 402.4 ps, clk_qtr 411.4 to 431.6 ps and ring_clk 300.8 to 312.7 ps at SS, skew 12.3, 30.8, 20.2 and 11.8 ps. Run 19 gave ring_clk 11.9 ps; the report now counts 1,048 ring_clk registers, and the cause of the 0.1 ps was not looked into. Between clk_half and clk_qtr on shared paths +28.0 to +39.9 ps and back -40.4 to -24.2 ps. The clock-path slew report's worst pins are 1.3's: clk_half 54.0 ps at SS, every domain and mode under 64 ps at SS, TT and FF. Power on the workload is 55.40 mW (goal 65) and the static drop 0.98% on VDD and 0.72% on VSS, both as in 1.3 to the figure shown: the change adds 25 small cells to a workload that never writes CONTROL.

Verification
------------

* The ECO's bench on the patched RTL: 17 of 17 items. Its CONTROL run follows frame_gap, since the bench may list 12 runs (the command fails a 13th). The locked bench on the patched RTL fails in its registers run in exactly the five checks that ``eco/eco2/locked_bench_items.txt`` lists; they cannot stand in ``signoff/pending``, since the command fails a pending row under which nothing fails.
* gatesim: 24 of 24 items, the bench on the patched synthesized netlist and on the routed ECO netlist, from three random starts and from all ones.
* Mutants on the patched RTL with the ECO's bench: 30 of 30 (27 by the design's own bench), control 20 of 20. Neither the default draw nor seed 2 put a mutant in the new logic; a draw aimed at reg_ring, reg_bridge and buffer_state put two there (the active bit's reset value, the staged bit's reset), and the bench caught both. Coverage 98.8% of lines and 96.7% of branches, with no new line or branch uncovered.
* Equivalence: the command's equiv and rtl checks passed on the routed netlist with the spare flops under their spare names. Our own equivalence of the routed netlist with the patched RTL (``make eco2-equivalence``) proved it EQUIVALENT in 4 minutes at 4 threads, on a copy in which the three spare flops carry their RTL registers' names. With a mapping that takes display bit 1 in place of bit 0 into the bit 0 mux, the same ECO stage routed cleanly and the equivalence ended INCONCLUSIVE (exit 2) after 36 minutes, which fails the target; a random comparison of the next-state functions found the difference at once.
* The spare check with the mapping: 25 used as mapped, dont_touch lifted on them and the four tie nets alone, the other 631 spares as placed. It failed on a database with a used spare's input back on its tie and on one with an unused MAJ rewired (``make eco2-spares-bad``).
* Four-state reset, divided clocks (5 seeds), scan shift through the 16 chains (longest 985, the three used spare flops among them) and scan exit with the patched bench (5 seeds): pass.
* Gating: the first 20 us at sign-off, 4,664 gated edges for 4,664 accesses; the whole workload (297.19 us) on the routed 1.4 netlist with the ECO's bench, 135,902 gated edges for 135,902 accesses on the 28 macro clock pins, no edge without an access, in 121 minutes.
* Reference model: the hold with a sent bit; its check failed on a model that took the staged bit at the take.

DRC
---

The command judges a sample of 306 of the die's 1,530 windows a draw. Four draws ran on the release stream: seed 1 in the sign-off run and seeds 2, 3 and 4 with ``--only drc --seed N``, each with its own ``--out``. Every draw passed with 0 judged markers, over 507 distinct windows. Our window script (``make eco2-drc-windows``, ``scripts/drc_windows.py --nets``) lists the windows that each of the 47 rerouted nets crosses: 37 in all, of which the first two draws judged 33, the third 36 and the fourth the last one, (9,20). So every window that the change touched has been through the deck. A fifth draw was started in case and stopped once the fourth had covered them.

.. code-block:: text

   /var/cache/rel14/signoff/tiree_frc_eco2: drc pass, 306 windows, 306 not judged by an earlier run, 0 judged markers
   build/signoff/eco2-drc2: drc pass, 306 windows, 100 not judged by an earlier run, 0 judged markers
   build/signoff/eco2-drc3: drc pass, 305 windows, 54 not judged by an earlier run, 0 judged markers
   build/signoff/eco2-drc4: drc pass, 306 windows, 47 not judged by an earlier run, 0 judged markers
   distinct windows judged: 507
   net eco2_read_data_0: 5 windows crossed, 5 judged; crossed (9,17) (9,18) (10,17) (11,17) (12,17)
   windows crossed by the rerouted nets: 37, judged: 37
   windows not judged: none

The first three draws added as many windows as in run 19 (306, 100 and 54); whether they are the same windows was not compared.

Sign-off and hand-off
---------------------

A clean checkout of ``60350b7`` ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` in 114 minutes: the base and ECO layouts built to the hashes above, and the command gave SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels, faults and record not applicable), then every script of ours passed (``eco2-checks: CHECK PASS``). The frozen check found 0 changes on base_layers, clock_tree, ports, pins, pin_order and outline, and the goals cells_added, cells_removed, cells_resized and cells_moved read 0 and nets_rerouted 47, at its bound.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 594 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS tiree_frc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco2-checks: CHECK PASS

``signoff run signoff/tiree_frc_eco2.toml --release -j 5`` on the same checkout gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt, levels and faults not applicable) in 119 minutes beside the other runs of this record: the record within its bounds, the frozen check and the goals as above, mutants 30 of 30 with 27 by the design's own bench (survivors 5, 13 and 15, as in 1.3), control 20 of 20, and DRC on seed 1 again passing.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5403 s
   PASS  drc          3 of 3 items passed, 7178 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiree_frc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco2-handoff`` built 1.4's views from the same layout, and every check passed, the equivalence of the hand-off netlist among them; the LEF's 324 pins equal 1.3's.

CI (``.ci/run``, with ``env -i`` and an empty HOME) passed on clean clones of ``9ee02b8`` in 29.7 minutes and of ``7113e92`` in 33.5 minutes, both beside other runs of this record, with the ECO stage on CI's layout, the ECO's bench, the spare check on the mapping and on both bad databases, the equivalence of the ECO's routed netlist, the mask comparison and the paths through used spares.

Open
----

* The global routes of the ECO's nets kept to M2 to M4, but the detailed router rebuilds a changed net whole, so M5 to M7 and V4 to V6 changed with M2 to M4. Holding the upper masks would need the changed base nets' old wires kept and only branches added, which the router does not do.
* No register shows the active display_hold, and the host's procedure across 24 tiles is specified, not simulated. The bench runs one tile.
* The clear of the active bit by rst_n is not seen by a decision in the bench (any commit after rst_n reloads it). The scan exit bench reads only the staged bit.
* An equivalence that fails on a wrong mapping ends as INCONCLUSIVE after about half an hour, not with a counterexample.
* As in 1.3: typical-only macro views (power, macro timing and IR are estimates), DRC on a sample of windows, mutants 13 and 15 only outside the interface, the Liberty model in functional mode only, and two status-flag rules not simulated.
