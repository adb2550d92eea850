source flow/settings.tcl
load_clocked_stage 7_drt
set_routing_layers -signal $signal_layers -clock $clock_layers
read_spef -corner slow $flow_dir/7_drt.spef
read_spef -corner fast $flow_dir/7_drt.spef

set block [ord::get_db_block]

proc limit_violations {} {
  sta::with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

# Cells that the repairs add or resize are the only ones that may move, so the masters are noted
# before any repair.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set repaired 0

# FUNCTIONAL MODE
report_corner_slacks "routed"
set setup_worst [worst_slack -max]
set hold_worst  [hold_slack fast]
set limits      [limit_violations]
puts [format "eco: functional setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d limit violations" \
  $setup_worst $hold_worst $limits]
if {$setup_worst < $eco_setup_target || $hold_worst < $eco_hold_target || $limits > 0} {
  global_route -start_incremental
  incr repaired
  if {$limits > 0} {
    repair_design
  }
  if {$setup_worst < $eco_setup_target} {
    repair_timing -setup -setup_margin $eco_setup_target
  }
  if {$hold_worst < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_target -setup_margin $eco_setup_target {*}$::env(ECO_HOLD_ARGS)
  }
}

# SHIFT MODE
# Shift mode feeds scan_clk to every tree, the divided ones straight from their muxes, so paths
# between the clock domains can miss hold there alone. On placement estimates such misses look
# several times larger than on the routed wires, so they are repaired here only. Only the ends
# that miss are padded, since a hold buffer on an ingress input costs that path its functional
# setup. The timer drops the functional constraints when it reads these.
read_sdc -mode shift $::env(SDC_SHIFT)
puts [format "eco: shift mode hold WNS %.1f ps at FF, %.1f ps at SS" [hold_slack fast] [hold_slack slow]]
if {min([hold_slack fast], [hold_slack slow]) < $eco_hold_target} {
  if {!$repaired} {
    global_route -start_incremental
    incr repaired
  }
  repair_timing -hold -hold_margin $eco_hold_target {*}$::env(ECO_HOLD_ARGS)
}

if {!$repaired} {
  puts "eco: nothing to fix"
  save_stage 8_eco
  exit
}

# PLACEMENT OF NEW CELLS
# Every unchanged cell is locked around the legalization and placed again after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTING
# The wires of every net on a new or resized cell are taken down, so the router rebuilds them to
# the cells' new pins.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $changed] cells added or resized, [dict size $touched] nets routed again"

detailed_route -output_drc $flow_dir/8_eco_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
report_violations "eco" $flow_dir/8_eco_violations.rpt
save_stage 8_eco

# TIMING ON EXTRACTED WIRES
# The shift mode is still loaded. The final stage reports both modes.
read_extracted 8_eco
report_corner_slacks "eco shift"
