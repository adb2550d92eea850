source flow/settings.tcl

# PATHS THROUGH USED SPARES
# A used spare is one that a metal-only change took, so its dont_touch is lifted. For each clock
# domain the worst setup path (at SS) or hold path (at FF) through any used spare is reported,
# with the spares on it. The check fails where such a path has negative slack, or where no spare
# is used at all.

set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss-func"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/9_final.odb"}]
# CHECK_SPEF names the extraction of a routed database; "placement" takes placement estimates.
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/9_final.spef"}]
set estimated [expr {$spef eq "placement"}]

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

# SESSION
# CHECK_CORNER is CORNER-MODE, ss or ff with func or shift: setup at SS, hold at FF.
if {![regexp {^(ss|ff)-(func|shift)$} $corner -> lib_corner mode]} {
  error "CHECK_CORNER is $corner, not ss or ff with func or shift"
}
set libraries [expr {$lib_corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}]
set check     [expr {$lib_corner eq "ss" ? "max" : "min"}]
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
foreach file [list $database $sdc {*}[expr {$estimated ? {} : [list $spef]}] {*}$libraries {*}$::env(MACRO_LIBS)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
if {!$estimated} {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc $sdc
if {$estimated} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# USED SPARES
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]
      && [[$inst getMaster] getName] ne $spare_tie} {
    lappend used [$inst getName]
  }
}
if {[llength $used] == 0} {
  fail "no spare is used in [file tail $database]"
}
say [format "spare paths: %s %s, %s, %d used spares, %s" [string toupper $lib_corner] $mode \
  [expr {$check eq "max" ? "setup" : "hold"}] [llength $used] \
  [expr {$estimated ? "placement estimates" : [file tail $spef]}]]

# WORST PATH A DOMAIN
# Each used spare's output pin, or a flop's data pin, is a point the path must pass.
set worst [dict create]
set each [dict create]
foreach name $used {
  set cell [get_cells $name]
  set pins [get_pins -of_objects $cell -filter "direction == output"]
  foreach path [find_timing_paths -through $pins -path_delay $check -group_path_count 20 -endpoint_path_count 1] {
    set clock [get_name [get_property $path endpoint_clock]]
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $each $name] || $slack < [lindex [dict get $each $name] 0]} {
      dict set each $name [list $slack $clock [get_full_name [get_property $path endpoint]]]
    }
    if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
      set through {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set owner [get_full_name [get_cells -of_objects $pin]]
        if {[string match spare_* $owner] && [lsearch -exact $through $owner] < 0} {
          lappend through $owner
        }
      }
      dict set worst $clock [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] $through]
    }
  }
}
foreach clock [lsort [dict keys $worst]] {
  lassign [dict get $worst $clock] slack from to through
  say [format "spare paths: %-9s %8.1f ps  %s -> %s  through %s" $clock $slack $from $to [join $through ", "]]
  if {$slack < 0} {
    fail [format "%s %s path through used spares misses by %.1f ps" $clock \
      [expr {$check eq "max" ? "setup" : "hold"}] [expr {-$slack}]]
  }
}

# EACH USED SPARE
# The worst path through each one, so that every changed path is seen.
foreach name [lsort $used] {
  if {![dict exists $each $name]} {
    say [format "spare paths: %-20s no timed path" $name]
    continue
  }
  lassign [dict get $each $name] slack clock to
  say [format "spare paths: %-20s %8.1f ps  %-9s to %s" $name $slack $clock $to]
}

# VERDICT
if {[llength $failures] > 0} {
  say "CHECK FAIL spare paths [string toupper $lib_corner] $mode ([llength $failures] failures)"
  exit 1
}
say "CHECK PASS spare paths [string toupper $lib_corner] $mode"
