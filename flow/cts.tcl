source flow/settings.tcl
read_corner_libraries
read_db $flow_dir/4_place.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Clock wires are estimated on M5, which has 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer $cts_wire_layer

# TREE WALKING
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The tree builder may leave the sinks on the original net, so the root is found again by walking
# up through the tree's buffers.
proc tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      return $net
    }
    set net [net_input_of $driver]
  }
}

# Nets of one tree that reach registers, from its root down through buffers, stopping at gates.
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# DIVIDER DRIVE
# The divider flops and the inverters behind their QN outputs are the first stage of the divided
# clocks, so both get the strong drive that the insertion allocation counts on.
set divider_flop_master     [$db findMaster $divider_flop_cell]
set divider_inverter_master [$db findMaster $divider_inverter_cell]
set divider_insts {}
foreach inst [$block getInsts] {
  if {[regexp $divider_flops [$inst getName]]} {
    lappend divider_insts $inst
  }
}
if {[llength $divider_insts] != 2} {
  error "expected 2 divider flops matching $divider_flops, found [llength $divider_insts]"
}
foreach inst $divider_insts {
  $inst swapMaster $divider_flop_master
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^INV} [[$load getMaster] getName]]} {
      $load swapMaster $divider_inverter_master
    }
  }
}

proc is_macro_gate {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          return 1
        }
      }
    }
  }
  return 0
}

# CLOCK PATH CELLS IN SLVT
# The root mux, the divided clocks' muxes and the decoder's clock gates stand in every divided
# clock path ahead of the tree, and the RTL gives them in RVT. Their SLVT twins share the
# footprint and the function, and take about 40 ps off the divided clocks' insertion at SS.
set clock_path_swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {!([lsearch -exact $clock_path_muxes $name] >= 0 || [regexp $clock_gate_cells $master_name])} {
    continue
  }
  if {![regsub {_R$} $master_name _SL twin_name]} {
    continue
  }
  # A decoder gate drives the root of a whole subtree, which an x1 gate edges at over 130 ps
  # at SS. The macro gates are sized when they are hung.
  if {[regexp $clock_gate_cells $master_name] && ![is_macro_gate $inst]} {
    set twin_name $decoder_gate_cell
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no SLVT twin $twin_name for $name"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $touch
  incr clock_path_swapped
}
if {$clock_path_swapped != [llength $clock_path_muxes] + $clock_gate_count} {
  error "swapped $clock_path_swapped clock path cells to SLVT, expected [expr {[llength $clock_path_muxes] + $clock_gate_count}]"
}
puts "clock tree: $clock_path_swapped clock path cells in SLVT"

# MACRO CLOCKS OFF THE TREE
# Each macro clock pin and its own gate leave their nets until the tree is built
# (flow/macro_clocks.tcl).
source flow/macro_clocks.tcl
set sram_clocks [take_macro_clocks $block]

# DIVIDER ON THE ROOT
# The divider flops start the divided trees, so they are clocked straight from the root net
# rather than from a balanced leaf of the clk_fast tree.
set divider_clocks {}
foreach inst $divider_insts {
  set iterm [$inst findITerm CLK]
  lappend divider_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}

# TREE
# The tree builder takes the clock-path limit from the constraints, and its buffer sizing gets it too.
configure_cts_characterization -max_slew [clock_path_limit $::env(SDC_FUNC)]
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -max_skew $tree_max_skew \
  -no_gate_clones {*}$::env(CTS_TOOL_ARGS)
detailed_placement

foreach entry $divider_clocks {
  lassign $entry iterm net
  $iterm connect [tree_root $net]
}

# MACRO CLOCK BRANCHES
# Each pin hangs as feed net, gate, pin buffer, pin, fed from the parent of the nearest leaf
# buffer. The gate stands beside the driver of its feed net and the pin buffer beside the pin. A
# macro clock pin loads like some fifty flops, so its buffer of its own keeps its slew and delay
# near a leaf's.
set macro_hung [hang_macro_clocks $block $sram_clocks \
  [expr {$macro_pin_buffer eq "" ? "" : [$db findMaster $macro_pin_buffer]}] \
  [expr {$macro_gate_cell eq "" ? "" : [$db findMaster $macro_gate_cell]}]]
global_connect
detailed_placement
puts "clock tree: [llength $macro_hung] macro clock pins hung on the register tree,\
  [llength [lsearch -all -index 1 -not $macro_hung {}]] of them behind their own gate"

# RING CLOCK IN LVT
set ring_mux [$block findInst $ring_clock_root]
set pending [list [[$ring_mux findITerm Y] getNet]]
set swapped 0
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_cell $inst]} {
      continue
    }
    regsub {_SL$} [[$inst getMaster] getName] _L lvt_name
    set lvt [$db findMaster $lvt_name]
    if {$lvt ne "NULL" && $lvt_name ne [[$inst getMaster] getName]} {
      $inst swapMaster $lvt
      incr swapped
    }
    lappend pending [[$inst findITerm Y] getNet]
  }
}
puts "clock tree: $swapped ring_clk tree buffers turned to LVT"

# CLOCKS WITHOUT A TREE
# The tree builder may leave a small clock with its registers straight on a gate or mux. Such a net
# gets one buffer, so that every register clock pin is driven from the tree.
set bare_nets {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || [is_tree_cell $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && $inst ni $divider_insts &&
        [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend bare_nets [$net getName]
      break
    }
  }
}
foreach name $bare_nets {
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $tree_macro_buffer -net $name -buffer_name clkbuf_bare_$suffix -net_name clknet_bare_$suffix
  puts "clock tree: $name drove registers without a tree and was buffered"
}
detailed_placement

# TIMING WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_insertion "clock tree"

# MACRO PINS AT THE REGISTER MEAN
# A gate beside its feed drives up to 100 um of wire to its pin buffer. Where that edge is slower
# than the clock-path limit less a reserve for routing, a repeater goes midway. The gate and the
# pin buffer come after the leaf level, so a macro pin may come in later than its domain's
# registers. Such a gate is fed one level higher, and again while it stays late, and the branches
# are checked for slew after each move.
set repeat_limit [expr {[clock_path_limit $::env(SDC_FUNC)] * $clock_path_aim}]
set repeater [$db findMaster $macro_repeater]
set raised 0
set repeated 0
for {set round 0} {$round <= $macro_raise_rounds} {incr round} {
  for {set pass 0} {$pass < 3} {incr pass} {
    set added [repeat_macro_clocks $macro_hung $repeat_limit $repeater]
    if {$added == 0} {
      break
    }
    incr repeated $added
    detailed_placement
    estimate_parasitics -placement
  }
  if {$round == $macro_raise_rounds} {
    break
  }
  set moved [raise_late_macro_clocks $macro_hung $macro_clock_late]
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  incr raised $moved
}
puts "clock tree: macro clock gates fed a level higher $raised times"
puts "clock tree: $repeated repeaters on macro clock branches"
report_macro_clocks "macro clocks" $macro_hung

# CLK_FAST UP TO ITS ALLOCATION
# On SLVT buffers the clk_fast tree comes in some 150 ps ahead of the divided clocks, which every
# path from clk_fast into them would pay for in hold buffers. Buffers ahead of its tree, beside the
# root mux, take it up to its allocation less a reserve for routing.
set fast_mux [$block findInst $fast_clock_root]
lassign [$fast_mux getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / [$block getDbUnitsPerMicron]}] \
  [expr {double($mux_y) / [$block getDbUnitsPerMicron]}]]
set unpadded [lindex [clock_arrivals clk_fast registers] 3]
set pads 0
while {[lindex [clock_arrivals clk_fast registers] 3] < $fast_pad_to} {
  set loads {}
  foreach iterm [[[$fast_mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ni $divider_insts} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $fast_pad_buffer -load_pins $loads -location $mux_location \
    -buffer_name clkbuf_fast_pad -net_name clknet_fast_pad
  estimate_parasitics -placement
  incr pads
}
detailed_placement
puts "clock tree: $pads buffers ahead of the clk_fast tree"
set fast_pads $pads

# CLK_HALF TOWARDS CLK_QTR
# The clk_qtr tree is deeper and its clock gates add a stage, so clk_half comes in ahead of it by
# some 50 ps, near the skew limit between the two on shared paths. Buffers ahead of the clk_half
# tree, beside its mux, close most of that lead.
set half_mux [$block findInst $half_clock_root]
lassign [$half_mux getLocation] mux_x mux_y
set mux_location [list [expr {double($mux_x) / [$block getDbUnitsPerMicron]}] \
  [expr {double($mux_y) / [$block getDbUnitsPerMicron]}]]
set pads 0
while {[lindex [clock_arrivals clk_qtr registers] 3] - [lindex [clock_arrivals clk_half registers] 3] > $half_qtr_lead} {
  set loads {}
  foreach iterm [[[$half_mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [$iterm getName]]
    }
  }
  insert_buffer -buffer_cell $fast_pad_buffer -load_pins $loads -location $mux_location \
    -buffer_name clkbuf_half_pad -net_name clknet_half_pad
  estimate_parasitics -placement
  incr pads
}
detailed_placement
puts "clock tree: $pads buffers ahead of the clk_half tree"

# SCAN CLOCK TO THE ROOT MUXES
# In shift mode scan_clk enters every tree through the B input of its mux, past the divider and the
# clk_fast buffers above, and the port checks then want all trees within 30 ps of each other. The
# placement's repair buffers scan_clk as data, with branches of its own choosing, so these are
# taken down. A fork midway between the ring mux and the three muxes at the top of the channel
# feeds each mux through an arm of its own, and each arm gets as many buffers of the clk_fast pad
# kind as make up for its tree's lead on the slowest tree. The muxes are dont_touch, so that mark
# is lifted for the rewiring alone. The new cells are dont_touch too, so that no later repair
# buffers the net again.
set scan_clock_net [[$block findBTerm $scan_clock_port] getNet]
set scan_clock_cells {}
set mux_pins [dict create]
set pending [list [list $scan_clock_net 0]]
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend scan_clock_cells $inst
      set odd [regexp {^INV} [[$inst getMaster] getName]]
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ $odd}]]
    } elseif {$inverted} {
      error "scan clock: [$inst getName] reads scan_clk inverted"
    } else {
      dict set mux_pins [$inst getName] $iterm
    }
  }
}
if {[lsort [dict keys $mux_pins]] ne [lsort [dict keys $scan_clock_muxes]]} {
  error "scan clock: scan_clk reaches [dict keys $mux_pins], not the four root muxes"
}
foreach inst $scan_clock_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Each tree's own latency, from its mux output to the mean of its registers.
set latency [dict create]
dict for {mux clock} $scan_clock_muxes {
  set mux_arrival [get_property [get_pins $mux/Y] arrival_max_rise]
  dict set latency $mux [expr {[lindex [clock_arrivals $clock registers] 3] - $mux_arrival}]
}
set slowest [tcl::mathfunc::max {*}[dict values $latency]]
set step [expr {$fast_pads > 0 ? ([lindex [clock_arrivals clk_fast registers] 3] - $unpadded) / $fast_pads : 17.0}]

set ring_location [[$block findInst $ring_clock_root] getLocation]
set root_location [[$block findInst $fast_clock_root] getLocation]
set fork_buffer [odb::dbInst_create $block [$db findMaster $fast_pad_buffer] scan_clock_fork]
set fork [odb::dbNet_create $block scan_clock_fork_net]
[$fork_buffer findITerm A] connect $scan_clock_net
[$fork_buffer findITerm Y] connect $fork
$fork_buffer setLocation [expr {([lindex $ring_location 0] + [lindex $root_location 0]) / 2}] \
  [expr {([lindex $ring_location 1] + [lindex $root_location 1]) / 2}]
$fork_buffer setPlacementStatus PLACED
dict for {mux iterm} $mux_pins {
  [$iterm getInst] setDoNotTouch 0
  $iterm disconnect
  $iterm connect $fork
  [$iterm getInst] setDoNotTouch 1
}
$fork_buffer setDoNotTouch 1
$fork setDoNotTouch 1
dict for {mux iterm} $mux_pins {
  set count [expr {1 + int(round(($slowest - [dict get $latency $mux]) / $step))}]
  for {set stage 0} {$stage < $count} {incr stage} {
    grow_scan_arm $mux
  }
  puts [format "scan clock: %s tree %.1f ps, arm of %d buffers" $mux [dict get $latency $mux] $count]
}
detailed_placement
puts "scan clock: [llength $scan_clock_cells] repair cells replaced by a fork with an arm to each mux"

# SCAN CLOCK SLEW
# The fork is built to the clock-path limit at SS, though in functional mode scan_clk is no clock.
# A buffer beside the pin drives the wire to the fork, and a net of the fork whose load still
# sees more than the limit less its reserve gets a repeater midway. Every new cell is dont_touch.
set pin_box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
set fork_input [get_pins scan_clock_fork/A]
$fork_buffer setDoNotTouch 0
insert_buffer -buffer_cell $fast_pad_buffer -load_pins [list $fork_input] \
  -location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]] \
  -buffer_name scan_clock_port -net_name scan_clock_port_net
detailed_placement
estimate_parasitics -placement
set scan_repeaters 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  set pending [list [[$block findBTerm $scan_clock_port] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
      if {$driver ne "" && $slew > $repeat_limit} {
        lassign [$driver getLocation] x0 y0
        lassign [$inst getLocation] x1 y1
        set micron [$block getDbUnitsPerMicron]
        set name scan_clock_repeat_[regsub -all {[^A-Za-z0-9]+} [$iterm getName] _]
        set touch [$inst isDoNotTouch]
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell $fast_pad_buffer -load_pins [list [get_pins [$iterm getName]]] \
          -location [list [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}]] \
          -buffer_name $name -net_name ${name}_net
        $inst setDoNotTouch $touch
        puts [format "scan clock: %.1f ps at %s, repeater added" $slew [$iterm getName]]
        incr added
      } elseif {[is_tree_cell $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  if {$added == 0} {
    break
  }
  incr scan_repeaters $added
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match scan_clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts "scan clock: a buffer at the pin and $scan_repeaters repeaters"

# The port budgets count from the mean clock arrival at the port registers, which only the built
# and padded tree gives, so the constraints are read again.
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_insertion "clock tree"
report_corner_slacks "clock tree"

# SPARE FLOPS
# The tree has given every spare flop a leaf and the chains are stitched, so from here on no repair
# may touch them.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] ne "NULL"} {
    set clock [[$inst findITerm CLK] getNet]
    set driver [net_driver $clock]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      error "spare flop [$inst getName] is clocked from [$clock getName], which no tree buffer drives"
    }
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "clock tree: $spare_flops spare flops on leaf nets, dont_touch from here on"

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_insertion "repaired"
report_corner_slacks "repaired"
report_utilization "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_cts
