source flow/settings.tcl
source eco/eco1/settings.tcl

# RELEASED DATABASE
set ::clock_tree_built 1
read_corner_libraries
read_db $::env(ECO1_START_DB)
read_constraints
set_wire_rc -clock -layer $cts_wire_layer
source $::env(ECO1_PATCH)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Every released cell's master and place, to prove afterwards that none moved
set released [dict create]
foreach inst [$block getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the released database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The scan enable tree and the clock nets are held against repair. The hold is lifted only to join
# the new registers to them.
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# NET REFERENCES
# A port reads the net behind its input buffer, a register or macro pin its own net, and new:N a
# net of the patch.
set new_nets [dict create]
proc reference_net {reference} {
  set fields [split $reference :]
  set kind [lindex $fields 0]
  switch $kind {
    new {
      set id [lindex $fields 1]
      if {![dict exists $::new_nets $id]} {
        dict set ::new_nets $id [odb::dbNet_create $::block "eco1_net_$id"]
      }
      return [dict get $::new_nets $id]
    }
    port {
      set bterm [$::block findBTerm [lindex $fields 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "eco: no port [lindex $fields 1]"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      # Every input port meets a buffer first. Where the released port buffer is an inverter, the
      # new loads get a buffer of their own at the port.
      set name "${::eco_prefix}port_[regsub -all {[^A-Za-z0-9]+} [lindex $fields 1] _]"
      set buffer [$::block findInst $name]
      if {$buffer eq "NULL"} {
        set buffer [odb::dbInst_create $::block [$::db findMaster $::eco_port_buffer] $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect [odb::dbNet_create $::block "${name}_net"]
        lappend ::added $buffer
        touch $net
      }
      return [[$buffer findITerm Y] getNet]
    }
    pin {
      set iterm [find_iterm [find_inst [lindex $fields 1]] [lindex $fields 2]]
      if {[$iterm getNet] eq "NULL"} {
        error "eco: [lindex $fields 1]/[lindex $fields 2] is not connected"
      }
      return [$iterm getNet]
    }
    default {
      error "eco: reference $reference cannot be resolved"
    }
  }
}

global_route -start_incremental

# NEW CELLS
# Cone cells take the name of the patched netlist's instance behind a prefix. New registers keep
# their names and become scan flops as in the released scan swap.
set added {}
set added_registers {}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

foreach entry $eco_cells {
  lassign $entry name master connections
  if {$name in $eco_new_registers} {
    regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master -> drive vt
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$vt] $name]
    lappend added_registers $inst
  } else {
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
      error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $library_cell "$eco_prefix[regsub -all {[^A-Za-z0-9]+} $name _]"]
  }
  lappend added $inst
  foreach connection $connections {
    lassign $connection pin reference
    if {[string match clock:* $reference]} {
      continue
    }
    set net [reference_net $reference]
    connect_held [find_iterm $inst $pin] $net
    touch $net
  }
}

# CHANGED ENDPOINTS
# Each changed register input leaves its released cone for the copied one.
set cut_nets {}
foreach entry $eco_endpoints {
  lassign $entry key reference
  lassign [split $key :] kind name pin
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  connect_held $iterm $net
  touch $net
  lappend cut_nets $old
}

# SCAN STITCH
# The new registers join the ring_clk chain in front of the chain's scan flop nearest to them,
# and take that flop's clock leaf and scan enable net.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places the new cells at the mean of the released pins they connect to, repeated so that cells
# joined only to new cells follow their neighbours.
set position [dict create]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $position [$peer getName]]} {
          lassign [dict get $position [$peer getName]] x y
        } elseif {[dict exists $released [$peer getName]]} {
          lassign [centre_of $peer] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}

set centre_x 0.0
set centre_y 0.0
foreach inst $added_registers {
  lassign [dict get $position [$inst getName]] x y
  set centre_x [expr {$centre_x + $x / [llength $added_registers]}]
  set centre_y [expr {$centre_y + $y / [llength $added_registers]}]
}
set nearest ""
set nearest_distance 0
foreach name $eco_clock_siblings {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [centre_of $inst] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $inst
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "eco: no ring_clk scan flop to stitch the new registers in front of"
}

# Follows a scan flop's output through buffers and inverter pairs, which timing repair made of
# some links, to the next SI pin or to a scan_out port.
proc chain_successor {flop} {
  set nets [list [list [[$flop findITerm QN] getNet] 0]]
  set scan {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend scan [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan [list flop $inst $inversions]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  if {[llength $scan] != 1 || [lindex $scan 0 2] % 2 != 0} {
    error "eco: [$flop getName] has no single scan successor ($scan)"
  }
  return [lrange [lindex $scan 0] 0 1]
}

set chain_port ""
set walk $nearest
for {set steps 0} {$steps < 2000} {incr steps} {
  lassign [chain_successor $walk] kind next
  if {$kind eq "port"} {
    set chain_port $next
    break
  }
  set walk $next
}
if {$chain_port eq ""} {
  error "eco: the chain through [$nearest getName] reaches no scan_out port"
}

set clock_net  [[$nearest findITerm CLK] getNet]
set enable_net [[$nearest findITerm SE] getNet]
set scan_net   [[$nearest findITerm SI] getNet]
touch $scan_net
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $added_registers] {
  connect_held [$inst findITerm CLK] $clock_net
  connect_held [$inst findITerm SE] $enable_net
  connect_held [$inst findITerm SI] $scan_net
  set scan_net [[$inst findITerm QN] getNet]
}
[$nearest findITerm SI] disconnect
connect_held [$nearest findITerm SI] $scan_net
touch $clock_net
touch $enable_net
puts "eco: [llength $added_registers] registers stitched in front of [$nearest getName] on the chain to $chain_port,\
  clocked from [$clock_net getName]"

# DEAD LOGIC
# A released cell whose outputs now drive nothing is removed, and so in turn are the cells that
# fed only it.
set removed {}
set work $cut_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq ""} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]] || [$driver isDoNotTouch]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]] > 0} {
        set driver ""
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    touch $input
    lappend work $input
  }
}
puts "eco: [llength $added] cells added ([llength $added_registers] registers), [llength $removed] dead cells removed"

# PLACEMENT
# The new cells go to free sites near their targets. Only the fill inside the window around the
# targets is taken up, every released cell is locked, and fill that no new cell covers is put back
# under its own name.
# Fill is taken up on a grid of squares: those within the window of any new cell's target.
set square [expr {int($eco_fill_window * $dbu)}]
set marked [dict create]
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  set column [expr {int($x) / $square}]
  set row [expr {int($y) / $square}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set marked "[expr {$column + $i}],[expr {$row + $j}]" 1
    }
  }
}

set fill_taken {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_cells} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $marked "[expr {$x / $square}],[expr {$y / $square}]"]} {
    lappend fill_taken [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# True where two boxes share area, edges apart
proc overlap {box low_x low_y high_x high_y} {
  return [expr {[$box xMax] > $low_x && [$box xMin] < $high_x && [$box yMax] > $low_y && [$box yMin] < $high_y}]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# SLEW AND LOAD
# The copied cells were sized for the patched netlist's own buffers, which are not copied. Repair
# on placement estimates buffers and sizes the new cells only, since every released cell is held.
set held_before {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    if {[$inst isDoNotTouch]} {
      lappend held_before $inst
    }
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach inst $held_before {
  $inst setDoNotTouch 1
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# HOLD AT THE NEW ENDS
# Ends that the ECO created or rewired are padded with buffers where placement estimates leave
# them under the released flow's hold target, in either mode at either corner.
set ends {}
foreach entry $eco_endpoints {
  lassign [split [lindex $entry 0] :] kind name pin
  lappend ends "$name/$pin"
}
foreach inst $added_registers {
  lappend ends "[$inst getName]/D" "[$inst getName]/SI"
}
lappend ends "[$nearest getName]/SI"

proc end_hold {pin} {
  set worst ""
  foreach corner {fast slow} {
    foreach path [find_timing_paths -to [get_pins $pin] -path_delay min -corner $corner -group_path_count 1] {
      set slack [expr {[$path slack] * 1e12}]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set hold_buffers 0
foreach mode {func shift} {
  if {$mode eq "shift"} {
    read_sdc -mode shift $::env(SDC_SHIFT)
  }
  for {set round 0} {$round < $eco_hold_rounds} {incr round} {
    estimate_parasitics -placement
    set short {}
    foreach pin $ends {
      set slack [end_hold $pin]
      if {$slack ne "" && $slack < $eco_hold_target} {
        lappend short [list $pin $slack]
      }
    }
    puts "eco: $mode mode, round $round: [llength $short] new ends under $eco_hold_target ps of hold"
    if {[llength $short] == 0} {
      break
    }
    foreach item $short {
      lassign $item pin slack
      set buffers [expr {max(1, int(ceil(($eco_hold_target - $slack) / $eco_hold_step)))}]
      for {set k 0} {$k < $buffers} {incr k} {
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins [get_pins $pin] \
          -buffer_name ${eco_prefix}hold -net_name ${eco_prefix}hold_net
        incr hold_buffers
      }
      puts [format "eco: %s at %.1f ps, %d hold buffers" $pin $slack $buffers]
    }
    foreach inst $locked {
      $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}
set added [lmap inst [$block getInsts] {expr {[dict exists $released [$inst getName]] ? [continue] : $inst}}]

# Repair buffers take the ECO's prefix too, so that every added cell is known by its name.
set repair_index 0
foreach inst $added {
  set name [$inst getName]
  if {$name ni $eco_new_registers && ![string match $eco_prefix* $name]} {
    while {[$block findInst "${eco_prefix}repair_$repair_index"] ne "NULL"} {
      incr repair_index
    }
    $inst rename "${eco_prefix}repair_$repair_index"
  }
}

set fill_kept 0
set fill_displaced {}
foreach entry $fill_taken {
  lassign $entry name master location orient status
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation {*}$location
  set box [$fill getBBox]
  set covered 0
  foreach inst $added {
    set new_box [$inst getBBox]
    if {[overlap $box [$new_box xMin] [$new_box yMin] [$new_box xMax] [$new_box yMax]]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $fill
    lappend fill_displaced $name
  } else {
    $fill setPlacementStatus $status
    incr fill_kept
  }
}
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
puts "eco: fill in the window: [llength $fill_taken] cells, $fill_kept put back, [llength $fill_displaced] displaced"


# No released cell may have moved or changed.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [[$inst getMaster] getName] ni $fill_cells} {
    lassign [dict get $released $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      puts "eco: released cell $name moved or changed"
    }
  }
}
if {$moved > 0} {
  error "eco: $moved released cells moved or changed"
}
check_placement

# ROUTING
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $flow_dir/8_eco_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
report_violations "eco" $flow_dir/8_eco_violations.rpt
save_stage 8_eco

# RECORD
set file [open $flow_dir/eco1_changes.txt w]
puts $file "# cells added, removed and fill displaced by the ECO stage"
foreach inst $added {
  puts $file "added [$inst getName] [[$inst getMaster] getName]"
}
foreach item $removed {
  puts $file "removed [lindex $item 0] [lindex $item 1]"
}
foreach name $fill_displaced {
  puts $file "fill_displaced $name"
}
puts $file "nets_routed_again [dict size $touched]"
puts $file "scan_insert [$nearest getName] $chain_port [llength $added_registers]"
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $fill_displaced] fill cells displaced,\
  [dict size $touched] nets routed again, 0 released cells moved"

# SCAN CHAIN LIST
# The chain that took the new registers grows by their number.
set index [regsub {^scan_out\[(\d+)\]$} $chain_port {\1}]
set input [open $::env(ECO1_START_CHAINS)]
set output [open $flow_dir/scan_chains.txt w]
foreach line [split [string trimright [read $input] \n] \n] {
  if {[regexp {^(\d+)(\s+)(\S+)(\s+)(\d+)(\s.*)$} $line -> chain gap1 domain gap2 length rest] && $chain == $index} {
    set line [format "%-7d %-9s %6d%s" $chain $domain [expr {$length + [llength $added_registers]}] $rest]
  }
  puts $output $line
}
close $input
close $output

# TIMING ON EXTRACTED WIRES
read_extracted 8_eco
report_corner_slacks "eco shift"
foreach pin $ends {
  puts [format "eco: shift mode hold at %s %.1f ps" $pin [end_hold $pin]]
}
