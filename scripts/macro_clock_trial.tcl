source flow/settings.tcl

# TARGETS
set pin_slew_limit 60   ;# ps at TT, the sign-off limit on clock pins
set hold_floor     0    ;# ps at FF, at every macro input

set corner   [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "tt"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/5_cts.odb"}]
# CHECK_SPEF names the extraction of a routed database; "placement" or none takes estimates.
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "placement"}]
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
# One corner's libraries, on the placed database with the built tree and placement estimates.
switch $corner {
  tt      { set libraries [string map {_SS_ _TT_} $::env(SLOW_LIBS)] }
  ff      { set libraries $::env(FAST_LIBS) }
  default { error "CHECK_CORNER is $corner, not tt or ff" }
}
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

# MACRO CLOCK PINS
set macro_cells [get_cells -quiet -filter "ref_name == $frame_macro || ref_name == $small_macro"]
if {[llength $macro_cells] != 26} {
  fail "[llength $macro_cells] macros found, not 26"
}
set clock_pins {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/[wr]?clk$} [get_full_name $pin]]} {
      lappend clock_pins $pin
    }
  }
}
if {[llength $clock_pins] != 28} {
  fail "[llength $clock_pins] macro clock pins found, not 28"
}

say ""
say "Macro clock branches at [string toupper $corner], func mode, $database with [expr {$estimated ? "placement estimates" : $spef}]"
if {$corner eq "tt"} {
  # Slew at each macro clock pin, and the worst at the inputs of its pin buffer and repeaters
  say [format "%-58s %-9s %8s %8s %7s  %s" pin clock "slew ps" "gate in" limit result]
  set worst 0
  foreach pin $clock_pins {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    set slew [get_property $pin slew_max]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    # Up from the pin buffer through any repeaters to the gate, with the worst slew at their inputs
    set gate_slew "-"
    set branch_slew 0
    set driver_cell [get_cells -of_objects $driver]
    for {set depth 0} {$depth < 4} {incr depth} {
      set buffer_input [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]
      if {[llength $buffer_input] != 1 || ![regexp {^BUF} [get_property $driver_cell ref_name]]} {
        break
      }
      set branch_slew [expr {max($branch_slew, [get_property $buffer_input slew_max])}]
      set gate_output [get_pins -quiet -of_objects [get_nets -of_objects $buffer_input] -filter "direction == output"]
      if {$gate_output eq ""} {
        break
      }
      set driver_cell [get_cells -of_objects $gate_output]
      if {[regexp {^ICG} [get_property $driver_cell ref_name]]} {
        set gate_slew [format %.1f $branch_slew]
        break
      }
    }
    if {$gate_slew eq "-"} {
      fail "$name is not driven through a clock gate and a pin buffer"
    }
    set result pass
    if {$slew > $pin_slew_limit} {
      set result FAIL
      lappend ::failures "$name slew"
    }
    set worst [expr {max($worst, $slew)}]
    say [format "%-58s %-9s %8.1f %8s %7d  %s" $name [join $clocks ,] $slew $gate_slew $pin_slew_limit $result]
  }
  say [format "Worst macro clock pin slew %.1f ps (limit %d ps)" $worst $pin_slew_limit]
} else {
  # Hold at every macro input
  say [format "%-44s %8s %8s  %s" macro "pins" "worst ps" result]
  set worst ""
  foreach cell $macro_cells {
    set cell_worst ""
    set count 0
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/[wr]?clk$} [get_full_name $pin]]} {
        continue
      }
      set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
      if {[llength $paths] == 0} {
        continue
      }
      incr count
      set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
      if {$cell_worst eq "" || $slack < $cell_worst} {
        set cell_worst $slack
      }
    }
    if {$cell_worst eq ""} {
      fail "[get_full_name $cell]: no timed input"
      continue
    }
    set result pass
    if {$cell_worst < $hold_floor} {
      set result FAIL
      lappend ::failures "[get_full_name $cell] hold"
    }
    if {$worst eq "" || $cell_worst < $worst} {
      set worst $cell_worst
    }
    say [format "%-44s %8d %8.1f  %s" [get_full_name $cell] $count $cell_worst $result]
  }
  if {$worst ne ""} {
    say [format "Worst hold at a macro input %.1f ps (floor %d ps)" $worst $hold_floor]
  }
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
