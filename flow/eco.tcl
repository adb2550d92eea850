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

# CLOCK TRIM
# On the routed wires a short branch of a divided clock that the tree builder padded with a chain
# of single buffers, and a macro clock buffer on it, come in 10 to 20 ps behind the domain's mean,
# and they alone set the insertion maximum. For a late register, the padding buffer nearest above
# its leaf is taken out of the chain, where the whole branch below it then still arrives within
# the trim limit and no more than the set lead ahead of the domain's earliest register. A macro
# clock pin still late after that has its buffer, or the gate ahead of it, fed one tree level
# higher.
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc branch_sinks {net} {
  set pins {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend pins {*}[branch_sinks [[$inst findITerm Y] getNet]]
    } else {
      lappend pins $iterm
    }
  }
  return $pins
}

set late_pins {}
set earliest [dict create]
dict for {clock limit} $clock_trim_to {
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [regexp $divider_flops [get_full_name $pin]]} {
      continue
    }
    if {![dict exists $earliest $clock] || $arrival < [dict get $earliest $clock]} {
      dict set earliest $clock $arrival
    }
    if {$arrival > $limit} {
      lappend late_pins [list $pin $arrival $clock]
    }
  }
}
if {[llength $late_pins] > 0} {
  global_route -start_incremental
  incr repaired
}

set trimmed_cells {}
set moved_cells {}
set trimmed_nets {}
set bypassed {}
set late_macros {}
foreach entry [lsort -real -decreasing -index 1 $late_pins] {
  lassign $entry pin arrival clock
  set driver [tree_driver [[sta::sta_to_db_pin $pin] getNet]]
  if {$driver eq "" || $driver in $trimmed_cells} {
    continue
  }

  if {[string match clkbuf_macro_* [$driver getName]]} {
    lappend late_macros $pin
    continue
  }

  # Up from the leaf to the first buffer whose only load is another tree buffer.
  set stage $driver
  set padding ""
  while {1} {
    set stage [tree_driver [[$stage findITerm A] getNet]]
    if {$stage eq "" || $stage in $bypassed} {
      break
    }
    set loads [input_loads [[$stage findITerm Y] getNet]]
    if {[llength $loads] == 1 && [regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      set padding $stage
      break
    }
  }
  # A padding right behind a clock gate stays, since the gate would then drive its loads itself.
  if {$padding eq "" || [tree_driver [[$padding findITerm A] getNet]] eq ""} {
    continue
  }
  set delay [expr {[get_property [get_pins [$padding getName]/Y] arrival_max_rise] - \
    [get_property [get_pins [$padding getName]/A] arrival_max_rise]}]
  set times {}
  foreach iterm [branch_sinks [[$padding findITerm Y] getNet]] {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$value ne ""} {
      lappend times $value
    }
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  if {$high - $delay > [dict get $clock_trim_to $clock] ||
      $low - $delay < [dict get $earliest $clock] - $clock_trim_lead} {
    puts [format "eco: %s at %.1f ps, padding %s kept (branch %.1f to %.1f ps, %.1f ps)" [get_full_name $pin] \
      $arrival [$padding getName] $low $high $delay]
    continue
  }
  set input [[$padding findITerm A] getNet]
  set output [[$padding findITerm Y] getNet]
  lappend trimmed_nets $input
  foreach iterm [input_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  puts [format "eco: %s at %.1f ps, padding %s taken out (branch %.1f to %.1f ps, %.1f ps earlier)" \
    [get_full_name $pin] $arrival [$padding getName] $low $high $delay]
  lappend bypassed $padding
  odb::dbInst_destroy $padding
  odb::dbNet_destroy $output
}
# A macro clock pin is judged again once the branches have moved, since most of them sit on one.
foreach pin $late_macros {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival <= $clock_macro_limit} {
    continue
  }
  set driver [tree_driver [[sta::sta_to_db_pin $pin] getNet]]
  set input [$driver findITerm A]
  # Behind its own gate, the gate's clock input is what moves.
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp $macro_gate_cells [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
      set input [$driver findITerm CLK]
    }
  }
  set parent [tree_driver [$input getNet]]
  if {$parent eq ""} {
    continue
  }
  set higher [[$parent findITerm A] getNet]
  lappend trimmed_nets [$input getNet] $higher
  set touch [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $input disconnect
  $input connect $higher
  $driver setDoNotTouch $touch
  lappend trimmed_cells $driver
  # A gate that stands with its feed moves up with it, so that the long wire stays on the gate.
  set feed_driver [tree_driver $higher]
  if {[$input getMTerm] ne "NULL" && [[$input getMTerm] getName] eq "CLK" && $macro_gate_place eq "feed" &&
      $feed_driver ne ""} {
    $driver setLocation {*}[$feed_driver getLocation]
    lappend moved_cells $driver
    lappend trimmed_nets [[$driver findITerm GCLK] getNet]
  }
  puts [format "eco: %s at %.1f ps, its buffer now fed ahead of %s" [get_full_name $pin] $arrival [$parent getName]]
}
puts "eco: [llength $late_pins] clock pins over the trim limit, [llength $trimmed_cells] macro buffers fed higher,\
  [llength $bypassed] padding buffers taken out"

# PORT BUFFERS
# Every input port must meet a buffer or an inverter first, and every output port be driven by one.
# Setup repair may take a port buffer out, so a port that meets logic gets a buffer of its own
# beside its pin. The clock and scan select inputs of the kit cells that the constraints name are
# left as they are.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic {}
  set driver ""
  set fixed 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getInst] isDoNotTouch]} {
      set fixed 1
    } elseif {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend logic $iterm
    }
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  if {$fixed || ($output ? ($driver eq "" || [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]) :
                 [llength $logic] == 0)} {
    continue
  }
  if {!$repaired} {
    global_route -start_incremental
    incr repaired
  }
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $eco_port_buffer] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  if {$output} {
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  } else {
    foreach iterm $logic {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
  puts "eco: [$bterm getName] met logic without a buffer, and has one now"
}
puts "eco: $port_buffers port buffers added"

# PORT BUFFERS HELD
# The port buffers carry the port budgets. The repairs below must not resize them: in run 18 a
# hold repair turned rst_n's BUFx6f into a BUFx2 and cost that input 73 ps of setup.
set held_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_ports $inst
    }
  }
}
puts "eco: [llength $held_ports] port buffers held against resizing"

# MODES
# From here both modes are timed together, each in scenes of its own, so that every repair below
# keeps the slack of the other mode in view. The clock trim above reads clock arrivals, which would
# then be the latest of all scenes, so it comes first. In run 18 a shift-mode hold repair that saw
# only its own constraints padded rst_n and took its functional setup, which sign-off then missed by
# 1.7 ps at SS. The first mode that is named takes over the default one and its corners, slow and
# fast, and drops its constraints, so the functional constraints are read again under their own
# name. They are read after the parasitics, so that their port budgets count from the extracted
# clock arrivals, as sign-off's do.
read_sdc -mode func $::env(SDC_FUNC)
set_mode shift
read_spef -name routed $flow_dir/7_drt.spef
define_scene shift_slow -mode shift -liberty [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] -spef routed
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] -spef routed
read_sdc -mode shift $::env(SDC_SHIFT)
set_mode func

# FUNCTIONAL MODE
report_corner_slacks "routed"
set setup_worst [worst_slack -max]
set hold_worst  [hold_slack fast]
set limits      [limit_violations]
puts [format "eco: functional setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d limit violations" \
  $setup_worst $hold_worst $limits]
if {$setup_worst < $eco_setup_target || $hold_worst < $eco_hold_target || $limits > 0} {
  if {!$repaired} {
    global_route -start_incremental
    incr repaired
  }
  if {$limits > 0} {
    repair_design
  }
  if {$setup_worst < $eco_setup_target} {
    repair_timing -setup -setup_margin $eco_setup_target
  }
  if {$hold_worst < $eco_hold_target} {
    repair_timing -hold -hold_margin $eco_hold_target -setup_margin $eco_hold_setup_margin {*}$::env(ECO_HOLD_ARGS)
  }
}

# SHIFT MODE
# Shift mode feeds scan_clk to every tree, the divided ones straight from their muxes, so paths
# between the clock domains can miss hold there alone. On placement estimates such misses look
# several times larger than on the routed wires, so they are repaired here only. The functional
# scenes stay loaded, so that this repair keeps functional setup in hand. Its hold buffers are
# SLVT: for each ps of hold at FF they cost the least setup at SS. At the ingress inputs, where
# shift-mode hold and functional setup both bind, the smallest RVT buffer took more setup than
# the margin left (run 18).
set shift_hold [expr {min([hold_slack shift_fast], [hold_slack shift_slow])}]
puts [format "eco: shift mode hold WNS %.1f ps at FF, %.1f ps at SS" [hold_slack shift_fast] [hold_slack shift_slow]]
if {$shift_hold < $eco_shift_hold_target} {
  if {!$repaired} {
    global_route -start_incremental
    incr repaired
  }
  set slower_buffers [get_lib_cells $eco_shift_hold_dont_use]
  set_dont_use $slower_buffers
  repair_timing -hold -hold_margin $eco_shift_hold_target -setup_margin $eco_shift_hold_setup_margin {*}$::env(ECO_HOLD_ARGS)
  unset_dont_use $slower_buffers
  set_dont_use $::env(DONT_USE)
}
puts [format "eco: after the repairs, functional setup WNS %.1f ps at SS, hold WNS %.1f ps at FF; shift mode hold WNS %.1f ps at FF, %.1f ps at SS" \
  [worst_slack -max] [hold_slack fast] [hold_slack shift_fast] [hold_slack shift_slow]]

foreach inst $held_ports {
  $inst setDoNotTouch 0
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
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] ||
      $inst in $moved_cells} {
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
# The wires of every net on a new or resized cell, and of the nets that a macro clock buffer left
# or joined, are taken down, so the router rebuilds them to the cells' new pins.
set touched [dict create]
foreach net $trimmed_nets {
  dict set touched [$net getName] $net
}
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
read_extracted 8_eco
read_spef -name routed $flow_dir/8_eco.spef
report_corner_slacks "eco"
puts [format "eco: shift mode hold WNS %.1f ps at FF, %.1f ps at SS" [hold_slack shift_fast] [hold_slack shift_slow]]
