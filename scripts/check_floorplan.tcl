source flow/settings.tcl

# TARGETS
set target_utilization 0.62
set target_aspect      [expr {4.0 / 3.0}]
set target_keepout     25.0
set target_top_layer   M7
set utilization_slack  0.005

set database $flow_dir/4_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w  [um [$die dx]]
set die_h  [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# SETTINGS
if {abs($utilization - $target_utilization) > 1e-6} {
  fail "settings: utilization $utilization, target $target_utilization"
}
if {abs($aspect_ratio - $target_aspect) > 1e-6} {
  fail "settings: aspect ratio $aspect_ratio, target 4:3"
}
if {abs($keepout_size - $target_keepout) > 1e-6} {
  fail "settings: keep-out $keepout_size um, target $target_keepout um"
}
foreach layers [list $signal_layers $clock_layers] {
  if {[lindex [split $layers -] end] ne $target_top_layer} {
    fail "settings: routing layers $layers end above or below $target_top_layer"
  }
}
if {[lsort $keepout_layers] ne {M1 M2 M3 M4}} {
  fail "settings: keep-out blocks $keepout_layers, not M1 to M4"
}

# OUTLINE AND UTILIZATION
set aspect [expr {$core_h / $core_w}]
if {abs($aspect / $target_aspect - 1.0) > 0.01} {
  fail [format "outline: core %.1f x %.1f um is %.3f tall, target %.3f" $core_w $core_h $aspect $target_aspect]
}
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fail "placement: [$inst getName] is not placed"
  }
}
set placed_utilization [expr {$area / ($core_w * $core_h)}]
puts [format "utilization %.2f%% (target %.0f%% with growth still to come)" [expr {100 * $placed_utilization}] [expr {100 * $target_utilization}]]
if {$placed_utilization > $target_utilization + $utilization_slack} {
  fail [format "utilization %.2f%% is over the %.0f%% of the outline" [expr {100 * $placed_utilization}] [expr {100 * $target_utilization}]]
}
if {$placed_utilization < $target_utilization - 0.05} {
  fail [format "utilization %.2f%% leaves the outline far too large" [expr {100 * $placed_utilization}]]
}

# KEEP-OUT
set keepout_cx [expr {[um [$die xMin]] + $die_w / 3.0}]
set keepout_cy [expr {[um [$die yMax]] - $die_h / 3.0}]
set half [expr {$target_keepout / 2.0}]
set klx [expr {round(($keepout_cx - $half) * $dbu)}]
set kly [expr {round(($keepout_cy - $half) * $dbu)}]
set kux [expr {round(($keepout_cx + $half) * $dbu)}]
set kuy [expr {round(($keepout_cy + $half) * $dbu)}]
set tolerance [expr {round(0.01 * $dbu)}]

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $klx + $tolerance && [$box yMin] <= $kly + $tolerance &&
      [$box xMax] >= $kux - $tolerance && [$box yMax] >= $kuy - $tolerance} {
    set covered 1
  }
}
if {!$covered} {
  fail "keep-out: no hard placement blockage covers it"
}
foreach layer {M1 M2 M3 M4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $klx + $tolerance && [$box yMin] <= $kly + $tolerance &&
        [$box xMax] >= $kux - $tolerance && [$box yMax] >= $kuy - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "keep-out: no routing blockage on $layer"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $klx $kly $kux $kuy]} {
    fail "keep-out: [$inst getName] lies in it"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $klx $kly $kux $kuy]} {
    fail "keep-out: row [$row getName] runs through it"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in {M1 M2 M3 M4} && [overlaps $box $klx $kly $kux $kuy]} {
        fail "keep-out: [$net getName] has a [$layer getName] wire in it"
        break
      }
    }
  }
}

# FRAME STORE MACROS
# South tier R0 or MY and north tier MX or R180 put the clock end towards the band. The pin edge
# is west in R0 and MX, east in MY and R180.
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
set south {}
set north {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $frame_macro} {
    continue
  }
  if {![regexp {g_buffer\\?\[(\d+)\\?\]\.g_slice\\?\[(\d+)\\?\]} [$inst getName] -> buffer slice]} {
    fail "macros: [$inst getName] has no buffer and slice"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set tier [expr {[$box yMin] < $core_cy ? "south" : "north"}]
  if {$tier eq "south"} {
    set allowed {R0 MY}
    set wanted_tier [expr {$slice < 4 ? "south" : "north"}]
    lappend south [list [$box xMin] [$box xMax] $orient $slice $buffer [$inst getName]]
  } else {
    set allowed {MX R180}
    set wanted_tier [expr {$slice < 4 ? "south" : "north"}]
    lappend north [list [$box xMin] [$box xMax] $orient $slice $buffer [$inst getName]]
  }
  if {$orient ni $allowed} {
    fail "macros: [$inst getName] in the $tier tier is $orient, not one of $allowed"
  }
  if {$tier ne $wanted_tier} {
    fail "macros: slice $slice [$inst getName] lies in the $tier tier"
  }
  if {($tier eq "south" && [$box yMin] != [$core yMin] && abs([$box yMin] - [$core yMin]) > 0.05 * $dbu) ||
      ($tier eq "north" && abs([$box yMax] - [$core yMax]) > 0.05 * $dbu)} {
    fail "macros: [$inst getName] does not stand against the $tier core edge"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macros: [$inst getName] is not fixed"
  }
}
if {[llength $south] != 12 || [llength $north] != 12} {
  fail "macros: [llength $south] south and [llength $north] north frame store macros, not 12 and 12"
}

# Along each tier, the three buffers of a slice stand together, and the macros pair off with pin
# edges facing across a channel.
set channel_spans {}
foreach tier {south north} {
  set row [lsort -integer -index 0 [set $tier]]
  set slices {}
  for {set i 0} {$i < [llength $row]} {incr i} {
    lappend slices [lindex $row $i 3]
  }
  for {set i 0} {$i + 2 < [llength $row]} {incr i 3} {
    if {[llength [lsort -unique [lrange $slices $i [expr {$i + 2}]]]] != 1} {
      fail "macros: $tier tier slices [lrange $slices $i [expr {$i + 2}]] are not one slice's three buffers"
    }
  }
  for {set i 0} {$i + 1 < [llength $row]} {incr i 2} {
    lassign [lindex $row $i] west_lx west_ux west_orient
    lassign [lindex $row [expr {$i + 1}]] east_lx east_ux east_orient
    if {$west_orient ni {MY R180} || $east_orient ni {R0 MX}} {
      fail "macros: $tier pair [lindex $row $i 5] ($west_orient) and [lindex $row [expr {$i + 1}] 5] ($east_orient) do not face each other"
    }
    lappend channel_spans [list $tier $west_ux $east_lx]
  }
}

# CHANNELS
set clock_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
set nearest {}
foreach span $channel_spans {
  lassign $span tier lx ux
  if {$tier eq "south" && ($nearest eq "" || abs(($lx + $ux) / 2 - $core_cx) <= abs(([lindex $nearest 1] + [lindex $nearest 2]) / 2 - $core_cx) + $dbu)} {
    set nearest $span
  }
}
if {$clock_x < [lindex $nearest 1] || $clock_x > [lindex $nearest 2]} {
  fail [format "pins: %s at x = %.2f um is not at the foot of the south channel nearest the middle" $clock_port [um $clock_x]]
}
foreach span $channel_spans {
  lassign $span tier lx ux
  if {$span eq $nearest} {
    continue
  }
  if {$tier eq "south"} {
    set ly [$core yMin]
    set uy [expr {[$core yMin] + round(166.6 * $dbu)}]
  } else {
    set ly [expr {[$core yMax] - round(166.6 * $dbu)}]
    set uy [$core yMax]
  }
  foreach inst $cells {
    if {[overlaps [$inst getBBox] $lx $ly $ux $uy]} {
      fail "channels: [$inst getName] stands in the $tier channel at x = [format %.1f [um $lx]] um"
      break
    }
  }
}

# PINS
set south_top [expr {[$core yMin] + round(166.6 * $dbu)}]
set north_bottom [expr {[$core yMax] - round(166.6 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pins: $name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  set wanted south
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set wanted west
    }
  }
  foreach pattern $east_ports {
    if {[string match $pattern $name]} {
      set wanted east
    }
  }
  if {$side ne $wanted} {
    fail "pins: $name is on the $side edge, not the $wanted edge"
  } elseif {$wanted in {west east} && ([$box yMin] < $south_top || [$box yMax] > $north_bottom)} {
    fail "pins: $name on the $wanted edge lies outside the band"
  }
}

# ROUTING LAYERS
# Routed wires are held to the top layer by the sign-off run; here the settings and the pins are.
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: pin [$bterm getName] is above $target_top_layer"
      }
    }
  }
}

# SCAN
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set scan_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQN} $master]} {
    set excluded 0
    foreach pattern $scan_exclude {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      fail "scan: [$inst getName] is still a $master"
    }
  } elseif {[regexp {^SDFH} $master]} {
    incr scan_flops
    foreach pin {SE SI} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "scan: [$inst getName]/$pin is open"
      }
    }
  } elseif {[regexp {^DFF|^SDF|^ASYNC} $master]} {
    fail "scan: [$inst getName] is a $master, which has no scan twin in the flow"
  }
}
puts "scan flops $scan_flops"

# SCAN CHAINS
# Each chain is traced from scan_out[i] back to scan_in[i], through buffers and inverters and from
# every flop's QN back to its SI. No Liberty is read here, so cells are told by their names.
set chain_count 16
set buffer_cells {^(BUF|HB|INV|CKINV)}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

set clock_muxes [dict create]
foreach inst $cells {
  if {[string match {u_clock_reset.u_mux_*.u_cell} [$inst getName]]} {
    dict set clock_muxes [$inst getName] [regsub {^u_clock_reset\.(u_mux_\w+)\.u_cell$} [$inst getName] {\1}]
  }
}
if {[dict size $clock_muxes] != 4} {
  fail "scan chains: [dict size $clock_muxes] clock muxes u_clock_reset.u_mux_*.u_cell, not 4"
}

# A flop's clock is traced back through buffers, inverters and clock gates to its root mux. The
# answer is the mux's short name, or a sentence that says where the trace stopped.
set root_of_net [dict create]
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  set passed {}
  set root ""
  while {$root eq ""} {
    if {$net eq "NULL"} {
      set root "an open clock"
    } elseif {[dict exists $::root_of_net [$net getName]]} {
      set root [dict get $::root_of_net [$net getName]]
    } elseif {[llength $passed] > 200} {
      set root "a clock loop at [$net getName]"
    } else {
      lappend passed [$net getName]
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        set root "an undriven clock net [$net getName]"
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $::clock_muxes [$inst getName]]} {
        set root [dict get $::clock_muxes [$inst getName]]
      } elseif {[regexp $::buffer_cells $master]} {
        set net [input_net $inst]
      } elseif {[regexp {^ICG} $master]} {
        set net [[$inst findITerm CLK] getNet]
      } else {
        set root "a clock through [plain_name $inst] ($master)"
      }
    }
  }
  foreach name $passed {
    dict set ::root_of_net $name $root
  }
  return $root
}

set chain_of [dict create]
set chain_rows {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan chains: scan_in\[$index\] or scan_out\[$index\] is missing"
    continue
  }

  set net [$scan_out getNet]
  set flops {}
  set between 0
  set reached ""
  while {$reached eq ""} {
    if {$net eq "NULL"} {
      set reached "an open net"
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set reached [$bterm getName]
      }
    }
    if {$reached ne ""} {
      break
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set reached "the undriven net [$net getName]"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$driver getMTerm] getName] eq "QN"} {
      if {$inst in $flops} {
        set reached "a loop at [plain_name $inst]"
        break
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp $buffer_cells $master] && $between < 100000} {
      incr between
      set net [input_net $inst]
    } else {
      set reached "[plain_name $inst] ($master)"
    }
  }
  if {$reached ne "scan_in\[$index\]"} {
    fail "scan chains: chain $index runs back from scan_out\[$index\] to $reached, not to scan_in\[$index\]"
  }
  if {[llength $flops] == 0} {
    fail "scan chains: chain $index holds no flops"
    continue
  }

  set roots [dict create]
  foreach flop $flops {
    dict lappend chain_of [$flop getName] $index
    dict incr roots [clock_root $flop]
  }
  if {[dict size $roots] != 1} {
    fail "scan chains: chain $index is clocked from [join [lmap {root count} $roots {format "%s (%d flops)" $root $count}] {, }]"
  } elseif {![string match u_mux_* [lindex [dict keys $roots] 0]]} {
    fail "scan chains: chain $index has [lindex [dict keys $roots] 0]"
  }

  # The flop nearest scan_out is the last of the chain.
  set last [plain_name [lindex $flops 0]]
  if {[string match *.meta* $last]} {
    fail "scan chains: chain $index ends on the synchronizer first stage $last"
  }
  lappend chain_rows [format "%5d %-10s %6d %8d  %s" $index [join [dict keys $roots] +] [llength $flops] $between $last]
}

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} [$bterm getName] -> direction index] && $index >= $chain_count} {
    fail "scan chains: [$bterm getName] is a port beyond $chain_count chains"
  }
}

# Every SDFH flop is in exactly one chain, but for those that the flow keeps out (the divider
# flops and the excluded patterns), which must be in none.
set chained_flops 0
set kept_out 0
set missing {}
foreach inst $cells {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set excluded [regexp $divider_flops [$inst getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  set chains [expr {[dict exists $chain_of [$inst getName]] ? [dict get $chain_of [$inst getName]] : {}}]
  if {$excluded} {
    incr kept_out
    if {[llength $chains] > 0} {
      fail "scan chains: [plain_name $inst] is kept out of the chains by the flow settings but lies in chain [join $chains {, }]"
    }
  } elseif {[llength $chains] == 0} {
    lappend missing [plain_name $inst]
  } elseif {[llength $chains] > 1} {
    fail "scan chains: [plain_name $inst] lies in chains [join $chains {, }]"
  } else {
    incr chained_flops
  }
}
if {[llength $missing] > 0} {
  fail "scan chains: [llength $missing] SDFH flops lie in no chain, among them [join [lrange $missing 0 2] {, }]"
}

puts [format "%5s %-10s %6s %8s  %s" chain clock flops "buf+inv" "last flop"]
foreach row $chain_rows {
  puts $row
}
puts "scan chains: [llength $chain_rows] traced, $chained_flops flops each in one chain, $kept_out kept out by the flow settings"

if {$failures > 0} {
  puts "floorplan check: $failures failures in $database"
  exit 1
}
puts "floorplan check: passed on $database"
