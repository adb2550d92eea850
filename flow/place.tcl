source flow/settings.tcl
load_stage 4_2_spares
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
detailed_placement
estimate_parasitics -placement
report_clock_slacks "repair design"

repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_slacks "placed"
report_utilization "placed"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_place
write_verilog -remove_cells [list $tap_master] $flow_dir/4_place.v
