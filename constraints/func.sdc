# CLOCKS

# 1.47 GHz is 680.27 ps. The period is rounded down to 680.25 ps so that the divided clocks
# (1360.5 and 2721 ps) stay within their own limits, which were rounded from the same frequency.
create_clock -name clk_fast -period 680.25 [get_ports clk_fast]

# The divided clocks are defined on the scan mux outputs after the divider, because the tree builder
# fails on a generated clock placed on the divider register's own output. Both rise with clk_fast.
create_generated_clock -name clk_half -source [get_ports clk_fast] -divide_by 2 \
    [get_pins u_clock_reset.u_mux_half.u_cell/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_fast] -divide_by 4 \
    [get_pins u_clock_reset.u_mux_qtr.u_cell/Y]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 20 [get_clocks clk_fast]
set_clock_uncertainty -setup 40 [get_clocks clk_half]
set_clock_uncertainty -setup 80 [get_clocks clk_qtr]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]  ;# 1% of the period for the chip's jitter
set_clock_uncertainty -hold 10 [all_clocks]

# Setup uncertainty between the synchronous clocks follows the capturing clock
foreach launch {clk_fast clk_half clk_qtr} {
    foreach {capture setup} {clk_fast 20 clk_half 40 clk_qtr 80} {
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup $setup
        set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold 10
    }
}

# Clock-path transition (specification, Clock-path transition)
set_max_transition -clock_path 64 [all_clocks]

# MODE

# Functional mode: every root scan mux passes its functional clock, and scan flops and clock gates
# take their functional inputs.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The macros' Liberty has a typical view only, so they get twice the usual derate.
foreach macro {fakeram7_2048x39 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS

# Ring inputs are driven by the west tile's output buffers (BUFx4f)
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {ing_in_* pix_in_*}]

# South inputs are driven by the chip's repeaters, the same class of buffer
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y \
    [get_ports {reg_in_* fsync_* rst_n ring_rst_n tile_column scan_mode scan_en scan_in}]

# Clock pins are driven by the chip's clock buffers, taken as no stronger than BUFx4f
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {clk_fast ring_clk scan_clk}]

# Ring outputs see the east tile's input buffer (BUFx4f, 0.95 fF) and about 20 um of wire at 0.17 fF/um
set_load 5 [get_ports {ing_out_* pix_out_*}]

# South outputs see a chip repeater (BUFx4f) and about 50 um of wire
set_load 10 [get_ports {reg_out_* scan_out}]

# CLK_FAST PORTS

# Budgets count from the mean clock arrival at the port registers. Before the tree that is the
# ideal clock edge, so the flow reads this file again after clock tree synthesis with
# ::clock_tree_built set to 1. set_load and case analysis must stay ahead of this point.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_fast]

# Ingress ring. The west tile's stage 3 and our stage 1 form one clk_fast path, so each side keeps
# its own 272 ps and the delay outside is 680 - 272 = 408 ps.
set_input_delay {*}$outside -max 408 [get_ports ing_in_*]
set_input_delay {*}$outside -min 0 [get_ports ing_in_*]
set_output_delay {*}$outside -max 408 [get_ports ing_out_*]
set_output_delay {*}$outside -min 0 [get_ports ing_out_*]

# Functional reset. rst_n reaches every tile and the sequencer on one clk_fast edge and sets the divider
# phase, so it is timed like a ring input and never synchronized. It leaves a chip register next to
# the tile, so it gets the ingress ring's 272 ps share of the cycle.
set_input_delay {*}$outside -max 408 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# CLK_QTR PORTS

set outside [at_mean_arrival clk_qtr]

# Pixel ring. As on the ingress ring, each side keeps 1090 ps of the 2721 ps cycle.
set_input_delay {*}$outside -max 1631 [get_ports pix_in_*]
set_input_delay {*}$outside -min 0 [get_ports pix_in_*]
set_output_delay {*}$outside -max 1631 [get_ports pix_out_*]
set_output_delay {*}$outside -min 0 [get_ports pix_out_*]

# Frame sync
set_input_delay {*}$outside -max 1450 [get_ports fsync_*]
set_input_delay {*}$outside -min 0 [get_ports fsync_*]

# RING_CLK PORTS

set outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay {*}$outside -max 5000 [get_ports reg_in_*]
set_input_delay {*}$outside -min 0 [get_ports reg_in_*]
set_output_delay {*}$outside -max 5000 [get_ports reg_out_*]
set_output_delay {*}$outside -min 0 [get_ports reg_out_*]

# ring_rst_n is asynchronous and enters only the two-flop synchronizer on ring_clk. Its bound, the
# register ring's own share of a ring_clk period, keeps the wire buffered. A hold check has no
# meaning for an asynchronous input, so it is dropped.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# RING_CLK AND CLK_HALF CROSSINGS

# The register bridge passes each request and acknowledge through a two-flop synchronizer, and the
# commit set, the injection bits and the status snapshot are held while the request is up. Each held
# bus is launched with or before its request and loaded at least two receiving edges after the
# request reaches the first stage, so a bound of two clk_half periods keeps it settled in time.
set_max_delay 2721 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_half]
set_max_delay 2721 -ignore_clock_latency -from [get_clocks clk_half] -to [get_clocks ring_clk]

# The synchronizer inputs get one clk_half period, so that the first stage sees a request within
# one receiving cycle and its input net stays short.
set_max_delay 1360 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_pins u_reg_bridge.*.meta*/D]
set_max_delay 1360 -ignore_clock_latency -from [get_clocks clk_half] -to [get_pins u_reg_ring.*.meta*/D]

# The functional side's reset level (rst_fast, a clk_fast register) enters a two-flop synchronizer
# on ring_clk, which holds the status handshake idle while clk_half may be stopped. It is bounded
# like the synchronizer inputs above. No other path runs from clk_fast to ring_clk.
set_max_delay 1360 -ignore_clock_latency -from [get_clocks clk_fast] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk_fast] -to [get_clocks ring_clk]

# Hold has no meaning between unrelated clocks. Clock groups are not used, because they would also
# drop the bounds above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_half]
set_false_path -hold -from [get_clocks clk_half] -to [get_clocks ring_clk]

# STRAPS

# tile_column is tied at the chip edge and settles before rst_n is released, so it has no clock and
# its hold check is dropped. One clk_qtr period keeps its nets buffered and leaves room for the pixel
# ring's slot arithmetic.
set_max_delay 2721 -ignore_clock_latency -from [get_ports tile_column]
set_false_path -hold -from [get_ports tile_column]

# SCAN PORTS

# While scan_en is low, scan_in reaches only deselected scan inputs and nothing outside reads
# scan_out, so neither has a clock here. They keep the half scan_clk period that shift mode gives
# them as a plain bound, and no hold check. The chains are stitched after placement, and until then
# these ports have no paths for the bounds to match.
if {[llength [get_pins -quiet -of_objects [get_nets -quiet {scan_in[*]}]]] > 0} {
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in]
    set_false_path -hold -from [get_ports scan_in]
    set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out]
    set_false_path -hold -to [get_ports scan_out]
}
