source flow/settings.tcl
load_stage 4_place
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Clock wires are estimated on M5, which has 19 ohm/um against the platform's 51.
set_wire_rc -clock -layer $cts_wire_layer

# TREE WALKING
# The tree builder may leave the sinks on the original net, so the root is found again by
# walking up through the tree's buffers.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Nets of one tree, from its root down through the tree's buffers, stopping at gates and registers.
proc tree_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        set feeds_register 1
      }
    }
    if {$feeds_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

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

# MACRO CLOCKS OFF THE TREE
# Each macro clock pin and its own gate leave their nets until the tree is built
# (flow/macro_clocks.tcl).
proc is_tree_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
source flow/macro_clocks.tcl
set sram_clocks [take_macro_clocks $block]

# DIVIDER ON THE ROOT
# The divider flops start the divided trees, so they are clocked straight from the root net
# rather than from a balanced leaf of the clk_fast tree, which would add that whole tree to
# clk_half and clk_qtr.
set divider_clocks {}
foreach inst [$block getInsts] {
  if {[regexp $divider_flops [$inst getName]]} {
    set iterm [$inst findITerm CLK]
    lappend divider_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $divider_clocks] == 0} {
  error "no divider flops match $divider_flops"
}

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -no_gate_clones
detailed_placement

foreach entry $divider_clocks {
  lassign $entry iterm net
  $iterm connect [tree_root $net]
}

# MACRO CLOCK BRANCHES
# Each pin hangs as parent, gate, pin buffer, pin, fed from the parent of the nearest leaf buffer.
set macro_hung [hang_macro_clocks $block $sram_clocks [[ord::get_db] findMaster $cts_macro_buffer]]
global_connect
detailed_placement
puts "clock tree trial: [llength $macro_hung] macro clock pins hung on the register tree"

# The port budgets count from the mean clock arrival at the port registers, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# REPORTS
# Latencies count from the clk_fast pin, since the divided clocks' source latency runs through
# the root mux, the divider and their own muxes.
estimate_parasitics -placement
report_clock_latency
report_clock_skew
foreach clock [dict keys $insertion_target] {
  sta::with_output_to_variable text {
    report_clock_latency -clock $clock
  }
  if {![regexp {rise -> rise.*?\n\s*([-\d.]+)\s+([-\d.]+) latency\n\s+([-\d.]+) skew} $text -> earliest latest spread]} {
    error "no latency found for $clock"
  }
  puts [format "clock tree trial: %-9s insertion %6.1f to %6.1f ps (target %d), spread %5.1f ps" \
    $clock $earliest $latest [dict get $insertion_target $clock] $spread]
}
report_clock_slacks "clock tree trial"
report_utilization "clock tree trial"

save_stage 5_cts_trial
