source flow/settings.tcl

set out_dir  $::env(HANDOFF_DIR)
set database $::env(HANDOFF_DB)
if {![file exists $database]} {
  error "missing $database"
}
read_db $database
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# A master without a signal pin (tap, filler, decap) carries nothing that the netlist can see.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
if {$tap_master ni $physical} {
  error "the tap cell $tap_master is not among the physical-only masters ($physical)"
}
puts "physical-only masters: [join [lsort $physical] {, }]"

# NETLISTS
file mkdir $out_dir/netlist
write_verilog -remove_cells $physical $out_dir/netlist/$top.v
write_verilog -include_pwr_gnd $out_dir/netlist/${top}_physical.v
set file [open $out_dir/netlist/physical_masters.txt w]
puts $file [join [lsort $physical] \n]
close $file

# ABSTRACT
# Every layer in use is blocked over the whole die. The keep-out is cut out of it afterwards.
file mkdir $out_dir/lef
write_abstract_lef -bloat_occupied_layers $out_dir/lef/${top}_occupied.lef

# PARASITICS
# The kit has one rule set with one model, so a single extraction serves every corner. Cut
# resistances are the ones stored in the database.
file mkdir $out_dir/spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/spef/${top}_ss.spef
foreach corner {tt ff} {
  file copy -force $out_dir/spef/${top}_ss.spef $out_dir/spef/${top}_$corner.spef
}
