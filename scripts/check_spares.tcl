source flow/settings.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/9_final.odb"}]
set listing  [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : "$flow_dir/spares.txt"}]
set mapping  [expr {[info exists ::env(CHECK_SPARE_MAPPING)] ? $::env(CHECK_SPARE_MAPPING) : ""}]

set report ""
if {[info exists ::env(CHECK_REPORT)]} {
  set report [open $::env(CHECK_REPORT) a]
}
proc say {line} {
  puts $line
  if {$::report ne ""} {
    puts $::report $line
  }
}

set failures {}
proc fail {message} {
  say "FAIL $message"
  lappend ::failures $message
}

foreach file [concat [list $database $listing] [expr {$mapping eq "" ? {} : [list $mapping]}]] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The net at the top of a chain of buffers
proc enable_source {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# LISTING
set spares {}
set file [open $listing]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "unreadable line in $listing: $line"
  }
  lappend spares $line
}
close $file
if {[llength $spares] == 0} {
  error "$listing lists no spare"
}

# MAPPING OF A METAL-ONLY CHANGE
# A used spare must sit on the nets that the mapping gives it, with dont_touch lifted on it and on
# the tie nets that the mapping names alone. Every other spare stands as placed.
set used [dict create]
set moved {}
set lifted {}
proc spare {name function args} {
  set pins [dict create]
  foreach connection $args {
    lassign [split $connection =] pin net
    dict set pins $pin $net
  }
  dict set ::used $name $pins
}
proc move {name pin from to} { lappend ::moved [list $name $pin $from $to] }
proc tie {name} { lappend ::lifted $name }
proc register {spare rtl} {}
if {$mapping ne ""} {
  source $mapping
  if {[dict size $used] == 0} {
    error "$mapping maps no spare"
  }
  say "mapping: [dict size $used] spares used, [llength $moved] base pins moved, [llength $lifted] tie nets lifted"
}
foreach line $moved {
  lassign $line name pin from to
  set inst [$block findInst $name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
  if {$iterm eq "NULL"} {
    fail "mapping: $name/$pin does not exist"
  } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $to} {
    fail "mapping: $name/$pin is not on $to"
  }
}

# EACH SPARE
set groups [dict create]
set mix [dict create]
set flop_domains [dict create]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
foreach entry $spares {
  lassign $entry group name master x y domain
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "$name is gone"
    continue
  }
  dict lappend groups $group $inst
  dict incr mix $master
  if {[[$inst getMaster] getName] ne $master} {
    fail "$name is [[$inst getMaster] getName], placed as $master"
  }
  lassign [$inst getLocation] ix iy
  if {abs($ix - round($x * $dbu)) > 0 || abs($iy - round($y * $dbu)) > 0} {
    fail [format "%s stands at %.3f %.3f um, placed at %.3f %.3f" $name [expr {double($ix) / $dbu}] \
      [expr {double($iy) / $dbu}] $x $y]
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "$name is [$inst getPlacementStatus], not FIXED"
  }
  if {[dict exists $used $name]} {
    if {[$inst isDoNotTouch]} {
      fail "$name is used and still dont_touch"
    }
  } elseif {![$inst isDoNotTouch]} {
    fail "$name is not dont_touch"
  }
}
dict for {name pins} $used {
  if {[$block findInst $name] eq "NULL" || [lsearch -index 1 $spares $name] < 0} {
    fail "mapping: $name is no spare of the listing"
  }
}

# Ties, inputs and outputs, group by group
dict for {group members} $groups {
  set tie ""
  foreach inst $members {
    if {[[$inst getMaster] getName] eq $spare_tie} {
      set tie $inst
    }
  }
  if {$tie eq ""} {
    fail "group $group has no tie cell"
    continue
  }
  set tie_net ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "" || $tie_net eq "NULL"} {
    fail "group $group: the tie has no net"
    continue
  }
  if {[lsearch -exact $lifted [$tie_net getName]] >= 0} {
    if {[$tie_net isDoNotTouch]} {
      fail "group $group: [$tie_net getName] is still dont_touch, though the mapping lifts it"
    }
  } elseif {![$tie_net isDoNotTouch]} {
    fail "group $group: the tie's net is not dont_touch"
  }
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $members [$iterm getInst]] < 0} {
      fail "group $group: its tie also holds [$iterm getName], which is no spare of the group"
    }
  }
  foreach inst $members {
    if {$inst eq $tie} {
      continue
    }
    set flop [expr {[$inst findITerm SI] ne "NULL"}]
    set pins [expr {[dict exists $used [$inst getName]] ? [dict get $used [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {SIGNAL CLOCK}} {
        continue
      }
      set net [$iterm getNet]
      if {[dict exists $pins $pin]} {
        set want [dict get $pins $pin]
        if {$net eq "NULL" || [$net getName] ne $want} {
          fail "[$iterm getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], mapped to $want"
        } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] < 2} {
          fail "[$iterm getName] drives nothing"
        }
        continue
      }
      if {[dict size $pins] > 0 && [$iterm isOutputSignal] && !$flop} {
        fail "[$iterm getName] is used but its output is not in the mapping"
        continue
      }
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "[$iterm getName] is open"
        } elseif {$flop && $pin eq "CLK"} {
          set driver [driver_of $net]
          if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            fail "[$iterm getName] is on [$net getName], which no tree buffer drives"
          }
        } elseif {$flop && $pin eq "SE"} {
          if {[enable_source $net] ne $enable_net} {
            fail "[$iterm getName] is on [$net getName], which the scan enable does not drive"
          }
        } elseif {$flop && $pin eq "SI"} {
          if {[$net getName] eq "[$inst getName]_qn"} {
            fail "[$iterm getName] still reads its own QN: the flop is in no chain"
          }
        } elseif {$net ne $tie_net} {
          fail "[$iterm getName] is on [$net getName], not its group's tie"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        set loads 0
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        set loads [expr {$loads + [llength [$net getBTerms]]}]
        if {!$flop && $loads > 0} {
          fail "[$iterm getName] drives $loads loads"
        }
        if {$flop && $loads != 1 && [dict size $pins] == 0} {
          fail "[$iterm getName] drives $loads loads, not the next in its chain"
        }
      }
    }
  }
}

# COUNTS
set expected [dict create]
foreach {master count} $spare_group {
  dict set expected $master $count
}
dict set expected $spare_tie 1
dict for {master count} $expected {
  set found [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
  if {$found != $count * [dict size $groups]} {
    fail "$found $master in [dict size $groups] groups, not $count a group"
  }
}
set area 0.0
foreach entry $spares {
  set master [[ord::get_db] findMaster [lindex $entry 2]]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
say [format "spares: %d groups, %d cells, %.1f um2, in %s" [dict size $groups] [llength $spares] $area [file tail $database]]
foreach master [lsort [dict keys $mix]] {
  say [format "spares: %4d %s" [dict get $mix $master] $master]
}

# REACH OF THE STATUS LOGIC
# Groups by distance from the STATUS event registers, with the cells gathered so far.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  foreach pattern $spare_status_registers {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
if {[llength $xs] == 0} {
  fail "no register matches $spare_status_registers"
} else {
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  say [format "reach: %d STATUS registers about %.1f %.1f um" [llength $xs] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
  set order {}
  dict for {group members} $groups {
    lassign [[lindex $members 0] getLocation] x y
    lappend order [list [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}] $group]
  }
  set kinds {INV MAJ NAND2 NOR2 AO ring_clk}
  set gathered [dict create INV 0 MAJ 0 NAND2 0 NOR2 0 AO 0 ring_clk 0]
  say "reach: group  distance  INV  MAJ NAND2 NOR2 AO(I)22 ring_clk flops"
  set met ""
  foreach item [lsort -real -index 0 $order] {
    lassign $item distance group
    foreach inst [dict get $groups $group] {
      if {[dict exists $used [$inst getName]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      foreach kind {INV MAJ NAND2 NOR2} {
        if {[string match ${kind}x* $master]} {
          dict incr gathered $kind
        }
      }
      if {[string match AO*22x* $master]} {
        dict incr gathered AO
      }
      if {[$inst findITerm SI] ne "NULL"} {
        foreach entry $spares {
          if {[lindex $entry 1] eq [$inst getName] && [lindex $entry 5] eq "ring_clk"} {
            dict incr gathered ring_clk
          }
        }
      }
    }
    set enough 1
    foreach {kind need} $spare_eco_need {
      if {[dict get $gathered $kind] < $need} {
        set enough 0
      }
    }
    say [format "reach: %5s  %6.1f um %4d %4d %5d %4d %7d %8d%s" $group $distance {*}[lmap kind $kinds {dict get $gathered $kind}] \
      [expr {$enough && $met eq "" ? "   ECO 1 fits" : ""}]]
    if {$enough && $met eq ""} {
      set met [list $group $distance]
    }
  }
  if {$met eq ""} {
    fail "reach: all groups together do not hold a change the size of ECO 1 ($spare_eco_need)"
  }
}

# VERDICT
if {[llength $failures] > 0} {
  say "CHECK FAIL spares ([llength $failures] failures)"
  exit 1
}
if {$mapping ne ""} {
  say "CHECK PASS spares ([llength $spares] cells in [dict size $groups] groups in place, [dict size $used] used as mapped, the rest untouched)"
} else {
  say "CHECK PASS spares ([llength $spares] cells in [dict size $groups] groups in place and untouched)"
}
