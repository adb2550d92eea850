Sign-off of the trimmed layout, three DRC draws and the hand-off views
======================================================================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean clone of commit ``5c35161``. That clone rebuilt synthesis and the flow through fill and GDS in about 10 minutes, and the command judged the layout of run 14: its final DEF is byte-identical to that of run 14. The command, then every script of ours, took 76 minutes. A first call with ``--release --record`` together had stopped at once, since the command writes the record only in a run of its own, and the second call reused its build. The figures it wrote to ``runs/signoff.csv`` are committed with this record. The commits after ``5c35161`` change documents, records and two report scripts, none of which the layout or the checks read.

Verdict
-------

The command's last line::

    SIGNOFF PASS tiree_frc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================== ======== ==========================================================================
Check                    Result   Lines from the report
======================== ======== ==========================================================================
slack                    pass     36 of 36 items; setup 0.021037 ns, hold 0.003123 ns
mutants                  pass     all 30 of 30 caught, control 20 of 20; 93.3% by the design's own bench
ir                       pass     VDD 1.3307% (9.31 mV), VSS 0.80057% (5.6 mV), both at the rate buffer
drc                      pass     3 of 3 items on 306 of the die's 1530 windows; 215070 stock markers not
                                  judged
gatesim                  pass     24 of 24 items (the frame_gap run adds two)
goals                    pass     4 of 4 items, the die area 151,826 um2 against 151,830 among them
every other check        pass     as in run 13
======================== ======== ==========================================================================

Every script that the target runs after the command passed: insertion and skew, domain pairs, cells (SLVT 5.29%, utilization 62.05%), the floorplan and chain check (16 chains, 12885 flops), the divided clocks and the four-state reset on the routed netlist, scan shift (16 chains, longest 980 flops), scan exit (5 seeds) and the route figures.

Slack by mode and corner
------------------------

Sign-off figures (ps), before (run 13, layout of run 11) and after (this run, layout of run 14):

=============== ======================== ========================
Figure          Run 13 (SS / TT / FF)    Run 15 (SS / TT / FF)
=============== ======================== ========================
Setup, func     +21.1 / +92.7 / +128.6   +21.0 / +92.6 / +128.5
Hold, func      +27.1 / +16.2 / +7.7     +27.1 / +16.2 / +7.7
Setup, shift    +1652 / +1980 / +2163    +1652 / +1980 / +2163
Hold, shift     +27.1 / +16.2 / +4.5     +27.1 / +16.2 / +3.1
=============== ======================== ========================

Shift-mode hold at FF fell by 1.4 ps, on rst_n into ``u_clock_reset.rst_n_registered``. The functional hold repair now keeps 25 ps of setup on that input (run 14), and the shift-mode repair aims at 8 ps on the flow's own extraction, which reads this path about 5 ps more optimistic than the sign-off extraction. Giving the shift-mode repair a larger target on the reset inputs is what we would try next. It was not run here.

Worst paths
-----------

``python3 scripts/worst_paths.py build/signoff/tiree_frc/timing`` lists the five worst setup paths per path group at SS and the five worst hold paths at FF, in both modes, from the command's reports of this run. The limiting stage is the data path's slowest cell for setup, with the delay of its hold buffers, and the lateness of the capture clock for hold.

What the groups show, and what we would try next:

* clk_fast setup (+21.0 ps): the ingress inputs and rst_n. Each carries 78 to 102 ps of hold buffers, which the 0 ps minimum input delay calls for against a capture clock that the 5% derate puts 35 to 45 ps late. Next we would credit the sending tile's minimum clock-to-output in the ring budget, which no limit of the specification gives yet. The constraints keep the 0 ps.
* clk_half and clk_qtr setup (+226 ps and more): clock-domain hand-offs with hold buffers, and the qp adder chain of the parse stage. Nothing needs doing.
* Bounded crossings (path delay group) and ring_clk (+963 ps and more): nothing needs doing.
* Hold at FF in the functional mode (+7.7 to +10.0 ps): every group sits at the ECO's hold target of 8 ps on the flow's extraction. A larger margin needs a larger target, paid for in hold buffers on the ingress inputs.
* Shift mode: setup has over 1.6 ns. Hold at FF is lowest on the reset inputs (+3.1 ps, see above) and on register ring to bridge paths (+7.0 ps).

.. code-block:: text

   func setup at SS
   ==========  ============================================================  ==================================================  ========  ======================================================================================
   group       start                                                         end                                                 slack ps  limiting stage
   ==========  ============================================================  ==================================================  ========  ======================================================================================
   clk_fast    ing_in_data[17]                                               u_ingress_tap.stage1_data[17]$_DFF_P_               +21.0     BUFx4_ASAP7_75t_R 64 ps (rebuffer1064), hold buffers 78 ps
   clk_fast    ing_in_data[29]                                               u_ingress_tap.stage1_data[29]$_DFF_P_               +22.1     BUFx2_ASAP7_75t_R 57 ps (rebuffer1077), hold buffers 81 ps
   clk_fast    ing_in_data[7]                                                u_ingress_tap.stage1_data[7]$_DFF_P_                +22.9     BUFx2_ASAP7_75t_R 57 ps (rebuffer1085), hold buffers 80 ps
   clk_fast    ing_in_data[4]                                                u_ingress_tap.stage1_data[4]$_DFF_P_                +24.8     BUFx2_ASAP7_75t_R 55 ps (rebuffer1082), hold buffers 80 ps
   clk_fast    rst_n                                                         u_clock_reset.rst_fast$_DFF_P_                      +25.8     BUFx4_ASAP7_75t_R 39 ps (hold24411), hold buffers 102 ps
   clk_half    u_write_packer.word_toggle$_DFFE_PP_                          u_write_ecc.input_data[50]$_DFFE_PP_                +245.8    SDFHx1_ASAP7_75t_L 58 ps (u_write_packer.word_toggle$_DFFE_PP_), hold buffers 159 ps
   clk_half    u_write_packer.word_toggle$_DFFE_PP_                          u_write_ecc.input_data[49]$_DFFE_PP_                +246.2    SDFHx1_ASAP7_75t_L 58 ps (u_write_packer.word_toggle$_DFFE_PP_), hold buffers 158 ps
   clk_half    u_write_packer.word_toggle$_DFFE_PP_                          u_write_ecc.input_data[62]$_DFFE_PP_                +246.2    SDFHx1_ASAP7_75t_L 58 ps (u_write_packer.word_toggle$_DFFE_PP_), hold buffers 158 ps
   clk_half    u_write_packer.word_toggle$_DFFE_PP_                          u_write_ecc.input_data[53]$_DFFE_PP_                +246.5    SDFHx1_ASAP7_75t_L 58 ps (u_write_packer.word_toggle$_DFFE_PP_), hold buffers 159 ps
   clk_half    u_write_packer.word_toggle$_DFFE_PP_                          u_write_ecc.input_data[46]$_DFFE_PP_                +246.5    SDFHx1_ASAP7_75t_L 58 ps (u_write_packer.word_toggle$_DFFE_PP_), hold buffers 158 ps
   clk_qtr     u_clock_reset.rst_n_registered$_DFF_P_                        u_clock_reset.rst_qtr$_DFF_P_                       +226.0    SDFHx1_ASAP7_75t_L 61 ps (u_clock_reset.rst_n_registered$_DFF_P_), hold buffers 192 ps
   clk_qtr     u_slice_decoder.u_parse.u_y_substream.read_slot[1]$_DFFE_PP_  u_slice_decoder.u_parse.qp[0]$_DFFE_PP_             +308.6    FAx1_ASAP7_75t_SL 111 ps (_089000_)
   clk_qtr     u_slice_decoder.u_parse.u_y_substream.read_slot[1]$_DFFE_PP_  u_slice_decoder.u_parse.qp[1]$_DFFE_PP_             +313.5    FAx1_ASAP7_75t_SL 111 ps (_089000_)
   clk_qtr     u_slice_decoder.u_parse.u_y_substream.read_slot[1]$_DFFE_PP_  u_slice_decoder.u_parse.qp[2]$_DFFE_PP_             +332.2    FAx1_ASAP7_75t_SL 111 ps (_089000_)
   clk_qtr     u_slice_decoder.u_reconstruct.phase[1]$_DFFE_PP_              u_slice_decoder.u_reconstruct.partial[0]$_DFFE_PP_  +335.7    SDFHx1_ASAP7_75t_L 80 ps (u_slice_decoder.u_reconstruct.phase[1]$_DFFE_PP_)
   path delay  u_clock_reset.rst_fast$_DFF_P_                                u_reg_ring.u_functional_reset_sync.meta$_DFF_P_     +962.8    SDFHx1_ASAP7_75t_L 61 ps (u_clock_reset.rst_fast$_DFF_P_)
   path delay  u_reg_ring.status_acknowledge$_DFFE_PP_                       u_reg_bridge.u_status_ack_sync.meta$_DFF_P_         +1141.1   SDFHx1_ASAP7_75t_L 77 ps (u_reg_ring.status_acknowledge$_DFFE_PP_), hold buffers 69 ps
   path delay  u_reg_ring.commit_request$_DFFE_PP_                           u_reg_bridge.u_commit_request_sync.meta$_DFF_P_     +1145.3   SDFHx1_ASAP7_75t_L 72 ps (u_reg_ring.commit_request$_DFFE_PP_), hold buffers 69 ps
   path delay  u_reg_ring.inject_request$_DFFE_PP_                           u_reg_bridge.u_inject_request_sync.meta$_DFF_P_     +1153.9   SDFHx1_ASAP7_75t_L 70 ps (u_reg_ring.inject_request$_DFFE_PP_), hold buffers 27 ps
   path delay  u_reg_bridge.status_request$_DFFE_PP_                         u_reg_ring.u_status_request_sync.meta$_DFF_P_       +1198.8   SDFHx1_ASAP7_75t_L 70 ps (u_reg_bridge.status_request$_DFFE_PP_)
   ring_clk    reg_in_data[3]                                                u_reg_ring.staged_pps[10]$_DFFE_PP_                 +1695.6   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ring_clk    reg_in_data[3]                                                u_reg_ring.staged_pps[20]$_DFFE_PP_                 +1695.8   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ring_clk    reg_in_data[3]                                                u_reg_ring.staged_pps[12]$_DFFE_PP_                 +1696.2   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ring_clk    reg_in_data[3]                                                u_reg_ring.staged_pps[13]$_DFFE_PP_                 +1696.4   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ring_clk    reg_in_data[3]                                                u_reg_ring.staged_pps[11]$_DFFE_PP_                 +1696.5   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ==========  ============================================================  ==================================================  ========  ======================================================================================

   func hold at FF
   ========  ===========================================================  =========================================================  ========  ===================================
   group     start                                                        end                                                        slack ps  limiting stage
   ========  ===========================================================  =========================================================  ========  ===================================
   clk_fast  rst_n                                                        u_clock_reset.rst_n_registered$_DFF_P_                     +7.7      capture clock 39 ps late, 6 stages
   clk_fast  u_write_packer.assembly[120]$_DFFE_PP_                       u_write_packer.word_data[106]$_DFFE_PP_                    +9.0      capture clock 30 ps late, 2 stages
   clk_fast  u_buffer_control.u_progress.sample_line_period[1]$_DFFE_PP_  u_buffer_control.u_progress.sample_row_lines[1]$_DFFE_PP_  +9.7      capture clock 32 ps late, 2 stages
   clk_fast  u_write_packer.word_data[120]$_DFFE_PP_                      u_write_packer.word_data[97]$_DFFE_PP_                     +9.9      capture clock 30 ps late, 2 stages
   clk_fast  u_write_packer.assembly[135]$_DFFE_PP_                       u_write_packer.assembly[133]$_DFFE_PP_                     +9.9      capture clock 31 ps late, 2 stages
   clk_half  u_write_ecc.head_data[221]$_DFFE_PP_                         u_frame_store.g_buffer[1].g_slice[5].u_sram.u_macro        +8.1      capture clock 11 ps late, 16 stages
   clk_half  u_write_ecc.head_data[66]$_DFFE_PP_                          u_frame_store.g_buffer[0].g_slice[1].u_sram.u_macro        +8.7      capture clock 11 ps late, 15 stages
   clk_half  u_read_path.decode_data[242]$_DFFE_PP_                       u_read_path.decode_data[252]$_DFFE_PP_                     +8.7      capture clock 11 ps late, 13 stages
   clk_half  u_buffer_control.u_state.line_pps[52]$_DFFE_PP_              u_buffer_control.u_state.copy[1][53]$_DFFE_PP_             +8.9      capture clock 11 ps late, 13 stages
   clk_half  u_reg_bridge.active_pps[51]$_DFFE_PP_                        u_buffer_control.u_state.copy[0][51]$_DFFE_PP_             +9.1      capture clock 11 ps late, 13 stages
   clk_qtr   u_slice_decoder.u_fetch.window[72]$_DFF_P_                   u_slice_decoder.u_fetch.window[8]$_DFF_P_                  +8.8      capture clock 10 ps late, 13 stages
   clk_qtr   u_slice_decoder.u_reconstruct.partial[48]$_DFFE_PP_          u_slice_decoder.u_reconstruct.partial[25]$_DFFE_PP_        +9.3      capture clock 10 ps late, 14 stages
   clk_qtr   u_slice_decoder.u_parse.luma_residual[9]$_DFFE_PP_           u_slice_decoder.u_parse.luma_residual[10]$_DFFE_PP_        +9.4      capture clock 10 ps late, 13 stages
   clk_qtr   u_slice_decoder.u_previous_line.position[49][9]$_DFFE_PP_    u_slice_decoder.u_previous_line.position[52][9]$_DFFE_PP_  +9.7      capture clock 10 ps late, 13 stages
   clk_qtr   u_slice_decoder.u_reconstruct.recent[0][5]$_DFFE_PP_         u_slice_decoder.u_history.entry[0][3]$_DFFE_PP_            +10.0     capture clock 10 ps late, 14 stages
   ring_clk  u_reg_ring.commit_pps[110]$_DFFE_PP_                         u_reg_ring.commit_pps[213]$_DFFE_PP_                       +9.2      capture clock 29 ps late, 2 stages
   ring_clk  u_reg_ring.commit_pps[131]$_DFFE_PP_                         u_reg_ring.commit_pps[183]$_DFFE_PP_                       +9.3      capture clock 29 ps late, 2 stages
   ring_clk  u_reg_ring.commit_pps[100]$_DFFE_PP_                         u_reg_ring.commit_pps[180]$_DFFE_PP_                       +9.4      capture clock 29 ps late, 2 stages
   ring_clk  u_reg_ring.commit_pps[118]$_DFFE_PP_                         u_reg_ring.commit_pps[101]$_DFFE_PP_                       +9.7      capture clock 29 ps late, 2 stages
   ring_clk  u_reg_ring.commit_pps[140]$_DFFE_PP_                         u_reg_ring.staged_pps[154]$_DFFE_PP_                       +9.7      capture clock 29 ps late, 2 stages
   ========  ===========================================================  =========================================================  ========  ===================================

   shift setup at SS
   ==========  ==============  ===================================  ========  =========================================
   group       start           end                                  slack ps  limiting stage
   ==========  ==============  ===================================  ========  =========================================
   path delay  tile_column[2]  u_line_buffer.u_macro                +1651.9   BUFx5_ASAP7_75t_R 125 ps (load_slew12254)
   path delay  tile_column[2]  u_pixel_ring.stage2_insert$_DFF_P_   +1724.3   BUFx5_ASAP7_75t_R 125 ps (load_slew12254)
   path delay  tile_column[3]  u_reg_ring.reg_out_data[4]$_DFF_P_   +1743.8   OR2x4_ASAP7_75t_R 99 ps (_055788_)
   path delay  tile_column[3]  u_reg_ring.reg_out_data[5]$_DFF_P_   +1758.2   OR2x4_ASAP7_75t_R 99 ps (_055788_)
   path delay  tile_column[3]  u_reg_ring.reg_out_data[31]$_DFF_P_  +1758.5   AND4x2_ASAP7_75t_R 104 ps (_055729_)
   scan_clk    reg_in_data[3]  u_reg_ring.staged_pps[10]$_DFFE_PP_  +1683.7   FAx1_ASAP7_75t_R 124 ps (_069632_)
   scan_clk    reg_in_data[3]  u_reg_ring.staged_pps[20]$_DFFE_PP_  +1683.9   FAx1_ASAP7_75t_R 124 ps (_069632_)
   scan_clk    reg_in_data[3]  u_reg_ring.staged_pps[12]$_DFFE_PP_  +1684.3   FAx1_ASAP7_75t_R 124 ps (_069632_)
   scan_clk    reg_in_data[3]  u_reg_ring.staged_pps[13]$_DFFE_PP_  +1684.5   FAx1_ASAP7_75t_R 124 ps (_069632_)
   scan_clk    reg_in_data[3]  u_reg_ring.staged_pps[11]$_DFFE_PP_  +1684.6   FAx1_ASAP7_75t_R 124 ps (_069632_)
   ==========  ==============  ===================================  ========  =========================================

   shift hold at FF
   ========  ========================================  ======================================  ========  ==================================
   group     start                                     end                                     slack ps  limiting stage
   ========  ========================================  ======================================  ========  ==================================
   scan_clk  rst_n                                     u_clock_reset.rst_n_registered$_DFF_P_  +3.1      capture clock 44 ps late, 6 stages
   scan_clk  rst_n                                     u_clock_reset.rst_fast$_DFF_P_          +5.9      capture clock 44 ps late, 7 stages
   scan_clk  u_reg_ring.commit_pps[75]$_DFFE_PP_       u_reg_bridge.active_pps[75]$_DFFE_PP_   +7.0      capture clock 57 ps late, 4 stages
   scan_clk  u_slice_decoder.latency_max[2]$_DFFE_PP_  u_reg_bridge.status_data[98]$_DFFE_PP_  +7.1      capture clock 44 ps late, 4 stages
   scan_clk  u_slice_decoder.latency_max[1]$_DFFE_PP_  u_reg_bridge.status_data[97]$_DFFE_PP_  +7.7      capture clock 44 ps late, 4 stages
   ========  ========================================  ======================================  ========  ==================================


DRC on three draws
------------------

The command's drc judges a sample of the die's 1,530 windows of about 10 um, weighted to the logic band. Besides this run's default draw, ``signoff run signoff/tiree_frc.toml --only drc --seed N`` ran for seeds 2 and 3, each with its own ``--out``, on the same final GDS (SHA-256 ``1ac40eb5...``). ``scripts/drc_windows.py`` places each judged window on the die's grid:

========== ======= ================== =============== ============== ===================
Draw       Result  Windows judged     Not in an       Judged markers Stock markers, not
                                      earlier draw                   judged
========== ======= ================== =============== ============== ===================
seed 1     pass    306 (304 placed)   304             0              215,070
seed 2     pass    306 (305 placed)   102             0              210,745
seed 3     pass    306                56              0              213,400
========== ======= ================== =============== ============== ===================

Over the three draws, 462 distinct windows were judged, with no marker. Our script placed two windows of the first draw and one of the second on a window already counted, all at the die's south edge, so the true count may be up to three higher. The other 1,068 windows lie mostly over the frame store macros, which are black boxes in the GDS. They were not run through the deck. Seeds 2 and 3 took 80 and 82 minutes, run side by side.

Hand-off views
--------------

``make handoff`` on a second clean checkout of ``5c35161``, given the final layout of the sign-off clone, at 2 threads, passed every check:

.. code-block:: text

   CHECK PASS (stream: the flow's merged stream, holding the final DEF's cells and outline)
   Verdict: EQUIVALENT (exit 0) ... the hand-off netlist against the RTL
   CHECK PASS (netlists: same cells and signal connections)
   CHECK PASS (abstract: 324 pins match the DEF, obstructions on M1 M2 M3 M4 M5 M6 M7)
   CHECK PASS (SS: largest difference 13.43 ps, at most 49% of its port's tolerance)
   CHECK PASS (TT: largest difference 6.57 ps, at most 48% of its port's tolerance)
   CHECK PASS (FF: largest difference 4.30 ps, at most 32% of its port's tolerance)
   CHECK PASS (SPEF: one extraction for every corner, covering every connected net)
   CHECK PASS (SDC build/handoff/sdc/tiree_frc_func.sdc: stands alone, every object matched, same constraints and slacks)
   CHECK PASS (SDC build/handoff/sdc/tiree_frc_shift.sdc: stands alone, every object matched, same constraints and slacks)

The Liberty model's largest difference from the flat routed timing is 13.4 ps at SS, on reg_in_data[20] of ring_clk, whose tolerance is 50 ps. Each check was seen to fail on a damaged copy: a pin moved one track and a pin deleted in the LEF, the keep-out covered on M2, an arc removed from the SS model, a net dropped from a SPEF, a clock removed from an SDC and a helper sourced into it, a netlist with one inverter input rewired, and a stale GDS.

What this run did not cover
---------------------------

* The SRAM macros have typical views only, so the slack of paths through them and the IR figures are estimates.
* Windows of the die outside the three draws were not run through the DRC deck.
* The release bars are in run 16, which passed on the same layout.
