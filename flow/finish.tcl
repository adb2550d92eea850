source flow/settings.tcl
load_clocked_stage 8_eco
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# FILL
# Plain fillers only: the decap cells carry M1 that can break spacing to routed wires.
filler_placement -prefix FILLER_ $fill_cells
check_placement

# Every site of every row must hold a cell, so the cell area in the rows has to equal the row area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set taps 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[$master getName] eq $tap_master} {
    incr taps
  } elseif {[$master getName] ni $fill_cells && ![$master isBlock]} {
    incr cells
  }
}
set empty [expr {($row_area - $cell_area) / pow([$block getDbUnitsPerMicron], 2)}]
if {abs($empty) > 1e-3} {
  error [format "fill: %.3f um2 of the rows hold no cell" $empty]
}
puts "fill: every row is filled, $taps taps kept, $cells cells besides fill and taps"

# SUPPLIES
global_connect

# The platform gives M8 and M9 no resistance, which the grid check needs.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL CHECKS
drt::check_drc -output_file $flow_dir/9_final_drc.rpt
report_violations "final" $flow_dir/9_final_drc.rpt
report_routed_length "final"
report_design_area

save_stage 9_final
write_verilog -remove_cells [concat $tap_master $fill_cells] $flow_dir/9_final.v

# TIMING ON EXTRACTED WIRES
read_extracted 9_final
report_clock_skew
report_insertion "final"
report_corner_slacks "final"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SHIFT MODE
read_sdc -mode shift $::env(SDC_SHIFT)
report_corner_slacks "final shift"
