# CLOCKS

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 100 [get_clocks scan_clk]  ;# 1% of the period for the tester's jitter
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Clock-path transition (specification, Clock-path transition)
set_max_transition -clock_path 64 [all_clocks]

# MODE

# Shift mode: every root scan mux selects scan_clk and the divider is held. Scan flops take scan
# data and the clock gates are forced open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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

# SCAN_CLK PORTS

# Budgets count from the mean clock arrival at the port registers. Before the tree that is the
# ideal clock edge, so the flow reads this file again after clock tree synthesis with
# ::clock_tree_built set to 1. set_load and case analysis must stay ahead of this point.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Scan chains. The chip's scan distribution and the tester take half of the 10 ns shift cycle.
set_input_delay {*}$outside -max 5000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 5000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# Functional ports. Neighbouring tiles shift on the same scan_clk edge, so these ports move with
# their flops and get the same half cycle as the chains.
set functional_inputs [get_ports {ing_in_* pix_in_* fsync_* reg_in_* rst_n}]
set functional_outputs [get_ports {ing_out_* pix_out_* reg_out_*}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# ASYNCHRONOUS AND STATIC INPUTS

# ring_rst_n enters only its two-flop synchronizer, which scan_clk clocks here. It keeps its
# functional bound, and its hold check is dropped because the input is asynchronous.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# tile_column is tied at the chip edge and never changes while a clock runs, so it keeps its
# functional bound and has no hold check.
set_max_delay 2721 -ignore_clock_latency -from [get_ports tile_column]
set_false_path -hold -from [get_ports tile_column]
