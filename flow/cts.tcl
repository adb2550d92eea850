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

# SRAM CLOCKS OFF THE MACRO TREE
# The tree builder puts macros on a tree of their own, clocked far ahead of the flops, which costs
# hold buffers at every macro input. Their clock pins are taken off here and hung on the register
# tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[wr]?clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}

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
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -max_skew $tree_max_skew \
  -no_gate_clones {*}$tree_options
detailed_placement

foreach entry $divider_clocks {
  lassign $entry iterm net
  $iterm connect [tree_root $net]
}

# MACRO CLOCK BUFFERS
# Each macro clock pin gets a buffer of its own beside it, fed from the parent of the nearest leaf
# buffer. A macro clock pin loads like some fifty flops, so on a shared leaf it would lag the
# registers by a whole buffer delay and more.
set macro_buffer_master [$db findMaster $tree_macro_buffer]
set hung 0
foreach entry $sram_clocks {
  lassign $entry iterm root
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 0
  foreach leaf [tree_leaf_nets [tree_root $root]] {
    set driver [net_driver $leaf]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  incr hung
  if {$best eq "" || ![is_tree_cell [net_driver [net_input_of $best]]]} {
    # A tree of one level has no parent, so the pin goes on the root.
    $iterm connect [tree_root $root]
    continue
  }
  set suffix [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" _]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$suffix]
  set net [odb::dbNet_create $block clknet_macro_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [net_input_of $best]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
puts "clock tree: $hung macro clock pins hung on the register tree"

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
# The port budgets count from the mean clock arrival at the port registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_clock_skew
report_insertion "clock tree"
report_corner_slacks "clock tree"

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
