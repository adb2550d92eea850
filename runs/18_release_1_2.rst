Release 1.2: macro clock gating
===============================

Release 1.1 drew 108.1 mW on the workload (sign-off power, run 17), 92.8 mW of it in the 26 macros, and most of the macro share was clock pin energy: the typical macro views charge 1.345 pJ on every clock edge, enabled or not. Release 1.2 gates each of the 28 macro clock pins by the macro's own accesses (specification, Macro clock gating), as a new RTL revision laid out by the released flow on the same floorplan, outline and pins. The RTL has the function of 1.1: the ECO 1 patch is folded into the RTL, the bench and the scan exit bench, and CAPABILITY stays at version 2.

Rebuild of 1.0 and 1.1
----------------------

A clean checkout of commit ``844c894b892c70ee1f781a4eee89ac67b7f0d304`` ran ``make synth final gds eco1 eco1-gds PNR_THREADS=8 SYNTH_THREADS=8`` at the start of this run. It took 12 minutes. The 1.0 stream came out as SHA-256 ``3d5f55a854d7...`` and the 1.1 stream as ``fa0b8405dd93...``, the same bytes as in run 17. The LEF abstract of 1.1 was built there too (``make build/eco1/handoff/lef/tiree_frc.lef`` with the ECO's hand-off folder), and its pins are kept in ``doc/results/tiree_frc_1.1_pins.lef`` (``scripts/handoff/lef_pin_table.py``) as the reference of the hand-off's pin check.

RTL and synthesis
-----------------

Each wrapper (``sram_frame``, ``sram_twoclock``) instantiates the clock_gate wrapper ahead of its macro's clock pin, with the macro's own enable as the gate's enable and scan_en as its test enable: 24 gates on clk_half in the frame store, and one on each clock pin of the rate buffer (write clk_half, read clk_qtr) and of the line buffer (both clk_qtr). No pipeline cycle was added. Synthesis keeps 34 ICGs (6 in the decoder, 28 at the macros), and the netlist has 52,973 cells.

Layout
------

The flow's changes, each with the run that called for it:

* **Macro clock branches.** Each macro clock pin and its gate leave their nets before the tree is built, as the pins did in 1.1, and are hung afterwards as feed net, gate, pin buffer, pin (``flow/macro_clocks.tcl``). The first layout placed the ICGx1 gate and a BUFx24 beside the pin, fed from the parent of the nearest leaf buffer. The pins then came in 26 to 60 ps after their domain's register mean at SS on placement estimates, more than the 25 ps the plan allowed, and raising the gates one level (feeding them from the next net up) brought them to -21 to +5 ps. On a later placement the base clk_qtr tree came out one level deeper, and three rounds of raising the gates beside their pins hung the long wires to the macros on the upper nets: the clk_half register mean moved from 429.7 to 463.7 ps and its latest register to 495 ps (placement estimates). Experiments on that placed database, one clock-tree stage each (placement estimates, ps):

  ========================================== ==================== ==================== ============
  Branch                                     clk_half registers   clk_half macros      clk_qtr all
  ========================================== ==================== ==================== ============
  ICGx1 + BUFx24 beside the pin, no raise    424 to 449           458 to 485           460 to 503
  ICGx1 + BUFx24 beside the pin, 1 round     431 to 482           421 to 477           460 to 484
  ICGx5 beside its feed + BUFx24, 1 round    427 to 450           422 to 481           460 to 483
  ICGx5 beside its feed + BUFx24, 3 rounds   431 to 448           400 to 447           459 to 474
  ========================================== ==================== ==================== ============

  The last arrangement was taken. The gate stands beside the driver of its feed net and drives the wire to the macro itself (swapped to ICGx5, SLVT), the BUFx24 stays beside the pin, and a raised gate moves with its feed. The register tree is then left as the tree builder made it.
* **Clock gate count.** The clock-tree stage swaps 37 clock path cells to SLVT (3 muxes and 34 gates), and checks that count.
* **Ingress stage 1.** The first routed layout missed functional setup at SS by 9.2 ps at sign-off (6.7 ps in the flow) on ing_in_data[19] to u_ingress_tap.stage1_data[19]. The stage-1 flops stood 105 to 122 um from their pins, behind a BUFx2 on a 70 um wire. Before the ECO the path had +34.7 ps. The ECO's hold repairs added a hold buffer and resized another on it, which rerouted the long wire and cost 41 ps, against the 25 ps that the functional repair keeps in hand and the nothing that the shift-mode repair keeps. Two ECO variants on the same routed database did not close it: holding every existing cell against resizing (final -1.4 ps) and a functional margin of 45 ps (final -9.1 ps, since shift-mode repair then padded those ends instead). A placement region at the west edge, level with the ring's pins, now holds stage 1 within 32 um of its pins (specification, Ingress path). A second region for stage 3 at the east edge was tried with it and dropped: the clk_qtr tree then came out one level deeper (latest register 457 ps after routing) and the outputs had not missed.
* **Port buffer.** The first sign-off run on the final placement failed electrical on reg_in_column[3], whose port buffer setup repair had taken out at placement. The ECO stage now gives any port that meets logic a buffer of its own beside its pin (one port here).
* **Macro clock trial.** ``make macro-clock-trial`` measures the branches on the placed database with the built tree: TT slew at every macro clock pin, FF hold at every macro input, and insertion and skew with the macros on placement estimates.

Flow timing at 8 threads: synthesis and the whole layout to the merged GDS in 8 to 12 minutes, as before.

Macro clock trial
-----------------

``make macro-clock-trial`` on the placed database with the built tree (``build/flow/5_cts.odb`` of the clean checkout, placement estimates):

.. code-block:: text

   Worst macro clock pin slew 22.8 ps (limit 60 ps)                       TT
   Worst hold at a macro input 13.2 ps (floor 0 ps)                       FF
   clk_fast    1037      0    372.0    373.8    376.9     380     4.9      60  pass
   clk_half    4899     25    403.4    420.3    427.5     450    24.1      60  pass
   clk_qtr     5912      3    440.2    444.1    450.9     450    10.7      60  over
   On placement estimates, over the limit: clk_qtr insertion (judged again on the routed layout)
   clk_half  clk_qtr         454     634     19.0     32.7      60  pass
   clk_qtr   clk_half         94     838    -32.9    -24.2      60  pass

On placement estimates clk_qtr's latest register came in 0.9 ps over its 450 ps target. Those estimates ran 12 to 35 ps over the routed figures in every run so far, and the routed layout has it at 438.6 ps (below), so the trial reports the figure and leaves the verdict to the routed layout. Slew and hold are judged in the trial. The gate's output slew at its pin buffer reaches 187 ps at TT for the farthest frame store macros (buffer C slice 7), whose gates stand two and three levels up the tree. The trial was seen to fail on a copy of the placed database in which one frame store pin hangs straight on its gate: 370.7 ps of slew at TT and -16.3 ps of hold at FF on that macro.

Gating check
------------

``make sim-gating`` simulates the routed netlist on the workload run of the bench and compares, edge by edge, each macro clock pin's gated edges with the accesses at its macro's own enable pin. On a routed netlist of the first layout of this run, the whole workload (297.2 us) took 8,256 s (138 minutes) and passed with every gated edge on an access and every access on a gated edge:

============================= ============ ========= ========= ======
Pin or group                  Ungated      Gated     Accesses  Share
============================= ============ ========= ========= ======
Frame store buffer A, each    218,443      4,080     4,080     1.87%
Frame store buffers B and C   218,443      0         0         0
Rate buffer, write            218,443      8,220     8,220     3.76%
Rate buffer, read             109,222      7,160     7,160     6.56%
Line buffer, write            109,222      43,962    43,962    40.25%
Line buffer, read             109,222      43,920    43,920    40.21%
All 28 pins                   5,788,741    135,902   135,902   2.35%
============================= ============ ========= ========= ======

The synthesized netlist gave the same shares in 90 minutes, and the RTL in 9 seconds. ``make signoff`` runs the first 20 us on the final netlist and CI the first 10 us, which hold accesses of the frame store and the line buffer but none of the rate buffer. The check was seen to fail (``make sim-gating-open``, 20 us each) on copies of the routed netlist with one gate's enable tied: frame store A slice 3 held open (14,483 gated edges without an access, that pin alone), the line buffer's read gate held open (5,793) and frame store A slice 5 held shut (75 accesses without an edge). ``make sim-gating-unknown`` ties one gate's enable to x, and the four-state reset check then fails on the macro clocks.

Sign-off of the first layout
----------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit ``cd74fca`` on 26 December 2026. It synthesized the RTL, ran the flow to the merged GDS (SHA-256 ``74783c9d16f2...``, the same bytes as a clean clone of ``0a481e3`` built earlier, whose flow is the same), judged the layout and then ran every script of ours. The command took 82 minutes. Its last line::

    SIGNOFF PASS tiree_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
goals                    pass     5 of 5 items, power_mw 56.466 (at most 65) among them
power                    pass     56.466 mW on the workload (297.2 us), typical corner
slack                    pass     36 of 36 items; setup func +13.1 ps at SS (ing_in_data[28] to
                                  u_ingress_tap.stage1_data[28]), hold shift +4.0 ps at FF (rst_n)
clocks                   pass     16 of 16 items; worst slew at TT 23.7 ps over the 12,892 register
                                  clock pins; port registers within 14 ps of their mean
mutants                  pass     all 30 of 30, control 20 of 20; 90.0% and 100% by the design's own
                                  bench
coverage                 pass     lines 98.788% (1,467 of 1,485), branches 96.671% (697 of 721)
crossings                pass     11 of 11 items; the event flags listed as destinations of the status
                                  snapshot's qualified crossing
electrical               pass     13 of 13 items, the port buffer item among them
ir                       pass     VDD 0.80014% (5.6 mV), VSS 0.60729% (4.25 mV), at most 2
drc                      pass     3 of 3 items on the default draw, 0 judged markers (214,992 stock
                                  markers not judged)
every other check        pass     lock, design, size, structure, bench, gatesim, equiv, rtl, placement,
                                  macros, grid, routing, lvs, parasitics, corners, sdc, constrained,
                                  exceptions
======================== ======== ==========================================================================

Every script of ours passed on the routed layout: insertion and skew per domain, the domain pairs and the cells (``doc/results.rst``), the floorplan and chain check, the divided clocks and the four-state reset on the routed netlist (the 28 macro clocks known after reset), scan shift through all 16 chains (longest 980 flops), scan exit (5 seeds), the gating check on the first 20 us of the workload and the route figures. The gate enables' worst setup slack at SS is +401.9 ps (frame store buffer A, slice 0, the flow's extraction of the final layout).

The command's clock slew item covers register clock pins only, so the macro clock branches were measured again on the routed layout after the run, by the trial's script pointed at the final database and its extraction (``make macro-branches FINAL_DB=build/flow/9_final.odb FINAL_SPEF=build/flow/9_final.spef``, a change of that script after commit ``cd74fca``): the worst macro clock pin slew at TT is 21.7 ps (limit 60), the gates' output slew at their pin buffers 12.4 to 150.2 ps, and the worst hold at a macro input at FF +14.6 ps (the rate buffer).

Power by part
-------------

Sign-off figures of the workload at TT, 1.1 from a sign-off run of its layout on 26 December 2026 that stopped after power (108.09 mW, the figure of run 17), 1.2 from the sign-off runs of its first layout and of the release layout (commit ``74ca3a5``, below). The groups by macro type come from ``scripts/power_parts.py`` on the command's ``power/instances.tsv`` and hold Liberty power only. The command's macro figure also adds the configuration's fixed 37.0 mW (24 x 1.5 + 2 x 0.5).

================================== ============ ============ ============
Part, mW                           1.1          1.2, first   1.2, release
================================== ============ ============ ============
Total                              108.09       56.47        56.52
Macros (command's figure)          92.76        41.59        41.59
Frame store macros, internal       47.457       0.300        0.300
Register file macros, internal     4.944        0.935        0.935
Macro leakage                      3.352        3.352        3.352
Clock                              6.01         5.45         5.48
Sequential                         8.15         8.16         8.16
Combinational                      1.18         1.26         1.29
Leakage, all cells                 3.46         3.46         3.46
The 34 clock gates                 0.004        0.022        0.023
================================== ============ ============ ============

The frame store macros' clock pins now run on 1.87% of the edges of buffer A's eight macros and never on the other sixteen, the rate buffer's on 3.76% and 6.56% and the line buffer's on about 40% (Gating check), which matches the specification's estimate of 56.9 mW. These figures rest on typical-only views that charge the same clock pin energy on every edge, so the saving is an estimate of the real memories. The clock figure fell by 0.56 mW, since the 28 pin buffers now see only gated edges while the gates' clock inputs see every edge.

Pins
----

``make handoff`` on that layout built every view, and every check passed but one: the LEF's pins against those of 1.1 (``CHECK FAIL (295 differences)``, ``pin ing_in_data[0] has other shapes`` and 294 more). The pin placer of the floorplan stage chooses positions from the netlist, and the new netlist moved 295 of the 324 pins along their edges. Release 1.1 never met this, since its ECO kept 1.0's database. That layout is therefore not a release: a chip built for 1.1's pins could not take it. The release run on it was stopped after its first checks, and the DRC draws 2 and 3 below judged it too.

The floorplan now puts every pin back on the layer and box of 1.1's abstract (``doc/results/tiree_frc_1.1_pins.lef``) after the pin placer, and stops on a pin missing on either side (commit ``ef2ea0d``). Its floorplan's pins equal those of 1.0's floorplan DEF, all 322 signal pins. The whole layout changed with them. On the first layout with frozen pins the flow's final report had clk_fast setup at -9.0 ps: rst_n to u_clock_reset.rst_fast, whose port buffer the ECO's hold repair had turned from BUFx6f into BUFx2 (+64.6 ps before the ECO, -8.5 ps after). Making no cell smaller in the hold repair (``-skip_size_down``) gave the same database. The ECO now holds every port buffer against resizing while it repairs (320 cells), and the flow's final report has clk_fast at +0.4 ps.

DRC draws
---------

Besides the default draw of each sign-off run, ``signoff run signoff/tiree_frc.toml --only drc --seed N`` ran for seeds 2 and 3 (own ``--out``) on the stream of the first layout (SHA-256 ``74783c9d16f2...``): all pass with no judged marker. With that run's default draw they judged 458 distinct windows of 1,530 (``scripts/drc_windows.py``):

.. code-block:: text

   final18 (seed 1): drc pass, 304 windows, 304 not judged by an earlier run, 0 judged markers, 214992 stock markers not judged
   seed 2:           drc pass, 305 windows, 100 not judged by an earlier run, 0 judged markers, 211343 stock markers not judged
   seed 3:           drc pass, 306 windows, 54 not judged by an earlier run, 0 judged markers, 214464 stock markers not judged
   distinct windows judged: 458

The layout with frozen pins has only the default draw of its own sign-off run. Seeds 2 and 3 were not run on it.

Layout with frozen pins
-----------------------

The layout of commit ``c986197`` (final DEF SHA-256 ``8745e1ebbb90...``, the same from two clean clones), from the flow's final report and our own scripts on it (ps at SS unless stated):

=============================== ============================== ==============================
Figure                          First layout (``cd74fca``)     Frozen pins (``c986197``)
=============================== ============================== ==============================
Flow setup, clk_fast            +13.5                          +0.4
Flow hold at FF, func / shift   +8.3 / +8.2                    +9.0 / +5.9
Insertion, clk_fast             347.7 to 358.7                 348.1 to 358.4
Insertion, clk_half (macros)    377.4 to 409.6                 383.1 to 412.0
Insertion, clk_qtr (macros)     419.1 to 438.6                 417.4 to 446.4
Skew, four domains              11.0, 32.2, 19.5, 6.3          10.4, 28.9, 29.0, 9.5
clk_half to clk_qtr, shared     19.7 to 32.9                   6.5 to 36.0
clk_qtr to clk_half, shared     -32.8 to -18.8                 -33.2 to -14.7
Macro pin slew at TT, routed    21.7                           21.6
Hold at a macro input, FF       +14.6                          +9.6
Trial, clk_qtr on estimates     440.2 to 450.9                 436.6 to 458.1
LEF pins against 1.1            295 differ                     equal (324 of 324)
=============================== ============================== ==============================

clk_qtr keeps 3.6 ps of its 450 ps target on the routed layout, and functional setup at SS 0.4 ps in the flow's extraction. Both are thin. The hand-off on this layout passed every check but the Liberty model's: through the model, the bounded paths from tile_column[0], [2] and [3] come out 50.5 ps (SS) and 28.0 ps (TT) longer than flat, against a tolerance of 13.6 ps. On the first layout the largest difference was 10.8 ps. tile_column is a static strap bounded by set_max_delay. The cause lay in the check, not in the model (Release 1.2: hand-off, below).

Sign-off of the layout with frozen pins
---------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` started on a clean clone of commit ``c986197`` at 10:51 and rebuilt the layout above byte for byte. This record was committed while it ran. Its last checks (drc, goals, record and the clock and timing checks after slack) and our own scripts had not ended then, so its figures are not recorded and ``runs/signoff.csv`` keeps those of the first layout. The checks that had ended:

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
slack                    FAIL     35 of 36 items; setup/func/SS -1.7 ps, rst_n to
                                  u_clock_reset.rst_fast$_DFF_P_/D, 1 of 27,208 endpoints
power                    pass     56.51 mW on the workload (our sum of the command's instance report with
                                  the fixed 37.0 mW of the macros)
lock, design, size,      pass     as for the first layout; mutants all 30 of 30 and control 20 of 20,
structure, bench, equiv, 
coverage, crossings,     
placement, mutants,      
gatesim, lvs, grid,      
macros, electrical,      
parasitics, corners,     
rtl, ir                  
======================== ======== ==========================================================================

The miss is the path that the ECO's hold repairs pad for the shift mode, whose constraints the functional setup does not reach in the same session: the flow's own extraction left it at +0.4 ps, and sign-off's reads 2.1 ps less. It was listed in ``signoff/pending`` until the layout of the next section.

Both modes in the ECO
---------------------

The path in sign-off's report: rst_n, a hold buffer (BUFx2, 36.0 ps at SS), the port buffer (BUFx6f), an OAI21, two hold buffers (BUFx4, 48.7 ps; BUFx2, 30.1 ps) and the D pin of u_clock_reset.rst_fast. In shift mode at FF that flop's scan_clk arrives at 294.2 ps, 47.2 ps after the mean arrival that the input delays count from (247.0 ps), so without buffers the input misses hold there by about 30 ps. The BUFx4 was there before the ECO (an earlier stage's hold repair), and the two BUFx2 from the ECO's shift-mode repair, which ran in a session that had dropped the functional constraints and so spent 66 ps of the input's functional setup. The functional hold at FF needs about 19 ps of that padding, and functional setup at SS leaves about 113 ps for it.

The ECO now times both modes together (``flow/eco.tcl``, MODES): the functional constraints are read again under the mode name func after the parasitics, which keeps the corners slow and fast as their scenes, and the shift constraints get scenes shift_slow and shift_fast on the same extraction. Every repair then sees all four scenes, so a hold repair keeps the setup slack of the other mode in hand. Trials on the routed database of this layout (stage 7, before the ECO), each a hold repair with all four scenes loaded:

=============================================== ================= ================= ===============
Shift-mode hold repair                          Shift hold, FF    Func setup, SS    Hold buffers
=============================================== ================= ================= ===============
RVT buffers, setup margin 25 ps                 +1.9              +12.7             418
RVT buffers barred, setup margin 12 ps          +3.5              +12.5             503
RVT and LVT buffers barred, setup margin 12 ps  +8.2              +12.7             537
=============================================== ================= ================= ===============

The ends left short are the ingress inputs into stage 1 (shift-mode hold +1.9 to +5.6 ps with 31 to 46 ps of functional setup): the smallest RVT buffer costs about 36 ps at SS for some 15 ps at FF, and an SLVT one costs the least setup for each ps of hold. The ECO therefore keeps its functional repairs as they were, and its shift-mode hold repair uses SLVT buffers with a setup margin of 12 ps (``eco_shift_hold_setup_margin``, ``eco_shift_hold_dont_use``). In the full ECO a margin of 15 ps left shift-mode hold at +2.7 ps and 12 ps gave +7.3 ps with clk_fast setup at +12.0 ps (flow extraction).

Two more findings from these runs. With the shift scenes loaded, a pin's clock arrival as the timer reports it is the latest over all scenes, which put 1,198 lines of late register clock pins in the ECO's trim report (14 without them), so the scenes are set up after the clock trim. And reading the functional constraints after the parasitics moves the port budgets by 1 to 2 ps (clk_fast setup +11.0 to +12.7 ps before any repair), since they count from extracted clock arrivals, as sign-off's do.

In the ECO of this layout the functional hold repair added 438 buffers, which also cover most shift-mode ends, and the shift-mode repair 34 SLVT buffers. The flow's final report: clk_fast setup +10.2 ps at SS, hold +9.0 ps at FF in the functional mode and +6.4 ps in shift mode. On rst_n to u_clock_reset.rst_fast sign-off reads three hold buffers, an RVT BUFx2 and an SLVT BUFx4 ahead of the OAI21 and the RVT BUFx4 after it (48.3, 25.5 and 46.0 ps at SS), and +5.0 ps of setup.

Release 1.2: sign-off
---------------------

``make signoff PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` ran on a clean clone of commit ``74ca3a5`` (env -i, an empty HOME) from 12:41 on 26 December 2026 and took 101 minutes, command and our scripts together, beside the release run below. The clone rebuilt synthesis and the flow through GDS: final DEF SHA-256 ``0abff3108f5a...``, stream ``abfb4582b90c...``, the same bytes as the working tree's build. The command's last line::

   SIGNOFF PASS tiree_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
slack                    pass     36 of 36; worst setup func SS +5.0 ps (rst_n to u_clock_reset.rst_fast),
                                  then the ingress inputs from +10.7 ps
power                    pass     56.52 mW on the run test=workload, mode func, corner TT
ir                       pass     VDD 0.96943 % (6.79 mV at input10725), VSS 0.65343 % (4.57 mV)
clocks                   pass     16 of 16; clock pin slew 25.377 ps at TT (at most 60); port skew at
                                  most 4.8 ps on clk_fast at SS (at most 34.0)
electrical               pass     13 of 13; 0 ports meet logic with no buffer or pad between
mutants                  pass     all 30 of 30 (27 by the own bench), control 20 of 20
coverage                 pass     lines 98.788 %, branches 96.671 %
drc                      pass     3 of 3; 306 of 1,530 windows, 0 judged markers
lock, size, design,      pass     every item
structure, bench, equiv,
crossings, placement,
gatesim, lvs, grid,
macros, parasitics,
corners, rtl,
exceptions, constrained,
sdc, routing, goals
======================== ======== ==========================================================================

Setup and hold by mode and corner, from the command's timing reports (ps):

========= ============= ============= =============
Mode      SS            TT            FF
========= ============= ============= =============
setup     func +5.0     func +77.0    func +117.7
          shift +1598   shift +1945   shift +2140
hold      func +27.2    func +16.1    func +6.8
          shift +27.2   shift +16.1   shift +4.3
========= ============= ============= =============

Every script of ours passed in that run: insertion and skew per domain and between the divided domains, the domain pairs, the cells and the Vt shares, the floorplan and chain check (16 chains, 12,888 flops), the divided clocks and the four-state reset on the routed netlist, scan shift through all 16 chains (longest 980 flops, 1,060 scan_clk edges), scan exit (5 seeds), the gating check on the first 20 us of the workload (4,664 gated edges for 4,664 accesses on the 28 pins, no edge without an access, 523 s) and the route figures (0 router violations). From our reports on the final layout (ps at SS):

=============== ========= ============== ========== ===========================================
Domain          Registers Insertion      Skew       Notes
=============== ========= ============== ========== ===========================================
clk_fast        1,037     348.1 to 358.4 10.4       target 380
clk_half        4,899     383.1 to 412.0 28.9       24 frame store and 1 rate buffer pin included
clk_qtr         5,912     417.4 to 447.2 29.9       3 macro pins included; target 450
ring_clk        1,042     323.5 to 333.0 9.5
=============== ========= ============== ========== ===========================================

Between the divided domains on shared paths: clk_half to clk_qtr +6.5 to +36.9 ps, clk_qtr to clk_half -33.2 to -14.7 ps (limit 60). The worst TT slew at the 28 macro clock pins is 21.6 ps (``make report-macro-branches-final``, limit 60), at the gate outputs that feed the pin buffers up to 149.2 ps, and the worst hold at a macro input at FF is +9.6 ps. The worst clock pin slew at TT per domain, a query of the flow's timer on the final database and its extraction: clk_fast 22.8 ps (divider flop), clk_half 21.6 ps (a frame store macro pin), clk_qtr 21.9 ps, ring_clk 20.1 ps; sign-off's worst over all clock pins is 25.377 ps (the same divider flop, its own extraction). The gate enables' worst setup slack at SS is +388.1 ps (frame store buffer A, slice 0), a query of the flow's timer on the final database and its extraction. SLVT cells are 5.88% of 64,448, utilization 61.97%, and ``runs/signoff.csv`` holds the figures that this run recorded.

clk_qtr keeps 2.8 ps of its 450 ps insertion target, and functional setup at SS 5.0 ps. Both are thin, and both pass.

Release 1.2: release bars
-------------------------

``signoff run signoff/tiree_frc.toml --release -j 7 --out build/signoff/release`` ran on a second clean checkout, of commit ``674a808`` (which changes only the hand-off's Liberty check after ``74ca3a5``), given the final layout that the sign-off clone had built: its build folder was that clone's, and the run started once the clone's flow had written the stream. It ran beside the sign-off run, took 93 minutes, and nothing was changed for it. A release applies the bars with nothing open (``signoff/pending`` is empty), counts only the design's own bench toward coverage and mutants, and compares the figures with ``runs/signoff.csv``, which then held the first layout's. The command's last line::

   SIGNOFF PASS tiree_frc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of the sign-off run. By the design's own bench alone, mutants are 27 of 30 (90%, at least 85) with survivors 5 (a frame store gate's clock inverted, caught by the added bench of ``tests/control``), 13 and 15 (caught only by a run outside the interface, as in 1.0), and control 20 of 20; coverage is 98.788% of lines and 96.671% of branches.

Release 1.2: DRC draws
----------------------

Besides the default draw of the sign-off run, ``signoff run signoff/tiree_frc.toml --only drc --seed N -j 4`` ran for seeds 2 and 3 (own ``--out``) on the release stream (SHA-256 ``abfb4582b90c...``), from the release checkout, in 75 minutes each side by side. All three draws pass with no judged marker, and together they judged 465 distinct windows of 1,530 (``scripts/drc_windows.py``):

.. code-block:: text

   sign-off (seed 1): drc pass, 306 windows, 306 not judged by an earlier run, 0 judged markers, 214374 stock markers not judged
   seed 2:            drc pass, 306 windows, 101 not judged by an earlier run, 0 judged markers, 211028 stock markers not judged
   seed 3:            drc pass, 306 windows, 58 not judged by an earlier run, 0 judged markers, 214133 stock markers not judged
   distinct windows judged: 465

The release run's own draw judged the same 306 windows as the sign-off run's, with no judged marker (the same script: 0 windows not judged by an earlier run).

Release 1.2: whole workload
---------------------------

``make sim-gating`` (no stop time) ran the gating check over the whole workload on the release layout's routed netlist (``build/flow/9_final.v`` of the same layout) and passed in 153 minutes: 135,902 gated edges for 135,902 accesses on the 28 pins, no edge without an access, none unknown. The shares per pin equal those of the first layout's run: frame store buffer A 1.87%, the other buffers 0, rate buffer write 3.76% and read 6.56%, line buffer 40.25% and 40.21%.

Release 1.2: hand-off
---------------------

``make handoff PNR_THREADS=8`` ran in the working tree at commit ``674a808`` on the same final layout (the DEF and stream above, byte for byte) and built every view: stream, netlists, abstract, SPEF and Liberty models for SS, TT and FF, and the SDC of both modes. Every check passed (``handoff: CHECK PASS``): the stream, the netlists, their equivalence (EQUIVALENT), the abstract (324 pins match the DEF), the pins against 1.1 (324 of 324 equal), the Liberty models (largest difference 0.69 ps at SS, 0.67 ps at TT, 0.65 ps at FF), the SPEF and both SDC files.

The Liberty check had failed on the frozen-pin layout for tile_column[0], [2] and [3]. The model counts a bound without clock latency (set_max_delay -ignore_clock_latency) from its clock pin at each capturing register, with that register's own clock latency, while the check added the latency of the flat timer's worst register alone; tile_column reaches clk_qtr registers whose early latencies at SS differ by 50 ps. The check now expects the least, over the capturing clock's registers, of the flat slack with each register's latency added (``scripts/handoff/check_model.tcl``). On the frozen-pin layout's views it then agreed within 0.7 ps at SS and TT, and with 20 ps added to tile_column[3]'s slack through the model it failed (``FAIL tile_column[3] max ... CHECK FAIL (SS: largest difference 19.99 ps ...)``).

What stays open
---------------

* The margins of the release layout are thin: clk_qtr insertion 447.2 of 450 ps after routing (our clock report), and functional setup at SS +5.0 ps on rst_n, whose shift-mode hold at FF binds the same path. Shift-mode hold at FF is +4.3 ps at sign-off.
* The gating check runs 20 us at sign-off and 10 us in CI, whose window holds no rate buffer access. The whole workload ran for one seed on the release layout's routed netlist (below) and once on an earlier layout's.
* The gated nets of the farthest macros reach 149 ps of slew at TT at their pin buffers (within the Liberty limit; the pins themselves see at most 21.6 ps).
* Typical-only macro views: the power saving, the macro timing and the IR drop are estimates.
* The items of the specification's "What is not verified".
