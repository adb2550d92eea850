set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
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

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Buffers and inverters are told by their Liberty function, so clock cells (CKINV) count too.
set cell_kind [dict create]
proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::cell_kind $name]} {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      dict set ::cell_kind $name other
    } elseif {[$cell is_buffer]} {
      dict set ::cell_kind $name buffer
    } elseif {[$cell is_inverter]} {
      dict set ::cell_kind $name inverter
    } else {
      dict set ::cell_kind $name other
    }
  }
  return [dict get $::cell_kind $name]
}

proc is_buffer {inst} {
  return [expr {[cell_kind $inst] eq "buffer"}]
}

proc is_inverter {inst} {
  return [expr {[cell_kind $inst] eq "inverter"}]
}

# SCAN FLOPS
# Flops that the swap skipped stay DFFHQN. An excluded flop that was swapped all the same gets
# its own D on SI below, so it acts as a plain flop and is in no chain.
# The divider flops are kept out in the same way. Their outputs are the sources of clk_half and
# clk_qtr, and a scan wire there would delay both trees. Shift mode loses nothing, because
# scan_mode holds the divider and its muxes select scan_clk.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  set excluded [regexp $divider_flops [$inst getName]]
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend plain_flops $inst
  } else {
    lappend scan_flops $inst
  }
}
if {[llength $scan_flops] == 0} {
  error "scan stitch: no SDFH flops in the design"
}

# CLOCK DOMAINS
# Each clock pin is traced back through buffers and clock gates to the scan mux of its root.
set clock_roots {
  u_clock_reset.u_mux_fast.u_cell clk_fast
  u_clock_reset.u_mux_half.u_cell clk_half
  u_clock_reset.u_mux_qtr.u_cell  clk_qtr
  u_clock_reset.u_mux_ring.u_cell ring_clk
}
dict for {root domain} $clock_roots {
  if {[$block findInst $root] eq "NULL"} {
    error "scan stitch: clock mux $root is missing"
  }
}

set domain_of_net [dict create]
proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  set path {}
  while {1} {
    if {$net eq "NULL"} {
      error "scan stitch: clock of [$flop getName] is open"
    }
    if {[dict exists $::domain_of_net [$net getName]]} {
      set domain [dict get $::domain_of_net [$net getName]]
      break
    }
    lappend path [$net getName]
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan stitch: clock of [$flop getName] has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    if {[dict exists $::clock_roots [$inst getName]]} {
      set domain [dict get $::clock_roots [$inst getName]]
      break
    }
    if {[is_buffer $inst]} {
      set net [input_net $inst]
    } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      error "scan stitch: clock of [$flop getName] passes through [$inst getName] ([[$inst getMaster] getName])"
    }
  }
  foreach name $path {
    dict set ::domain_of_net $name $domain
  }
  return $domain
}

set domains [dict create]
foreach inst $scan_flops {
  dict lappend domains [clock_domain $inst] $inst
}

# CHAINS PER DOMAIN
# Each domain gets one chain, and every further chain goes to the domain whose chains are longest
# at that point. The counts then follow the flop counts and the longest chain is as short as it
# can be.
set chain_count 16
set chains_in [dict create]
dict for {domain flops} $domains {
  dict set chains_in $domain 1
}
if {[dict size $chains_in] > $chain_count} {
  error "scan stitch: [dict size $chains_in] clock domains for $chain_count chains"
}
for {set given [dict size $chains_in]} {$given < $chain_count} {incr given} {
  set longest ""
  dict for {domain flops} $domains {
    set length [expr {double([llength $flops]) / [dict get $chains_in $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_in $longest
}

# ORDER BY LOCATION
# A domain is walked as a serpentine through strips of its placed flops and cut into chains of
# equal length, so that each chain covers one compact part of the domain. The strip direction and
# width that give the shortest walk are taken.
proc serpentine {points axis width} {
  set keyed {}
  foreach point $points {
    lassign $point inst x y
    if {$axis eq "x"} {
      set strip [expr {int($y / $width)}]
      set along $x
    } else {
      set strip [expr {int($x / $width)}]
      set along $y
    }
    if {$strip % 2} {
      set along [expr {-$along}]
    }
    lappend keyed [list $strip $along $point]
  }
  set walk {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [lindex $entry 2]
  }
  return $walk
}

proc walk_length {walk} {
  set length 0
  for {set k 1} {$k < [llength $walk]} {incr k} {
    incr length [distance [lrange [lindex $walk [expr {$k - 1}]] 1 2] [lrange [lindex $walk $k] 1 2]]
  }
  return $length
}

set chains {}
dict for {domain flops} $domains {
  set points {}
  foreach inst $flops {
    lappend points [concat $inst [centre $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + 1) * ([lindex $ys end] - [lindex $ys 0] + 1)}]
  set pitch [expr {sqrt($area / [llength $points])}]
  set best {}
  foreach axis {x y} {
    foreach factor {0.5 0.75 1.0 1.5 2.0 3.0} {
      set walk [serpentine $points $axis [expr {max(1, int($pitch * $factor))}]]
      set length [walk_length $walk]
      if {$best eq "" || $length < $best_length} {
        set best $walk
        set best_length $length
      }
    }
  }
  set count [dict get $chains_in $domain]
  set total [llength $best]
  for {set index 0} {$index < $count} {incr index} {
    set start [expr {$index * $total / $count}]
    set end   [expr {($index + 1) * $total / $count - 1}]
    lappend chains [list $domain [lmap point [lrange $best $start $end] {lindex $point 0}]]
  }
}

# PORTS
# The chains are matched to port pairs by the wire from scan_in to the first flop and from the
# last flop to scan_out, cheapest first, and each chain is turned to suit its pair.
set port_pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  lappend port_pairs [list $index $scan_in $scan_out]
}

set options {}
for {set number 0} {$number < [llength $chains]} {incr number} {
  lassign [lindex $chains $number] domain flops
  set head [centre [lindex $flops 0]]
  set tail [centre [lindex $flops end]]
  foreach pair $port_pairs {
    lassign $pair index scan_in scan_out
    set in_at  [centre $scan_in]
    set out_at [centre $scan_out]
    lappend options [list [expr {[distance $in_at $head] + [distance $tail $out_at]}] $number $index 0]
    lappend options [list [expr {[distance $in_at $tail] + [distance $head $out_at]}] $number $index 1]
  }
}
set placed_chains [dict create]
set used_chains {}
foreach option [lsort -integer -index 0 $options] {
  lassign $option cost number index reversed
  if {[dict exists $placed_chains $index] || $number in $used_chains} {
    continue
  }
  lassign [lindex $chains $number] domain flops
  if {$reversed} {
    set flops [lreverse $flops]
  }
  dict set placed_chains $index [list $domain $flops]
  lappend used_chains $number
}

# SYNCHRONIZERS
# Where a chain would end on first stages of synchronizers (meta), the last flop before them is
# moved to the end, so that no first stage drives a port.
set moved 0
dict for {index chain} $placed_chains {
  lassign $chain domain flops
  set keep [expr {[llength $flops] - 1}]
  while {$keep >= 0 && [regexp {\.meta[^.]*$} [[lindex $flops $keep] getName]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "scan stitch: chain $index holds only synchronizer first stages"
  }
  if {$keep < [llength $flops] - 1} {
    set flops [concat [lreplace $flops $keep $keep] [lindex $flops $keep]]
    dict set placed_chains $index [list $domain $flops]
    incr moved
  }
}

# STITCHING
# SI of each flop reads QN of the one before, so every stage inverts.
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[regsub -all {[^A-Za-z0-9]+} [$flop getName] _]"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low, so the port is taken off its tie net first. Buffers and tie cells
# that fed nothing else are removed with it.
proc free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] && ![regexp {^TIE} [[$inst getMaster] getName]]} {
      return
    }
    set upstream [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$upstream eq "NULL"} {
      return
    }
    set net $upstream
  }
}

dict for {index chain} $placed_chains {
  lassign $chain domain flops
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [port_net $scan_in]
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $flop]
  }
  free_port $scan_out
  $scan_out connect $previous
}

# SCAN ENABLE TREE
# The old fan-out of scan_en, with whatever buffers an earlier step put in it, is taken down. Every
# load that it reached through an even number of inverters is driven again from a tree built by
# location: leaf buffers over groups of nearby SE pins, trunk levels over groups of buffers, and a
# port buffer on the rows nearest the pin. The repair steps would otherwise rebuild the tree
# inside the port buffer as a much deeper chain of inverters, so its cells and nets are
# dont_touch.
# The clock gates are dont_touch too, which would keep their SE pins on the old tree. The
# constraints read at the end set it again.
unset_dont_touch [get_cells $clock_cells]
set enable_port [$block findBTerm $scan_enable_port]
set enable_net  [$enable_port getNet]
set old_cells {}
set enable_loads {}
set pending [list [list $enable_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend old_cells $inst
      lappend pending [list [[output_iterm $inst] getNet] [expr {$inverted ^ [is_inverter $inst]}]]
    } elseif {$inverted} {
      error "scan stitch: [$inst getName]/[[$iterm getMTerm] getName] reads scan_en inverted"
    } else {
      lappend enable_loads [list [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
}
foreach inst $old_cells {
  set net [[output_iterm $inst] getNet]
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm [$enable_net getITerms] {
  $iterm disconnect
}

set points {}
foreach load $enable_loads {
  lassign $load name pin
  set inst [$block findInst $name]
  lappend points [concat [$inst findITerm $pin] [centre $inst]]
}

# Splits points by location into about equal groups of at most limit each, halving the longer side.
proc group_by_location {points limit} {
  set count [llength $points]
  if {$count <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $points]
  set groups [expr {($count + $limit - 1) / $limit}]
  set split [expr {$count * ($groups / 2) / $groups}]
  return [concat [group_by_location [lrange $sorted 0 [expr {$split - 1}]] $limit] \
    [group_by_location [lrange $sorted $split end] $limit]]
}

proc place_buffer {master name points location} {
  set buffer [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach point $points {
    [lindex $point 0] connect $net
  }
  lappend ::enable_tree $buffer $net
  return [concat [$buffer findITerm A] [centre $buffer]]
}

# A group buffer stands on the member nearest the group's centre, which is always on a placed row.
proc group_location {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 1]
    incr y [lindex $point 2]
  }
  set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  set best [lrange [lindex $points 0] 1 2]
  foreach point $points {
    if {[distance [lrange $point 1 2] $target] < [distance $best $target]} {
      set best [lrange $point 1 2]
    }
  }
  return $best
}

# The port buffer takes the nearest row outside every placement blockage, which keeps it out of
# the clock channel.
proc row_location_near {target} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set blocked 0
    foreach blockage [$::block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] &&
          [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      continue
    }
    set x [expr {min(max([lindex $target 0], [$box xMin]), [$box xMax] - 1)}]
    set y [$box yMin]
    if {$best eq "" || [distance [list $x $y] $target] < [distance $best $target]} {
      set best [list $x $y]
    }
  }
  return $best
}

set enable_tree  {}
set leaf_master  [$db findMaster BUFx4f_ASAP7_75t_R]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_R]
set leaf_limit   24  ;# SE pins of about 1 fF each, within some 10 um
set trunk_limit  12
set buffer_count 0
set level 0
while {[llength $points] > 1 || $level == 0} {
  set next {}
  foreach group [group_by_location $points [expr {$level == 0 ? $leaf_limit : $trunk_limit}]] {
    lappend next [place_buffer [expr {$level == 0 ? $leaf_master : $trunk_master}] \
      scan_enable_buffer_${level}_[incr buffer_count] $group [group_location $group]]
  }
  set points $next
  incr level
}
set port_buffer [place_buffer $trunk_master scan_enable_buffer_port $points [row_location_near [centre $enable_port]]]
[lindex $port_buffer 0] connect $enable_net
incr buffer_count
foreach object $enable_tree {
  $object setDoNotTouch 1
}

# PLAIN FLOPS
# SI reads the same net as D, so SE selects nothing. A tie cell would not do here, because the
# repair step names its copies after their loads and the clock tree trial finds the divider flops
# by name.
foreach inst $plain_flops {
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} {
    error "scan stitch: [$inst getName] has no D input"
  }
  set si [$inst findITerm SI]
  $si disconnect
  $si connect $data
}
global_connect

# CHAIN LIST
set total_wire 0
set longest_hop 0
set file [open $flow_dir/scan_chains.txt w]
puts $file [format "# %-5s %-9s %6s %s" chain domain length "first and last flop"]
dict for {index chain} [lsort -stride 2 -integer -index 0 $placed_chains] {
  lassign $chain domain flops
  puts $file [format "%-7d %-9s %6d %s %s" $index $domain [llength $flops] \
    [string map {\\ ""} [[lindex $flops 0] getName]] [string map {\\ ""} [[lindex $flops end] getName]]]
  for {set k 1} {$k < [llength $flops]} {incr k} {
    set hop [distance [centre [lindex $flops [expr {$k - 1}]]] [centre [lindex $flops $k]]]
    incr total_wire $hop
    set longest_hop [expr {max($longest_hop, $hop)}]
  }
}
close $file

dict for {domain flops} $domains {
  set lengths {}
  dict for {index chain} $placed_chains {
    if {[lindex $chain 0] eq $domain} {
      lappend lengths [llength [lindex $chain 1]]
    }
  }
  puts [format "scan stitch: %-9s %5d flops in %2d chains of %s" $domain [llength $flops] \
    [dict get $chains_in $domain] [join [lsort -unique -integer $lengths] " or "]]
}
puts [format "scan stitch: %d flops in %d chains, %.0f um between flops, longest hop %.1f um" \
  [llength $scan_flops] $chain_count [expr {double($total_wire) / $dbu}] [expr {double($longest_hop) / $dbu}]]
puts [format "scan stitch: scan_en drives %d loads through %d buffers in %d levels, %d old buffers removed" \
  [llength $enable_loads] $buffer_count [expr {$level + 1}] [llength $old_cells]]
puts "scan stitch: $moved chain ends moved off synchronizer first stages,\
  [llength $plain_flops] scan flops left as plain flops"

# With scan_in loaded, the constraints now bound the scan ports as well.
read_constraints
