source flow/settings.tcl

# TARGETS
set skew_limit 60
set domains    {clk_fast clk_half clk_qtr}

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
foreach file [list $database $spef {*}$libraries {*}$::env(MACRO_LIBS)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}
foreach lib [concat $libraries $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# Only drivers without loads may lack parasitics.
sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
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

# FAN-IN
# The registers and macros that launch into an endpoint, by their clock pins. Each endpoint is
# walked once, since it ends paths from several domains.
set launchers [dict create]
proc launch_pins {endpoint} {
  set name [get_full_name $endpoint]
  if {![dict exists $::launchers $name]} {
    dict set ::launchers $name [lmap start [get_fanin -to $endpoint -startpoints_only -flat] {get_full_name $start}]
  }
  return [dict get $::launchers $name]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# PAIRS
# Slack counts every timed path of the pair, ports and clock gate enables included. Skew is taken
# between register and macro clock pins joined by a path, as capture arrival less launch arrival.
set rows {}
set details {}
set divider_skews {}
foreach launch $domains {
  foreach capture $domains {
    set setup_ends {}
    if {$corner eq "ss"} {
      set setup_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1]
    }
    set hold_ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
                     -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $hold_ends] == 0 || ($corner eq "ss" && [llength $setup_ends] == 0)} {
      fail "$launch to $capture: no timed paths"
      continue
    }

    set setup ""
    foreach end $setup_ends {
      if {$setup eq "" || [$end slack] < [$setup slack]} {
        set setup $end
      }
    }
    set hold ""
    foreach end $hold_ends {
      if {$hold eq "" || [$end slack] < [$hold slack]} {
        set hold $end
      }
    }

    set ends [dict create]
    foreach end [concat $setup_ends $hold_ends] {
      dict set ends [list [get_full_name [$end endpoint]] [get_full_name [[$end target_clk_path] pin]]] $end
    }
    set pairs 0
    set lowest ""
    set highest ""
    set worst_pair ""
    dict for {key end} $ends {
      set capture_pin [lindex $key 1]
      if {[dict exists $dividers $capture_pin]} {
        set capture_at [dict get $dividers $capture_pin]
        foreach launch_pin [launch_pins [$end endpoint]] {
          if {[dict exists $sinks $launch $launch_pin]} {
            lappend divider_skews [expr {$capture_at - [dict get $sinks $launch $launch_pin]}]
          }
        }
        continue
      }
      if {![dict exists $sinks $capture $capture_pin]} {
        continue
      }
      set capture_at [dict get $sinks $capture $capture_pin]
      foreach launch_pin [launch_pins [$end endpoint]] {
        if {![dict exists $sinks $launch $launch_pin]} {
          continue
        }
        incr pairs
        set skew [expr {$capture_at - [dict get $sinks $launch $launch_pin]}]
        if {$lowest eq "" || $skew < $lowest} {
          set lowest $skew
        }
        if {$highest eq "" || $skew > $highest} {
          set highest $skew
        }
        if {$worst_pair eq "" || abs($skew) > $worst_skew} {
          set worst_skew [expr {abs($skew)}]
          set worst_pair "$launch_pin to $capture_pin"
        }
      }
    }

    set result pass
    if {$setup ne "" && [$setup slack] < 0} {
      set result FAIL
      lappend failures "$launch to $capture setup"
    }
    if {[$hold slack] < 0} {
      set result FAIL
      lappend failures "$launch to $capture hold"
    }
    if {$pairs == 0} {
      set result FAIL
      lappend failures "$launch to $capture has no register pairs for skew"
      set skew_text [format "%17s" "no pairs"]
    } else {
      # The skew limit binds within a domain and between the two divided clocks. Between clk_fast
      # and a divided clock the plan itself places the divided trees about 70 ps later, so that
      # skew is printed and left to the slack columns.
      set judged [expr {$launch eq $capture || ($launch ne "clk_fast" && $capture ne "clk_fast")}]
      if {$judged && max(abs($lowest), abs($highest)) > $skew_limit} {
        set result FAIL
        lappend failures "$launch to $capture skew"
      }
      set skew_text [format "%8.1f %8.1f" $lowest $highest]
    }
    set setup_text [expr {$setup eq "" ? "-" : [format %.1f [ps [$setup slack]]]}]
    lappend rows [format "%-9s %-9s %9d %8s %8.1f %7d %s  %s" $launch $capture [dict size $ends] $setup_text \
      [ps [$hold slack]] $pairs $skew_text $result]
    if {$setup ne ""} {
      lappend details [format "%-9s %-9s setup %s to %s" $launch $capture \
        [get_full_name [$setup startpoint]] [get_full_name [$setup endpoint]]]
    }
    lappend details [format "%-9s %-9s hold  %s to %s" $launch $capture \
      [get_full_name [$hold startpoint]] [get_full_name [$hold endpoint]]]
    if {$worst_pair ne ""} {
      lappend details [format "%-9s %-9s skew  %s" $launch $capture $worst_pair]
    }
  }
}

# TABLE
set corner_name [string toupper $corner]
say ""
say "Synchronous domain pairs at $corner_name, func mode, $database with $spef"
say "Slack in ps over every timed path of the pair. Skew in ps is capture arrival less launch arrival"
say "over the register and macro clock pins that a path joins, limit $skew_limit ps within a domain"
say "and between clk_half and clk_qtr, printed only between clk_fast and a divided clock."
say ""
say [format "%-9s %-9s %9s %8s %8s %7s %8s %8s  %s" launch capture endpoints setup hold pairs "skew min" "skew max" result]
foreach row $rows {
  say $row
}
if {$corner ne "ss"} {
  say "Setup is judged at SS only."
}
if {[llength $divider_skews] > 0} {
  say [format "Paths into the divider flops, which are clocked from the root and are no sinks: skew %.1f to %.1f ps, not judged" \
    [tcl::mathfunc::min {*}$divider_skews] [tcl::mathfunc::max {*}$divider_skews]]
}
say ""
say "Worst paths"
foreach line $details {
  say "  $line"
}

# VERDICT
say ""
if {[llength $failures] > 0} {
  say "CHECK FAIL ($corner_name: [join $failures {, }])"
} else {
  say "CHECK PASS ($corner_name)"
}
if {$report ne ""} {
  close $report
}
exit [expr {[llength $failures] > 0}]
