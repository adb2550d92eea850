source flow/settings.tcl
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO2_START_DB)
read_constraints
set_wire_rc -clock -layer $cts_wire_layer

set block [ord::get_db_block]
set edits 0
set touched [dict create]

# MAPPING
# The mapping is read as commands: spare, move and tie. Nothing below adds, removes, resizes or
# moves a cell.
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco2_* $name]} {
      error "eco2: net $name is not in the base netlist, and only eco2_* nets are new"
    }
    set net [odb::dbNet_create $::block $name]
    puts "eco2: new net $name"
  }
  return $net
}

proc eco_connect {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: [$inst getName] has no pin $pin"
  }
  set net [eco_net $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $name} {
      return
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  incr ::edits
  puts "eco2: edit [$inst getName]/$pin [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> $name"
}

proc apply_spare {name function args} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "eco2: $name is not a spare cell of the base"
  }
  $inst setDoNotTouch 0
  puts "eco2: spare $name ([[$inst getMaster] getName]) takes \"$function\""
  foreach connection $args {
    lassign [split $connection =] pin net
    eco_connect $inst $pin $net
  }
}

proc apply_move {name pin from to} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || [string match spare_* $name]} {
    error "eco2: $name is not a base cell"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $from} {
    error "eco2: $name/$pin is not on $from"
  }
  eco_connect $inst $pin $to
}

proc apply_tie {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![string match spare_*_low $name]} {
    error "eco2: $name is not a spare group's tie net"
  }
  $net setDoNotTouch 0
  puts "eco2: tie net $name no longer dont_touch"
}

# EDITS
# The global routes of the ECO's nets are kept to M2 to M4, so that the fewest masks change. The
# detailed router keeps the full range, since a lower top layer makes it route anew every net
# that has wire above it. The nets that keep their pins keep their wires.
set eco2_signal_layers M2-M4
set_routing_layers -signal $eco2_signal_layers -clock $clock_layers
global_route -start_incremental

# A used spare leaves its group's tie net, so the tie nets are released first.
set mapping [dict create spare {} move {} tie {}]
proc spare {args} { dict lappend ::mapping spare $args }
proc move {args} { dict lappend ::mapping move $args }
proc tie {args} { dict lappend ::mapping tie $args }
proc register {spare rtl} { puts "eco2: $spare implements $rtl" }
source $::env(ECO2_MAPPING)
foreach kind {tie spare move} {
  foreach line [dict get $mapping $kind] {
    apply_$kind {*}$line
  }
}
puts "eco2: [llength [dict get $mapping spare]] spares used, [llength [dict get $mapping move]] base pins moved,\
  [llength [dict get $mapping tie]] tie nets released, $edits pin edits"

# Every net whose pins changed is routed again from nothing. The router rebuilds such a net whole
# even where its wire is kept, and a kept wire would leave stubs at the pins that it lost.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The edited database before routing, for the timing estimate of the changed paths
write_db $flow_dir/8_eco_edits.odb

set file [open $flow_dir/eco2_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "eco2: [dict size $touched] nets to route"

global_route -end_incremental
detailed_route -output_drc $flow_dir/8_eco_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
report_violations "eco2 route" $flow_dir/8_eco_violations.rpt

save_stage 8_eco

# TIMING ON EXTRACTED WIRES
read_extracted 8_eco
report_insertion "eco2"
report_corner_slacks "eco2"
report_check_types -max_slew -max_capacitance -max_fanout -violators
read_sdc -mode shift $::env(SDC_SHIFT)
report_corner_slacks "eco2 shift"
