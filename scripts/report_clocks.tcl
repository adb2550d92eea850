source flow/settings.tcl

# TARGETS
set insertion_limit {clk_fast 380 clk_half 450 clk_qtr 450}  ;# ps from the clk_fast pin, at SS
set skew_limit      60
set domains         {clk_fast clk_half clk_qtr ring_clk}
set divided_pairs   {{clk_half clk_qtr} {clk_qtr clk_half}}

set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/9_final.odb"}]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$flow_dir/9_final.spef"}]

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
# One corner's libraries only. With both loaded, a generated clock takes the slow corner's latency
# up to its divider at the fast corner as well.
switch $corner {
  ss      { set libraries $::env(SLOW_LIBS) }
  ff      { set libraries $::env(FAST_LIBS) }
  default { error "CHECK_CORNER is $corner, not ss or ff" }
}
# CHECK_SPEF=placement judges a placed database on placement estimates, as the clock tree stage does.
set estimated [expr {$spef eq "placement"}]
foreach file [list $database {*}[expr {$estimated ? {} : [list $spef]}] {*}$libraries {*}$::env(MACRO_LIBS)] {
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
read_sdc $::env(SDC_FUNC)
if {$estimated} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $cts_wire_layer
  estimate_parasitics -placement
}

# Only drivers without loads may lack parasitics.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {$estimated} {
  # Placement estimates annotate nothing, so the count is not taken.
  say "parasitics: placement estimates, the count of unannotated drivers is not taken"
  set text "Found 0 unannotated drivers"
}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
set loaded_unannotated 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $name, which is no pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr loaded_unannotated
  }
}
if {$loaded_unannotated > 0} {
  fail "parasitics: $loaded_unannotated loaded drivers have no parasitics in $spef"
}

# SINKS
# Register clock pins and every clock pin of a macro, each with its late arrival in ps from the
# clock's source pin. The divider flops are the sources of clk_half and clk_qtr and are clocked
# straight from the root, so they are kept apart and not counted as sinks.
set sinks      [dict create]
set dividers   [dict create]
set macro_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    fail "sinks: $name is reached by [llength $clocks] clocks ($clocks)"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  if {[regexp $divider_flops [get_full_name $cell]]} {
    dict set dividers $name $arrival
  } else {
    if {[get_property $cell ref_name] in [list $frame_macro $small_macro]} {
      dict set macro_pins $name 1
    }
    dict set sinks [lindex $clocks 0] $name $arrival
  }
}
set macro_count 0
foreach master [list $frame_macro $small_macro] {
  foreach cell [get_cells -quiet -filter "ref_name == $master"] {
    incr macro_count
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {[llength $clocks] == 1} {
        dict set sinks [lindex $clocks 0] [get_full_name $pin] [get_property $pin arrival_max_rise]
        dict set macro_pins [get_full_name $pin] 1
      }
    }
  }
}
if {$macro_count != 26} {
  fail "sinks: $macro_count macros found, not 26"
}
if {[dict size $dividers] != 2} {
  fail "sinks: [dict size $dividers] divider flops match $divider_flops, not 2"
}

# INSERTION AND SKEW PER DOMAIN
say ""
say "Clock insertion and skew at [string toupper $corner], func mode, $database with $spef"
say "Late arrival from the clock's own pin (the clk_fast pin for clk_half and clk_qtr), in ps. Skew is the"
say "spread of arrivals over the domain's register and macro clock pins."
say ""
say [format "%-9s %6s %6s %8s %8s %8s %7s %7s %7s  %s" domain regs macros min mean max target skew limit result]
set over {}
foreach domain $domains {
  if {![dict exists $sinks $domain]} {
    fail "$domain: no register or macro clock pins"
    continue
  }
  set arrivals {}
  set registers 0
  set macros 0
  dict for {name arrival} [dict get $sinks $domain] {
    if {$arrival eq "" || $arrival > 1e9} {
      fail "$domain: $name has no arrival"
      continue
    }
    lappend arrivals $arrival
    if {[dict exists $macro_pins $name]} {
      incr macros
    } else {
      incr registers
    }
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  set target "-"
  set result pass
  if {$corner eq "ss" && [dict exists $insertion_limit $domain]} {
    set target [dict get $insertion_limit $domain]
    if {$high > $target} {
      set result [expr {$estimated ? "over" : "FAIL"}]
      lappend over "$domain insertion"
    }
  }
  if {$skew > $skew_limit} {
    set result [expr {$estimated ? "over" : "FAIL"}]
    lappend over "$domain skew"
  }
  say [format "%-9s %6d %6d %8.1f %8.1f %8.1f %7s %7.1f %7d  %s" $domain $registers $macros $low $mean $high \
    $target $skew $skew_limit $result]
}
if {$corner ne "ss"} {
  say "Insertion targets hold at SS only, so the figures above are not judged against them."
}
# The limits hold on the routed layout. On placement estimates, which ran 12 to 35 ps over the
# routed figures in the runs so far, a figure over its limit is reported and judged after routing.
if {$estimated && [llength $over] > 0} {
  say "On placement estimates, over the limit: [join $over {, }] (judged again on the routed layout)"
} else {
  lappend failures {*}$over
}
say [format "Divider flops (not sinks): %s" [join [lmap {name arrival} $dividers {format "%s %.1f ps" $name $arrival}] ", "]]

# DIVIDED DOMAINS ON SHARED PATHS
# For every end of a path from one divided clock to the other, each register or macro that
# launches into it is paired with the capturing clock pin. Skew is capture arrival less launch
# arrival, so a positive figure is a late capture.
say ""
say "Skew between the divided domains on shared paths, in ps"
say [format "%-9s %-9s %9s %7s %8s %8s %7s  %s" launch capture endpoints pairs lowest highest limit result]
foreach pair $divided_pairs {
  lassign $pair launch capture
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
              -group_path_count 1000000 -endpoint_path_count 1]
  set endpoints 0
  set pairs 0
  set lowest ""
  set highest ""
  foreach end $ends {
    set capture_pin [get_full_name [[$end target_clk_path] pin]]
    if {![dict exists $sinks $capture $capture_pin]} {
      continue
    }
    incr endpoints
    set capture_at [dict get $sinks $capture $capture_pin]
    foreach start [get_fanin -to [$end endpoint] -startpoints_only -flat] {
      set launch_pin [get_full_name $start]
      if {![dict exists $sinks $launch $launch_pin]} {
        continue
      }
      incr pairs
      set skew [expr {$capture_at - [dict get $sinks $launch $launch_pin]}]
      if {$lowest eq "" || $skew < $lowest} {
        set lowest $skew
        set lowest_pair "$launch_pin to $capture_pin"
      }
      if {$highest eq "" || $skew > $highest} {
        set highest $skew
        set highest_pair "$launch_pin to $capture_pin"
      }
    }
  }
  if {$pairs == 0} {
    fail "$launch to $capture: no register pairs on timed paths"
    continue
  }
  set result pass
  if {max(abs($lowest), abs($highest)) > $skew_limit} {
    set result [expr {$estimated ? "over" : "FAIL"}]
    if {!$estimated} {
      lappend ::failures "$launch to $capture skew"
    }
  }
  say [format "%-9s %-9s %9d %7d %8.1f %8.1f %7d  %s" $launch $capture $endpoints $pairs $lowest $highest \
    $skew_limit $result]
  say "    lowest  $lowest_pair"
  say "    highest $highest_pair"
}

# VERDICT
say ""
if {[llength $failures] > 0} {
  say "CHECK FAIL ([string toupper $corner]: [join $failures {, }])"
} else {
  say "CHECK PASS ([string toupper $corner])"
}
if {$report ne ""} {
  close $report
}
exit [expr {[llength $failures] > 0}]
