Release 1.3: spare cells, clock-path transition and ECO margins
===============================================================

The tile is placed 24 times on the chip, and release 1.2 has no spare cells, so any change after tape-out would need new base masks. Release 1.3 lays out the RTL of 1.2 again, unchanged, with spare cells in the base layers (specification, Spare cells), a transition limit on the whole clock path (Clock-path transition), and the ECO margins recovered where a metal-only change would land (ECO margins). The synthesized netlist is byte for byte that of 1.2.

Rebuild of 1.2
--------------

A clean checkout of 1.2's commit ``674a808`` ran ``make synth final gds PNR_THREADS=8 SYNTH_THREADS=8`` at the start of this run, in 6 minutes. The final DEF came out as SHA-256 ``0abff3108f5a...`` and the stream as ``abfb4582b90c...``, the same bytes as in run 18. Its LEF abstract was built there too, as the reference for 1.3's pins.

Spare cells
-----------

A stage of its own (``flow/spares.tcl``, database ``4_2_spares``) runs after a global placement stage of its own and before the chains are stitched. It finds the band between the frame store tiers, the control units' placement, the ring ports' pins and each register's clock domain by query, and places 41 groups of 16 cells:

.. code-block:: text

   spares: logic band y 168.76 to 280.50 um
   spares: u_reg_ring in x 63.1 to 107.2, y 178.5 to 243.8 um, 5 groups
   spares: u_reg_bridge in x 27.5 to 121.0, y 177.0 to 251.4 um, 11 groups
   spares: u_buffer_control in x 16.3 to 118.6, y 179.7 to 272.4 um, 6 groups
   spares: u_clock_reset in x 135.4 to 146.0, y 170.7 to 203.1 um, 1 groups
   spares: 41 groups (14 on the band grid, 23 over control units, 4 beside ring ports), 656 cells, 77.7 um2
   spares:   23 flops on clk_half
   spares:    4 flops on clk_fast
   spares:    6 flops on ring_clk
   spares:    8 flops on clk_qtr
   without spares: utilization 61.58% (cells, taps and macros over the core)
   with spares: utilization 61.63% (cells, taps and macros over the core)

=================== ===== ==========
Cell                Count Area (um2)
=================== ===== ==========
INVx2 (RVT)         123   7.2
BUFx4f (RVT)        41    4.8
NAND2x1 (RVT)       82    7.2
NOR2x1 (RVT)        82    7.2
AOI22x1 (RVT)       41    6.0
AO22x1 (RVT)        41    5.4
MAJx2 (RVT)         123   16.1
XNOR2x1 (RVT)       41    7.2
SDFHx1 (LVT)        41    15.0
TIELOx1 (RVT)       41    1.8
Total               656   77.7
=================== ===== ==========

The spares are 1.2% of the 52,973 cells of the synthesized netlist (the sign-off command's count) and 0.8% of the routed standard cell area. ``doc/images/spares.svg`` (``make picture-spares``) shows where the groups stand, coloured by their flop's domain: dense over the control units in the west half of the band, a coarse grid to the east, and one group 10 um inside each ring port edge.

Each spare is FIXED from insertion. The tie cells, their nets and the combinational spares are dont_touch from insertion, and the spare flops from the clock tree stage on, once the tree has given each a leaf (``clock tree: 41 spare flops on leaf nets, dont_touch from here on``) and the stitcher has put each into its domain's chains, whose lengths grew to 520/521 (clk_fast), 984/985 (clk_half), 845/846 (clk_qtr) and 523 (ring_clk). Our spare check (``make check-spares``) finds every spare on its master and place, FIXED and dont_touch, every input on its group's tie (SE on the scan enable tree, SI in a chain, CLK on a tree leaf), and every combinational output unloaded. It runs on the clock tree stage's database in the clock tree trial and on the final layout. It failed on a copy of the final database with one spare turned into NAND2x2 and dont_touch lifted from two spares (3 failures).

Reach of the STATUS logic
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare check lists the groups by distance from the STATUS event registers (Manhattan, from the group's first cell), with the cells gathered so far, against the hand mapping of ECO 1 in the specification (INV 39, MAJ 32, NAND2 3, NOR2 6, AO(I)22 5, three ring_clk flops). On the release layout the 13 nearest groups hold it, the farthest 44.6 um away:

.. code-block:: text

   reach: 3 STATUS registers about 84.6 226.5 um
   reach: group  distance  INV  MAJ NAND2 NOR2 AO(I)22 ring_clk flops
   reach:    18    14.2 um    3    3     2    2       2        1
   reach:    25    14.7 um    6    6     4    4       4        2
   reach:    26    14.7 um    9    9     6    6       6        3
   reach:    15    20.8 um   12   12     8    8       8        4
   ...
   reach:     3    40.4 um   36   36    24   24      24        4
   reach:     2    44.6 um   39   39    26   26      26        5   ECO 1 fits
   reach:    16    45.3 um   42   42    28   28      28        6

The mapping was worked by hand and is not simulated or proved: no metal-only change has been made on this layout.

Spare trial
~~~~~~~~~~~

``make spare-trial`` ran the sign-off command's logic checks on the placed netlist with the spares and the chains (``signoff run ... --only equiv,rtl,structure,crossings -D layout=build/flow/4_place``):

.. code-block:: text

   PASS  structure    6 of 6 items passed, 51 s
   PASS  equiv        6 of 6 items passed, 92 s
           note: compared only with scan_en = 0
   PASS  crossings    11 of 11 items passed, 121 s
   PASS  rtl          7 of 7 items passed, 1185 s
           note: not a full proof: 50 of 40613 compare points rest on 20000 random cycles (u_read_path.decode_syndrome[13], ...)
   SIGNOFF PARTIAL tiree_frc (not signed off): 4 passed; not run: ...

The rtl check left 50 of its 40,613 compare points to random cycles, and names the first three, all read path syndrome bits. ECO 1's sign-off left 52 of 40,545 so (run 17). Our own equivalence check (``make equivalence`` on the routed netlist) gave EQUIVALENT with the 41 spare flops in the netlist.

The constrained check cannot run on a placed netlist, since it extracts the routed wires ("extraction found no routed net"), so it was left to the sign-off run. No check asked for an ``[[allow]]`` or ``[[inserted]]`` entry for the spares, and none was written.

Clock-path transition
---------------------

Both modes' constraints set ``set_max_transition -clock_path 64 [all_clocks]`` (specification, Clock-path transition). Our report (``make report-clock-slew``, ``scripts/report_clock_slew.tcl``) walks the clock network from the three clock ports and reads the slew at each of its 14,000 pins at SS, TT and FF in each mode, one session a corner and mode. It failed on 1.2's final layout: 10 pins over 64 ps at SS and 8 at TT, the worst the gated net of buffer C slice 7's frame store macro at 161.8 ps (SS).

What the flow does for it:

* The tree builder's characterization takes the limit, and the tree builder reads it from the constraints.
* A macro clock branch whose pin buffer would see more than 0.85 of the limit on placement estimates gets a BUFx12f repeater midway. The repeaters delay their pins, so the late gates are raised again after each round (11 repeaters on the release layout).
* scan_clk gets a buffer beside its pin, and each net of the fork whose load would see more than 0.85 of the limit gets a repeater (3).
* The six decoder clock gates are ICGx4. On the layout before this change the decoder's command gate, an ICGx1, edged its subtree root at 136.9 ps at SS, which the report would have failed.

Worst clock-path slew per domain on the release layout (our report, ps; func mode, and scan_clk in shift mode, which judges the trees below the muxes alike):

========== ======================= ============ ============ ============
Domain     1.2, SS (same report)   1.3, SS      1.3, TT      1.3, FF
========== ======================= ============ ============ ============
clk_fast   46.5                    41.0         38.4         38.3
clk_half   161.8                   54.0         47.9         46.5
clk_qtr    101.4                   47.7         38.5         37.2
ring_clk   49.2                    48.3         39.2         35.6
scan_clk   85.6                    45.8         41.6         40.2
========== ======================= ============ ============ ============

The worst pin of 1.3 is a clk_half tree buffer's input (clkbuf_4_1__f__013959_/A, 54.0 ps at SS), 10 ps under the limit. 1.2's worst were the macro branches (clk_half), a long clk_qtr net near the top of its tree and scan_clk's wire from its pin to the fork. In the clock tree trial (placement estimates, SS) the worst pin was 60.4 ps, on clk_half.

Margins
-------

The specification's ECO margins are 10 ps of setup at SS in every functional domain, 5 ps of hold at FF in each mode and 10 ps under each insertion target. 1.2 missed three of them. Each was traced to its cause on the layouts of this run; the flow's figures below are from the flow's own timer on the final extraction, and the sign-off figures from the release run.

* **Shift-mode hold and functional setup on the ports (1.2: +4.3 ps and +5.0 ps).** In shift mode every tree is fed from scan_clk through an arm of the scan clock fork, and the port delays count from the register nearest the mean arrival. The clock tree stage sets each arm's length from its tree's latency in steps of one pad buffer, but it took the step from the clk_half pad count (one buffer) in place of the clk_fast one, so the ring_clk arm came out some 80 ps short. The global route stage's balance could only grow arms that were early against ring_clk, and never ring_clk's own. On the first layout with spares the clk_fast, clk_half and clk_qtr registers came in 73, 41 and 66 ps after the ring_clk ones at global route, the ingress inputs and rst_n then missed shift-mode hold by 21.5 ps at FF before the ECO, and its SLVT hold buffers took functional setup down to 11.9 ps (flow). Fix: the step is taken from the clk_fast pads, and the balance grows the ring_clk arm whenever another tree is late and its arm is down to one buffer, with clk_fast aimed 20 ps ahead (15 before). The trees then met within 8 ps of their aims at global route, and no shift-mode hold repair was needed (8.1 ps in the flow). Sign-off, which picks the reference register one corner at a time, read 3.2 ps on the ingress inputs at FF where the flow's two-corner session read 8.1 ps, so the ECO now repairs shift-mode hold to 13 ps in the flow's timer. Its repair works on both modes' scenes, so functional hold ends under 13 ps got buffers too: the ECO added or resized 1,257 cells against 320 before.
* **clk_qtr insertion (1.2: 447.2 of 450 ps).** The decoder's six clock gates are ICGx1 in the RTL, and each drives the root buffer of a subtree. The command gate edged its subtree at 136.9 ps at SS and took 64 ps with the BUFx24 behind it another 52 ps, and that branch held the clk_qtr maximum. On one layout the ECO's clock trim also took out the padding buffer right behind that gate, which left the gate driving the subtree itself: 468.8 ps, over the target. Fix: the decoder gates are ICGx4 (SLVT), and the trim keeps a padding that stands right behind a gate. The clk_qtr mean at the clock tree stage fell from 457.2 to 443.9 ps (placement estimates).

=================================== ============= ============== ============== =========
Margin                              Aim           1.2 (run 18)   1.3 (run 19)   Met
=================================== ============= ============== ============== =========
Setup at SS, functional             10 ps         +5.0 ps        +19.2 ps       yes
Hold at FF, functional              5 ps          +6.8 ps        +11.9 ps       yes
Hold at FF, shift mode              5 ps          +4.3 ps        +7.7 ps        yes
clk_fast insertion at SS            370 ps        358.4 ps       352.4 ps       yes
clk_half insertion at SS            440 ps        412.0 ps       402.4 ps       yes
clk_qtr insertion at SS             440 ps        447.2 ps       431.6 ps       yes
=================================== ============= ============== ============== =========

Setup and hold are the sign-off command's figures, insertion our clock report's (macro pins included). The worst functional setup path is again an ingress input into stage 1 (ing_in_data[10], +19.2 ps at SS), and the worst shift-mode hold one too (ing_in_data[11], +7.7 ps at FF). No margin needed a third attempt.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``da01fd2`` (8 threads for the flow, -j 8 for the command) built the layout in 10 minutes and gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1156 s
   PASS  electrical   13 of 13 items passed, 1149 s
   PASS  clocks       16 of 16 items passed, 2346 s
   PASS  power        4 of 4 items passed, 2006 s
   PASS  ir           2 of 2 items passed, 2744 s
   PASS  mutants      2 of 2 items passed, 3368 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 4256 s
           note: the deck ran on 306 of the die's 1530 windows; --seed draws others
   SIGNOFF PASS tiree_frc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check has no lock beside a clean checkout; ``signoff lock`` in the working tree passed (0 of 25 locked files missing or changed). Every script of ours then passed: the clock report (insertion and skew per domain, domain pairs), the cell report (SLVT 6.63% of cells, utilization 62.05%), the clock-path slew report at every corner and mode, the spare check, the floorplan and chain check (16 chains, 12,929 flops), the divided clocks and the four-state reset on the routed netlist, scan shift (16 chains, longest 985 flops) and scan exit (5 seeds), the gating check on the first 20 us of the workload, and the route figures. The figures went to ``runs/signoff.csv``.

================================ ============================ ============================
Figure                           1.2 (run 18)                 1.3 (run 19)
================================ ============================ ============================
Setup, func (SS / TT / FF)       +5.0 / +77.0 / +117.7 ps     +19.2 / +95.9 / +123.3 ps
Setup, shift (SS / TT / FF)      +1598 / +1945 / +2140 ps     +1499 / +1882 / +2101 ps
Hold, func (SS / TT / FF)        +27.2 / +16.1 / +6.8 ps      +33.4 / +20.2 / +11.9 ps
Hold, shift (SS / TT / FF)       +27.2 / +16.1 / +4.3 ps      +28.0 / +17.3 / +7.7 ps
Insertion at SS, clk_fast        348.1 to 358.4 ps            340.1 to 352.4 ps
Insertion at SS, clk_half        383.1 to 412.0 ps            371.6 to 402.4 ps
Insertion at SS, clk_qtr         417.4 to 447.2 ps            411.4 to 431.6 ps
Insertion at SS, ring_clk        323.5 to 333.0 ps            300.8 to 312.7 ps
Skew (fast / half / qtr / ring)  10.4 / 28.9 / 29.9 / 9.5 ps  12.3 / 30.8 / 20.2 / 11.9 ps
clk_half to clk_qtr, shared      +6.5 to +36.9 ps             +28.0 to +39.9 ps
clk_qtr to clk_half, shared      -33.2 to -14.7 ps            -40.4 to -24.2 ps
Sign-off's worst clock pin, TT   25.4 ps                      33.0 ps
Power on the workload, TT        56.52 mW                     55.40 mW
of it macros / clock / seq.      41.59 / 5.48 / 8.16 mW       41.59 / 4.24 / 8.25 mW
comb. / leakage                  1.29 / 3.46 mW               1.32 / 3.46 mW
IR drop, VDD / VSS               0.97% / 0.65%                0.98% / 0.72%
Standard cell area               9,991.4 um2                  10,103.4 um2
Placed cells                     64,448                       66,497
Utilization, routed              61.97%                       62.05%
Wire                             778,871 um                   791,037 um
Router violations                0                            0
================================ ============================ ============================

The spares, the branch repeaters, the scan clock buffers and the ECO's extra hold buffers add 112 um2 of cell area and 2,049 cells. The clock power fell by 1.24 mW, which the command's report gives as a sum over the clock network and which was not traced to a part. Power and IR drop rest on the macros' typical views.

Release bars
~~~~~~~~~~~~

``signoff run signoff/tiree_frc.toml --release -j 8`` on the same clean checkout, after ``make signoff``, took 70 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2344 s
           note: survivor 5 (all): rtl/clock_gate.v:9: ...u_clock_gate.clk inverted at pin CLK of ...
           note: survivor 13 (all): rtl/slice_decoder.v:240: u_slice_decoder.span[7] stuck at 0
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tiree_frc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The design's own bench catches 27 of the 30 mutants (survivors 5, 13 and 15, as in 1.2, each caught by an added bench), and the control mutants 20 of 20. The record check passed its 18 items against ``runs/signoff.csv``, which ``make signoff`` had written in that checkout.

DRC draws
~~~~~~~~~

The sign-off run's draw (seed 1) and ``signoff run signoff/tiree_frc.toml --only drc --seed 2`` and ``--seed 3`` (own ``--out`` each, on the working tree's build of the same stream) all passed with no judged marker. ``scripts/drc_windows.py`` on the four runs, with the spare list as the cells to find:

.. code-block:: text

   .../rel13b/build/signoff/tiree_frc: drc pass, 306 windows, 306 not judged by an earlier run, 0 judged markers, 215376 stock markers not judged
   .../rel13b/build/signoff/release: drc pass, 306 windows, 0 not judged by an earlier run, 0 judged markers, 215376 stock markers not judged
   build/signoff/drc2: drc pass, 306 windows, 100 not judged by an earlier run, 0 judged markers, 212117 stock markers not judged
   build/signoff/drc3: drc pass, 305 windows, 54 not judged by an earlier run, 0 judged markers, 215673 stock markers not judged
   distinct windows judged: 460
   added cells in judged windows: 587 of 656

The release run drew the same 306 windows as the sign-off run. Three draws judged 460 of the die's 1,530 windows (1.2: 465), and 587 of the 656 spare cells stand in one of them. The rest of the die, mostly over the black-box frame store macros, has not been run through the deck. Each draw with three or four jobs took 80 to 105 minutes beside the other runs.

Hand-off
~~~~~~~~

``make handoff`` on the release layout (the working tree's build, whose final DEF and stream have the same SHA-256 as the clean checkout's) built every view and passed every check: the stream equals the flow's, the netlists have the same cells and connections, the routed netlist is EQUIVALENT to the RTL with the spare flops in it, the abstract's 324 pins match the DEF and equal those of 1.1 in ``doc/results`` and of 1.2's rebuilt abstract (324 of 324, ``scripts/handoff/compare_lef_pins.py``), the Liberty models agree with flat timing within 7.74 ps at SS, 4.47 at TT and 3.45 at FF (at most 57% of a port's tolerance), each written in a session of its own corner, and both SDCs stand alone with the same constraints and slacks. The SDC check failed at first on the functional SDC with no line missing on either side: the timer writes the per-clock lines of the new clock-path limit in its own clock order. It now compares the read-back constraints as sets, and it still fails with one clock's limit dropped.

CI
~~

``.ci/run`` now also runs the clock-path slew report at every corner and mode and the spare check on the routed layout, and its macro clock trial reads shift-mode slew and the spares after the tree; the flow it runs holds the spare stage. On a clean clone of ``892ea23`` (``env -i`` with an empty HOME) it gave CI PASS in 15.3 minutes (13.7 minutes before these checks, run 18).

Open items
----------

* No metal-only change has been made on this layout. ECO 1's mapping onto the spares is by hand, and the reach table of the spare check rests on it.
* clk_fast has 4 spare flops, one beside the ingress inputs and three in the band. The group beside the ingress outputs took a clk_qtr flop from the registers around it, so ingress stage 3 has no clk_fast spare flop nearer than 160 um (review row S7).
* The ECO's shift-mode hold repair to 13 ps also padded functional hold ends under 13 ps, 937 more cells added or resized than on the layout before (1,257 against 320), since the repair works on both modes' scenes at once. Functional setup kept +19.2 ps at sign-off, so this was not split by mode.
* The flow's timer and sign-off still pick different reference registers for the shift-mode port delays, so the flow's shift-mode hold (12.8 ps at FF) reads 5 ps above sign-off's (7.7 ps).
* The gating check ran the first 20 us of the workload on 1.3's routed netlist (4,664 gated edges for 4,664 accesses); the whole workload was run on 1.2's (run 18), not on 1.3's.
* The clock-path limit was derived from the worst pin of each domain of 1.2's layout, not from every pin.
* The items of the specification's "What is not verified" section, and the open items of release 1.2 that this run did not change (typical-only macro views, the DRC sample, mutants 13 and 15, the Liberty model's functional mode only, two status-flag rules not simulated).
