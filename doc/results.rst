Results of tiree_frc
====================

These are the two results that the block owes beside its sign-off: the timing between its synchronous clock domains, and the behaviour of the on-block dividers. Both come from the final layout of run 15, built from a clean checkout of commit ``5c35161``. The flow that builds it was last changed in commit ``df4c5b4``, and later commits rebuild the same layout byte for byte.

Slack and skew between domains
------------------------------

clk_fast, clk_half and clk_qtr are synchronous. clk_half and clk_qtr are divided from clk_fast on the block, and all three are timed together. The table gives each ordered pair of launch and capture domain in the functional mode.

* Setup is the worst slack at SS, and hold the worst slack at FF and at SS, over every timed path of the pair. Ports and clock gate enables are included.
* Skew is the capture clock arrival less the launch clock arrival, at SS. It is taken over the register and macro clock pins that a path joins. The specification limits it to 60 ps within a domain and between clk_half and clk_qtr.
* Endpoints counts the timed endpoints of the pair. Pairs counts the launch and capture pins that are joined by a path.

All figures in ps.

========= ========= ========= ========= ========= ========= ========= ========= =========
Launch    Capture   Endpoints Pairs     Setup SS  Hold FF   Hold SS   Skew min  Skew max
========= ========= ========= ========= ========= ========= ========= ========= =========
clk_fast  clk_fast  2,082     12,118    +19.8     +9.6      +32.8     -6.7      +5.6
clk_fast  clk_half  357       805       +241.7    +27.0     +75.8     +47.3     +60.6
clk_fast  clk_qtr   1         5         +231.0    +52.8     +132.3    +72.0     +72.0
clk_half  clk_fast  142       372       +168.9    +45.6     +101.9    -55.4     -48.6
clk_half  clk_half  11,112    159,912   +286.6    +9.0      +26.9     -21.3     +27.5
clk_half  clk_qtr   454       634       +385.9    +41.6     +126.8    +17.5     +34.0
clk_qtr   clk_fast  2         2         +357.0    +70.8     +147.5    -70.9     -70.4
clk_qtr   clk_half  94        838       +505.5    +39.9     +85.8     -27.3     -23.1
clk_qtr   clk_qtr   11,524    677,287   +269.9    +9.3      +32.0     -12.2     +12.1
========= ========= ========= ========= ========= ========= ========= ========= =========

The figures come from our own script (``scripts/report_domains.tcl``, run by ``make report-domains``), with one corner's libraries in each session and the flow's extraction of the final layout. The sign-off command extracts the layout itself, and its worst slack per clock, listed in run 15, is not split by launch domain.

Between clk_fast and a divided clock the skew has no limit of its own. The divided trees start at the divider, which is clocked from the clk_fast root, so their registers sit 50 to 70 ps behind clk_fast's. The setup and hold slacks of those pairs carry that skew.

Release 1.1
~~~~~~~~~~~

ECO 1 changed only register ring logic on ring_clk, so no path between the synchronous domains changed. Its layout gives these figures, by the same script on the layout of run 17 (``make eco1-signoff-scripts``):

========= ========= ========= ========= ========= ========= ========= ========= =========
Launch    Capture   Endpoints Pairs     Setup SS  Hold FF   Hold SS   Skew min  Skew max
========= ========= ========= ========= ========= ========= ========= ========= =========
clk_fast  clk_fast  2,082     12,118    +19.7     +9.6      +32.8     -6.7      +5.6
clk_fast  clk_half  357       805       +242.0    +27.0     +75.6     +47.5     +60.7
clk_fast  clk_qtr   1         5         +230.0    +52.7     +132.2    +72.0     +72.1
clk_half  clk_fast  142       372       +168.7    +45.7     +102.1    -55.5     -48.8
clk_half  clk_half  11,112    159,912   +286.9    +9.0      +26.9     -21.3     +27.5
clk_half  clk_qtr   454       634       +385.8    +41.6     +126.9    +17.3     +34.0
clk_qtr   clk_fast  2         2         +356.8    +70.9     +147.6    -71.0     -70.5
clk_qtr   clk_half  94        838       +505.5    +39.8     +86.1     -27.3     -23.0
clk_qtr   clk_qtr   11,524    677,287   +268.6    +9.3      +32.0     -12.4     +12.1
========= ========= ========= ========= ========= ========= ========= ========= =========

The divided-clock and reset simulation of the next section also passed on the ECO's routed netlist (``make eco1-sims``, five seeds), with the same edges.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a new layout (macro clock gates, run 18). The same script on its release layout, from the clean checkout of commit ``74ca3a5`` that ``make signoff`` judged (the layout of release 1.2, commit ``674a808``):

========= ========= ========= ========= ========= ========= ========= ========= =========
Launch    Capture   Endpoints Pairs     Setup SS  Hold FF   Hold SS   Skew min  Skew max
========= ========= ========= ========= ========= ========= ========= ========= =========
clk_fast  clk_fast  2,082     12,116    +10.7     +9.3      +29.7     -10.3     +6.9
clk_fast  clk_half  357       805       +101.6    +30.4     +90.4     +42.2     +56.4
clk_fast  clk_qtr   1         5         +236.3    +49.3     +133.7    +73.2     +75.6
clk_half  clk_fast  142       372       +149.3    +52.4     +116.0    -50.3     -44.2
clk_half  clk_half  11,137    159,903   +163.1    +9.0      +27.8     -28.1     +26.7
clk_half  clk_qtr   455       634       +406.9    +31.3     +101.2    +6.5      +36.9
clk_qtr   clk_fast  2         2         +333.0    +61.1     +126.5    -79.4     -75.2
clk_qtr   clk_half  94        838       +513.9    +28.8     +64.8     -33.2     -14.7
clk_qtr   clk_qtr   11,527    677,347   +159.6    +9.4      +31.8     -29.7     +29.9
========= ========= ========= ========= ========= ========= ========= ========= =========

The clk_half pairs now include the 24 frame store gates and the rate buffer's write gate, whose enables are timed by the gates' setup checks at their earlier clock. The worst gate enable has +388.1 ps of setup at SS (frame store buffer A, slice 0; +401.9 ps on the first layout). clk_fast to clk_half setup is +101.6 ps against +241.7 ps in 1.0, and within clk_half +163.1 ps against +286.6 ps, on paths that the new placement laid out afresh. Both worst paths end at registers, not at a gate (the packer's word toggle into the SEC-DED encoder's input, and buffer control's multiplier into its accept flag). The worst clk_fast setup of this table, +10.7 ps, is an ingress input in the flow's extraction; sign-off's worst is rst_n at +5.0 ps. The divided clocks and the reset sequence passed the simulation of the next section on the routed netlist of 1.2 too (``make signoff``, five seeds).

Release 1.3
~~~~~~~~~~~

Release 1.3 lays out the RTL of 1.2 again with spare cells (run 19). The same script on its release layout, from the clean checkout of commit ``da01fd2`` that ``make signoff`` judged:

========= ========= ========= ========= ========= ========= ========= ========= =========
Launch    Capture   Endpoints Pairs     Setup SS  Hold FF   Hold SS   Skew min  Skew max
========= ========= ========= ========= ========= ========= ========= ========= =========
clk_fast  clk_fast  2,086     12,120    +19.3     +13.0     +32.0     -8.3      +7.7
clk_fast  clk_half  357       805       +207.6    +26.5     +76.0     +34.4     +58.0
clk_fast  clk_qtr   1         5         +295.1    +34.6     +97.0     +79.5     +81.3
clk_half  clk_fast  142       372       +152.1    +51.4     +121.4    -41.1     -37.4
clk_half  clk_half  11,160    159,926   +324.1    +13.0     +36.4     -29.0     +25.3
clk_half  clk_qtr   455       634       +510.0    +30.6     +107.9    +28.0     +39.9
clk_qtr   clk_fast  2         2         +381.9    +61.9     +130.6    -81.6     -80.5
clk_qtr   clk_half  94        838       +425.9    +45.2     +104.9    -40.4     -24.2
clk_qtr   clk_qtr   11,535    677,355   +259.0    +13.0     +34.6     -18.3     +17.5
========= ========= ========= ========= ========= ========= ========= ========= =========

The ECO now repairs shift-mode hold to 13 ps in the flow's timer with the functional scenes loaded, so functional hold ends under 13 ps were padded too, and three pairs bottom out at +13.0 ps at FF. The worst clk_fast setup is an ingress input (+19.3 ps here, +19.2 ps at sign-off). clk_half to clk_qtr skew on shared paths is +28.0 to +39.9 ps (1.2: +6.5 to +36.9 ps), within its 60 ps limit; the change was not traced path by path. The divided clocks and the reset sequence passed the simulation of the next section on the routed netlist of 1.3 as well (``make signoff``, five seeds).

Divided clocks
--------------

The divided clocks were simulated on the routed netlist by ``make divided-clocks``, for five seeds, each from its own random two-state start state. The run is zero-delay: cell timing is off and no SDF is annotated. It therefore shows the logic of the divider and of the reset sequence, not insertion delay or skew, which the timing above covers. Each seed applies rst_n at power-up, again while the clocks run, and once more after a scan session that ends with ring_rst_n held low for four ring_clk edges before the rst_n pulse.

In every seed and case, clk_half rises on clk_fast edges 2, 4, 6 and so on, and clk_qtr on edges 2, 6, 10 and so on, counted from the rst_n release. The functional domains leave reset on edge 34. The command writes this excerpt:

.. include:: results/divided_clocks.txt
   :literal:

.. figure:: images/divided_clocks.svg
   :width: 600

   Generated by ``scripts/draw_divided_clocks.py`` from the first seed's waveform of ``make divided-clocks``.
