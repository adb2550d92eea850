source flow/settings.tcl

# TARGETS
set slvt_limit      0.28
set floorplan_target $utilization

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/9_final.odb"}]
if {![file exists $database]} {
  error "missing $database"
}
read_db $database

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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# CELL CLASSES
# Fill and taps are told by their LEF class, macros by their block class. Every other instance is
# a standard cell and must carry one of the three Vt suffixes.
set count [dict create fill 0 tap 0 macro 0 L 0 R 0 SL 0]
set area  [dict create fill 0.0 tap 0.0 macro 0.0 L 0.0 R 0.0 SL 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    set class fill
  } elseif {$type eq "CORE_WELLTAP"} {
    set class tap
  } elseif {[$master isBlock]} {
    set class macro
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set class $vt
  } else {
    lappend unknown "[$inst getName] ([$master getName], $type)"
    continue
  }
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach entry [lrange $unknown 0 9] {
  say "FAIL cells: $entry has no Vt suffix"
}
if {[llength $unknown] > 0} {
  lappend failures "[llength $unknown] cells of no known class"
}

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
set cell_area [expr {[dict get $area L] + [dict get $area R] + [dict get $area SL]}]
if {$cells == 0} {
  error "no standard cells in $database"
}

# VT MIX
say ""
say "Cells of $database"
say "Standard cells are counted without fill, taps and macros."
say ""
say [format "%-6s %8s %7s %12s %7s" Vt cells share "area um2" share]
foreach {vt label} {L LVT R RVT SL SLVT} {
  say [format "%-6s %8d %6.2f%% %12.1f %6.2f%%" $label [dict get $count $vt] \
    [expr {100.0 * [dict get $count $vt] / $cells}] [dict get $area $vt] \
    [expr {100.0 * [dict get $area $vt] / $cell_area}]]
}
say [format "%-6s %8d %7s %12.1f" total $cells "" $cell_area]
say [format "Left out: %d fill, %d taps, %d macros" [dict get $count fill] [dict get $count tap] [dict get $count macro]]

set slvt_share [expr {double([dict get $count SL]) / $cells}]
if {$slvt_share > $slvt_limit} {
  say [format "SLVT share %.2f%% of cells, limit %.0f%%: FAIL" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  lappend failures "SLVT share"
} else {
  say [format "SLVT share %.2f%% of cells, limit %.0f%%: pass" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {$cell_area + [dict get $area tap] + [dict get $area macro]}]
say ""
say [format "Core %.1f x %.1f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
say [format "Standard cells %.1f um2, taps %.1f um2, macros %.1f um2, fill %.1f um2 (not counted)" $cell_area \
  [dict get $area tap] [dict get $area macro] [dict get $area fill]]
say [format "Utilization %.2f%% (cells, taps and macros over the core). The %.0f%% target holds at the floorplan, so the final figure is reported only." \
  [expr {100 * $used / $core_area}] [expr {100 * $floorplan_target}]]

# VERDICT
say ""
if {[llength $failures] > 0} {
  say "CHECK FAIL ([join $failures {, }])"
} else {
  say "CHECK PASS"
}
if {$report ne ""} {
  close $report
}
exit [expr {[llength $failures] > 0}]
