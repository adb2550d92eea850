First full sign-off run
=======================

The sign-off command ran in full (``signoff run signoff/tiree_frc.toml -j 6``) on the layout that the landing check of run 06 built from a clean checkout, with its GDS merged by ``make gds``. It took about 40 minutes and 28 GB.

======================= ========= ==============================================================================
Check                   Result    Lines from the report
======================= ========= ==============================================================================
lock, design, size      pass
structure, equiv        pass
bench, coverage         pass      coverage 3 of 3 items
crossings               fail      14368 crossings with no [[crossing]] entry
grid, lvs, macros       pass      lvs 7 of 7 items
power, parasitics       pass
electrical, corners     pass
slack                   fail      setup/func/SS -2.6 ps, ing_in_data[27] to u_ingress_tap.stage1_data[27];
                                  hold/shift/FF -1.3 ps, reg_in_column[1] to u_reg_ring.reg_out_column[1]
placement               pass
gatesim                 fail      synth/test=registers: DECODE_CYCLES after reset reads d66be6b2, expected 0
ir                      fail      drop/VSS 2.82% (19.7 mV) at u_rate_buffer.u_macro, limit 2%
constrained, clocks     pass
sdc, exceptions         pass
routing, rtl            pass      rtl 7 of 7 items
======================= ========= ==============================================================================

Causes and what followed:

* Slack. The flow's own extraction read a few picoseconds better than the sign-off run on the ingress inputs and the register ring ports. Placement repair now keeps 30 ps of setup margin and the ECO repairs to 15 ps of setup and 8 ps of hold. A sign-off check of slack, clocks and electrical rules on the layout built with these settings read +19.0 ps of setup and +3.9 ps of shift-mode hold.
* Crossings. The configuration does not list the ring_clk crossings yet. They are the bridge's request and acknowledge synchronizers, the buses held while a request is up, ring_rst_n into its synchronizer and the static tile_column strap.
* Gate simulation. From a random start the register ring takes a status snapshot while the functional domains are still in reset and clk_half is stopped, so a read right after reset returns that snapshot. The interface gives 0 as the register's reset value, so this is a design fault to mend.
* IR drop. VSS drops 2.8% at the rate buffer macro, which sits in the band away from the M9 feed points.

The checks that had not reported when this record was written (drc, mutants, goals, faults, record) are not claimed here.
