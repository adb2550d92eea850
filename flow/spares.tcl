source flow/settings.tcl
load_stage 4_1_global

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
report_utilization "without spares"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# LOGIC BAND
# Between the frame store tiers, over the core's width.
set south_top ""
set north_bottom ""
set core [$block getCoreArea]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $frame_macro} {
    continue
  }
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2 < $core_cy} {
    set south_top [expr {$south_top eq "" ? [$box yMax] : max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {$north_bottom eq "" ? [$box yMin] : min($north_bottom, [$box yMin])}]
  }
}
if {$south_top eq "" || $north_bottom eq ""} {
  error "spares: no frame store tiers found"
}
set band [list [$core xMin] $south_top [$core xMax] $north_bottom]
puts [format "spares: logic band y %.2f to %.2f um" [um $south_top] [um $north_bottom]]

# FREE ROWS
# A group stands on one row, clear of fixed cells (taps, macros) and of every blockage (the clock
# channel's soft one among them). Rows are already cut around the macros' halos, the channels and
# the keep-out.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} || [$inst isFixed]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each row of the band with the x spans that its obstacles take
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $south_top || [$box yMax] > $north_bottom} {
    continue
  }
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 < [$box yMax] && [$box yMin] < $oy1} {
      lappend taken [list $ox0 $ox1]
    }
  }
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] $taken]
}
if {[llength $rows] == 0} {
  error "spares: no rows in the logic band"
}

# The group's cells in order along the row, and its width in sites
set site_width [[[lindex [lindex $rows 0] 0] getSite] getWidth]
set group_cells {}
foreach {master count} $spare_group {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no cell $master"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells $master
  }
}
set group_width [[$db findMaster $spare_tie] getWidth]
foreach master $group_cells {
  incr group_width [[$db findMaster $master] getWidth]
}

proc span_free {taken x0 x1} {
  foreach span $taken {
    lassign $span sx0 sx1
    if {$x0 < $sx1 && $sx0 < $x1} {
      return 0
    }
  }
  return 1
}

# The free span nearest a point: the rows nearest it, and in each the sites outwards from the
# point. Returns {row x}, or "" where the twelve nearest rows have no room within 20 um.
proc free_span {x y} {
  set candidates {}
  set number 0
  foreach entry $::rows {
    lassign $entry row rx0 ry0 rx1 ry1
    lappend candidates [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $number]
    incr number
  }
  foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 11] {
    lassign [lindex $::rows [lindex $candidate 1]] row rx0 ry0 rx1 ry1 taken
    set start [expr {$rx0 + (($x - $::group_width / 2 - $rx0) / $::site_width) * $::site_width}]
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set gx [expr {$start + $sign * $step * $::site_width}]
        if {$gx >= $rx0 && $gx + $::group_width <= $rx1 && [span_free $taken $gx [expr {$gx + $::group_width}]]} {
          return [list [lindex $candidate 1] $gx]
        }
      }
    }
  }
  return ""
}

# CLOCK DOMAINS
# A register's domain is the root mux that its clock net comes from, through the clock gates. The
# clock tree is not built yet, so each domain's root net is the mux's output net.
set domain_net [dict create]
set mux_domain [dict create]
set clock_roots {
  u_clock_reset.u_mux_fast.u_cell clk_fast
  u_clock_reset.u_mux_half.u_cell clk_half
  u_clock_reset.u_mux_qtr.u_cell  clk_qtr
  u_clock_reset.u_mux_ring.u_cell ring_clk
}
dict for {mux clock} $clock_roots {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "spares: no root mux $mux"
  }
  dict set domain_net $clock [[$inst findITerm Y] getNet]
  dict set mux_domain $mux $clock
}

proc clock_domain {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[dict exists $::mux_domain [$driver getName]]} {
      return [dict get $::mux_domain [$driver getName]]
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$driver findITerm A]
    }
    if {$clock_pin eq "NULL"} {
      return ""
    }
    set net [$clock_pin getNet]
  }
  return ""
}

set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![regexp $divider_flops [$inst getName]]} {
    set domain [clock_domain $inst]
    if {$domain ne ""} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y $domain]
    }
  }
}

# Registers of each domain within the radius of a point
proc local_counts {x y} {
  set radius [dbu $::spare_domain_radius]
  set counts [dict create]
  foreach register $::registers {
    lassign $register rx ry domain
    if {abs($rx - $x) + abs($ry - $y) <= $radius} {
      dict incr counts $domain
    }
  }
  return $counts
}

# GRID
# A coarse grid over the whole band, and a finer one over each control unit, whose registers are
# the likeliest to change after tape-out. A control unit's area is the middle 80% of its cells'
# placement in each direction.
set points {}
lassign $band bx0 by0 bx1 by1
set pitch [dbu $spare_pitch]
set columns [expr {max(1, int(double($bx1 - $bx0) / $pitch))}]
set lines   [expr {max(1, int(double($by1 - $by0) / $pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    lappend points [list [expr {$bx0 + ($column + 0.5) * ($bx1 - $bx0) / $columns}] \
      [expr {$by0 + ($line + 0.5) * ($by1 - $by0) / $lines}] band]
  }
}
set coarse [llength $points]

set dense_pitch [dbu $spare_dense_pitch]
foreach unit $spare_dense_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 10} {
    error "spares: control unit $unit has [llength $xs] cells"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low  [expr {int(0.1 * [llength $xs])}]
  set high [expr {int(0.9 * [llength $xs])}]
  set ux0 [lindex $xs $low]
  set ux1 [lindex $xs $high]
  set uy0 [lindex $ys $low]
  set uy1 [lindex $ys $high]
  set unit_columns [expr {max(1, int(round(double($ux1 - $ux0) / $dense_pitch)))}]
  set unit_lines   [expr {max(1, int(round(double($uy1 - $uy0) / $dense_pitch)))}]
  set added 0
  for {set column 0} {$column < $unit_columns} {incr column} {
    for {set line 0} {$line < $unit_lines} {incr line} {
      set x [expr {$ux0 + ($column + 0.5) * ($ux1 - $ux0) / $unit_columns}]
      set y [expr {$uy0 + ($line + 0.5) * ($uy1 - $uy0) / $unit_lines}]
      set near 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $dense_pitch / 2} {
          set near 1
        }
      }
      if {!$near} {
        lappend points [list $x $y $unit]
        incr added
      }
    }
  }
  puts [format "spares: %s in x %.1f to %.1f, y %.1f to %.1f um, %d groups" $unit [um $ux0] [um $ux1] \
    [um $uy0] [um $uy1] $added]
}

# One group beside the stages of each ring port, within their reach of the pins
set inset [dbu $spare_port_inset]
foreach {pattern edge} $spare_port_groups {
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $ys] == 0} {
    error "spares: no pins match $pattern"
  }
  set x [expr {$edge eq "west" ? [$core xMin] + $inset : [$core xMax] - $inset}]
  lappend points [list $x [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] $pattern]
}
set ports [expr {[llength $spare_port_groups] / 2}]

# GROUPS
# Each group is one row of cells with its own tie cell, whose low output holds every input. The
# flop's D is tied too, SE is on the scan enable, and SI reads its own QN until the chains are
# stitched. Its clock is its domain's root net, from which the tree builder gives it a leaf.
# Every spare is FIXED, so that placement and the tree leave it in place. The tie cells, their
# nets and the combinational spares are dont_touch from here on, so that no repair resizes,
# buffers or removes them. The flops get dont_touch once the tree and the chains are built,
# since both must still connect their pins.
# Sites first, each on the free span nearest its grid point.
set sites {}
foreach point $points {
  lassign $point x y where
  set span [free_span [expr {round($x)}] [expr {round($y)}]]
  if {$span eq ""} {
    error [format "spares: no free row span near %.1f %.1f um" [um $x] [um $y]]
  }
  lassign $span number gx
  set row [lindex [lindex $rows $number] 0]
  set entry [lindex $rows $number]
  lset rows $number 5 [concat [lindex $entry 5] [list [list $gx [expr {$gx + $group_width}]]]]
  lappend sites [list $number $gx [[$row getBBox] yMin] [local_counts $gx [[$row getBBox] yMin]]]
}

# A group's flop joins the domain with the most registers around it. A domain left with fewer than
# its share (spare_min_flops, or one for each spare_flop_share registers) then takes the groups
# with the most of its own registers around them, from domains above their own share.
set site_domains {}
set flop_domains [dict create]
foreach site $sites {
  set best ""
  dict for {domain count} [lindex $site 3] {
    if {$best eq "" || $count > $best_count} {
      set best $domain
      set best_count $count
    }
  }
  if {$best eq ""} {
    set best ring_clk
  }
  lappend site_domains $best
  dict incr flop_domains $best
}
set share [dict create]
foreach register $registers {
  dict incr share [lindex $register 2]
}
dict for {domain count} $share {
  dict set share $domain [expr {max($spare_min_flops, $count / $spare_flop_share)}]
}
dict for {mux domain} $clock_roots {
  while {![dict exists $flop_domains $domain] || [dict get $flop_domains $domain] < [dict get $share $domain]} {
    set pick ""
    for {set index 0} {$index < [llength $sites]} {incr index} {
      set current [lindex $site_domains $index]
      if {$current eq $domain || [dict get $flop_domains $current] <= [dict get $share $current]} {
        continue
      }
      set counts [lindex [lindex $sites $index] 3]
      set count [expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}]
      if {$pick eq "" || $count > $pick_count} {
        set pick $index
        set pick_count $count
      }
    }
    if {$pick eq "" || $pick_count == 0} {
      error "spares: no group near registers of $domain for its spare flops"
    }
    dict incr flop_domains [lindex $site_domains $pick] -1
    lset site_domains $pick $domain
    dict incr flop_domains $domain
  }
}

set enable_net [[$block findBTerm $scan_enable_port] getNet]
set listing [open $flow_dir/spares.txt w]
puts $listing "# group name master x_um y_um domain (written by flow/spares.tcl)"
set group 0
set cells 0
set area 0.0
set mix [dict create]
foreach site $sites domain $site_domains {
  lassign $site number gx gy
  set row [lindex [lindex $rows $number] 0]
  set orient [$row getOrient]

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${group}_tie]
  set tie_net [odb::dbNet_create $block spare_${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set members [list $tie]
  set index 0
  foreach master $group_cells {
    set cell_master [$db findMaster $master]
    regexp {^([A-Za-z0-9]+?)x} $master -> kind
    set inst [odb::dbInst_create $block $cell_master spare_${group}_[string tolower $kind]_$index]
    incr index
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect [dict get $domain_net $domain] }
        SE      { $iterm connect $enable_net }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
    if {[$inst findITerm SI] ne "NULL"} {
      set output [odb::dbNet_create $block [$inst getName]_qn]
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
    }
    lappend members $inst
  }

  set cursor $gx
  foreach inst $members {
    $inst setOrient $orient
    $inst setLocation $cursor $gy
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    dict incr mix [$master getName]
    incr cells
    puts $listing [format "%d %s %s %.3f %.3f %s" $group [$inst getName] [$master getName] \
      [um [lindex [$inst getLocation] 0]] [um $gy] [expr {[$inst findITerm SI] ne "NULL" ? $domain : "-"}]]
  }
  incr group
}
close $listing
global_connect

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SI] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_low$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d groups (%d on the band grid, %d over control units, %d beside ring ports), %d cells, %.1f um2" \
  $group $coarse [expr {$group - $coarse - $ports}] $ports $cells $area]
dict for {master count} $mix {
  puts [format "spares: %4d %s" $count $master]
}
dict for {domain count} $flop_domains {
  puts [format "spares: %4d flops on %s" $count $domain]
}
report_utilization "with spares"

save_stage 4_2_spares
