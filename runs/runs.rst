Runs
====

================================ =============== ========= ========= ========== ========= ========= ================ ===========
Run                              Stage reached   WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC       Cell area (um2)  Utilization
================================ =============== ========= ========= ========== ========= ========= ================ ===========
01 first synthesis               synthesis       -13 est.  n/a       n/a        n/a       n/a       7,960            n/a
02 first placement               placement       +36.9     0         n/a        n/a       n/a       n/a              61.5%
02 clock tree trial              trial tree      +22.6     0         n/a        n/a       n/a       n/a              n/a
03 first routed layout           fill, GDS       +5.8 SO   0         +1.4 SO    n/a       0 (1245)  n/a              n/a
06 landing check                 fill            +5.2      0         +0.7       n/a       0 (1245)  n/a              n/a
07 first full sign-off           sign-off        -2.6 SO   n/a       -1.3 SO    n/a       0 (1245)  n/a              n/a
08 ECO margins                   fill            +19.0 SO  0         +3.9 SO    n/a       0 (1245)  n/a              n/a
09 landing check                 fill            +25.9     0         +8.1       n/a       0 (1245)  n/a              n/a
10 grid, gaps, clock cells       fill, GDS       +13.2     0         +8.2       n/a       0 (0)     9,994            n/a
11 clock balance, sign-off       sign-off        +21.1 SO  0         +4.5 SO    n/a       0 (0)     10,103.3         62.05%
12 mutant survivors              bench, mutants  n/a       n/a       n/a        n/a       n/a       n/a              n/a
13 make signoff                  SIGNOFF PASS    +21.1 SO  0         +4.5 SO    n/a       0 (0)     10,103.3         62.05%
14 clock trim                    fill, GDS       +20.9     0         +7.8       n/a       0 (0)     10,103.2         62.05%
15 make signoff, DRC draws       SIGNOFF PASS    +21.0 SO  0         +3.1 SO    n/a       0 (0)     10,103.2         62.05%
16 release bars                  SIGNOFF PASS    +21.0 SO  0         +3.1 SO    n/a       0 (0)     10,103.2         62.05%
17 ECO 1, make signoff           SIGNOFF PASS    +21.8 SO  0         +3.9 SO    n/a       0 (0)     10,130.0         62.06%
18 1.2, ingress stage 1 miss     part sign-off   -9.2 SO   n/a       n/a        n/a       n/a       n/a              n/a
18 1.2 first layout, moved pins  SIGNOFF PASS    +13.1 SO  0         +4.0 SO    n/a       n/a       10,002.6         n/a
18 release 1.2                   SIGNOFF PASS    +5.0 SO   0         +4.3 SO    n/a       0 (0)     9,991.4          61.97%
19 release 1.3, spares           SIGNOFF PASS    +19.2 SO  0         +7.7 SO    n/a       0 (0)     10,103.4         62.05%
20 release 1.4, ECO 2            SIGNOFF PASS    +19.2 SO  0         +7.7 SO    n/a       0 (0)     10,103.4         62.05%
================================ =============== ========= ========= ========== ========= ========= ================ ===========

WNS is the worst setup slack at SS over all clocks, and hold the worst at FF over both modes. SO marks a figure of the sign-off command, and the others come from the flow's own reports. DRC counts the router's markers on signal wires, with its markers on supply straps in brackets. Cell area is the area of the standard cells in um2, without taps or macros. Utilization is the share of the core that cells, taps and macros take. A figure that the records do not give is n/a. Runs that judged the same layout (06 and 07, 08 and 09, 11 and 13, 14 to 16) share its router and area figures.

Each record below says what the run decided:

* 01_first_synthesis: the cell count and PIXELS_PER_CYCLE
* 02_first_placement: placement on the designed floorplan, and the clock tree trial against the insertion allocation
* 03_first_route: the routed layout and its sign-off figures
* 04_bench_and_mutants: the bench's first full runs and the mutant draws
* 05_own_checks_on_bad_inputs: each of our own checks seen to fail once
* 06_landing_check: the landing script on a clean checkout
* 07_first_full_signoff: the first full sign-off run and its misses, and run 08, the slack check after the ECO margins that it called for
* 09_landing_check_after_eco_margins: the landing script after the ECO margins
* 10_grid_gaps_and_clock_cells: the dense top mesh, the macro gaps, the small macros' pin edge and the SLVT clock path cells
* 11_clock_balance_and_full_signoff: the clk_half balance, the frozen outline and the second full sign-off run
* 12_mutant_survivors: the testbench checks that kill the four control survivors
* 13_signoff_pass: make signoff, with SIGNOFF PASS and every own script passing, and the recorded figures
* 14_clock_trim: the late clk_qtr branch and its padding buffer taken out in the ECO, with every insertion and skew target at 12 ps or more of margin
* 15_signoff_and_drc_draws: make signoff on the trimmed layout, the worst paths per group, DRC on three draws and the hand-off views
* 16_release_bars: the release run on the layout of run 15
* 17_eco1: ECO 1 (the STATUS event flags) on the routed database of 1.0, make signoff on both releases, the ECO's release bars, DRC draws and hand-off views, and the rebuilds byte for byte
* 18_release_1_2: release 1.2, a clock gate on every macro clock pin (power 108.1 to 56.5 mW), the macro clock branches, the ingress stage-1 region, the pins frozen on 1.1's, both modes timed together in the ECO, make signoff, the release bars, DRC draws and hand-off views
* 19_release_1_3: release 1.3, the RTL of 1.2 laid out again with 656 spare cells, a 64 ps clock-path transition limit and the ECO margins recovered at their causes (scan clock arms, the ECO's shift-mode hold target, the decoder gates), make signoff, the release bars, DRC draws and hand-off views
* 20_release_1_4: release 1.4, CONTROL and the display hold as a metal-only ECO on 1.3 with 25 spares (mapping, 47 nets rerouted, masks M2 to M7 and V1 to V6), the estimate and the routed paths through used spares, make signoff with base_layers frozen, the release bars, DRC draws over the changed nets' windows, the whole workload's gating on 1.4 and the hand-off views
