source flow/settings.tcl

# CLOCK-PATH SLEW
# The pins are found by walking the netlist from the clock ports, not from the timer's clocks: in
# shift mode a clock gate's test enable is held at 1, and the timer then passes no clock edge
# through the gate, though it still gives the slew behind it. Functional mode does not judge the
# scan clock fork, and shift mode does not judge the functional clocks' way into the root muxes.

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
# CHECK_CORNER is CORNER-MODE: ss, tt or ff, and func or shift. One corner's libraries and one
# mode's constraints a session.
if {![regexp {^(ss|tt|ff)-(func|shift)$} $corner -> lib_corner mode]} {
  error "CHECK_CORNER is $corner, not one of ss, tt or ff with func or shift (ss-func)"
}
switch $lib_corner {
  ss { set libraries $::env(SLOW_LIBS) }
  tt { set libraries [string map {_SS_ _TT_} $::env(SLOW_LIBS)] }
  ff { set libraries $::env(FAST_LIBS) }
}
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
foreach file [list $database $sdc {*}[expr {$estimated ? {} : [list $spef]}] {*}$libraries {*}$::env(MACRO_LIBS)] {
  if {![file exists $file]} {
    error "missing $file"
  }
}

# The limit, read from the mode's constraints: exactly one set_max_transition -clock_path on
# all clocks.
set file [open $sdc]
set text [read $file]
close $file
set limits [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $text]
if {[llength $limits] != 2} {
  error "$sdc holds [expr {[llength $limits] / 2}] lines 'set_max_transition -clock_path VALUE \[all_clocks\]', not one"
}
set limit [lindex $limits 1]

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
say [format "clock-path slew %s, %s mode: limit %s ps from %s, database %s, parasitics %s" \
  [string toupper $lib_corner] $mode $limit $sdc [file tail $database] [expr {$estimated ? "placement estimates" : [file tail $spef]}]]

# WALK
# From the three clock ports down to the register and macro clock pins. Each pin is tagged with the
# tree below the root mux that it belongs to, and with the modes in which it carries a clock:
# "func" for the functional clocks' way into the muxes, "shift" for the scan clock fork, "both"
# below the muxes.
set block [ord::get_db_block]
set mux_clock [dict create]
dict for {mux clock} $scan_clock_muxes {
  if {[$block findInst $mux] eq "NULL"} {
    error "no root mux $mux"
  }
  dict set mux_clock $mux $clock
}
proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}
proc is_divider {inst} {
  return [regexp $::divider_flops [$inst getName]]
}

# pins: name -> {tree modes}
set pins [dict create]
# Pins go by the timer's names, which escape no bracket, where the database's do.
proc add_pin {iterm tree modes} {
  set pin [sta::find_pin [$iterm getName]]
  if {$pin eq "NULL"} {
    fail "timer: no pin [$iterm getName]"
    return
  }
  set name [get_full_name $pin]
  if {[dict exists $::pins $name]} {
    lassign [dict get $::pins $name] old_tree old_modes
    if {$old_tree ne $tree} {
      fail "walk: $name is reached from the trees $old_tree and $tree"
    }
    if {$old_modes ne $modes} {
      set modes both
    }
  }
  dict set ::pins $name [list $tree $modes]
}

# Each entry: net, tree, modes. A divider flop starts a divided clock's way into its mux; that way
# is tagged divider:FLOP until the walk meets the mux, whose clock then names it.
set pending {}
foreach {port tree modes} {clk_fast clk_fast func ring_clk ring_clk func scan_clk scan_clk shift} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  lappend pending [list [$bterm getNet] $tree $modes]
}
set visited [dict create]
set divider_mux [dict create]
set divider_data 0
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  lassign $entry net tree modes
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      add_pin $iterm $tree $modes
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[dict exists $mux_clock [$inst getName]]} {
      # A root mux: its functional input ends the functional way in, its scan input the fork;
      # below it lies its own tree, in both modes.
      set below [dict get $mux_clock [$inst getName]]
      if {[string match divider:* $tree]} {
        dict set divider_mux $tree $below
      }
      add_pin $iterm $tree $modes
      lappend pending [list [[$inst findITerm Y] getNet] $below both]
    } elseif {[[$inst getMaster] isBlock]} {
      add_pin $iterm $tree $modes
    } elseif {[is_register $inst]} {
      if {$pin ne "CLK"} {
        fail "walk: the clock net [$net getName] reaches [$iterm getName], a register's data pin"
        continue
      }
      add_pin $iterm $tree $modes
      if {[is_divider $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] divider:[$inst getName] func]
          }
        }
      }
    } elseif {[regexp {^(BUF|INV)} $master] || ([regexp {^ICG} $master] && $pin eq "CLK")} {
      add_pin $iterm $tree $modes
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $tree $modes]
        }
      }
    } elseif {[string match divider:* $tree]} {
      # The divider's own next-state logic reads its outputs as data.
      incr divider_data
    } else {
      fail "walk: the clock net [$net getName] reaches [$iterm getName] ($master), which is no clock cell"
    }
  }
}
foreach name [dict keys $pins] {
  lassign [dict get $pins $name] tree modes
  if {[string match divider:* $tree]} {
    if {![dict exists $divider_mux $tree]} {
      fail "walk: $name leads from the divider flop [string range $tree 8 end] to no root mux"
      dict unset pins $name
    } else {
      dict set pins $name [list [dict get $divider_mux $tree] $modes]
    }
  }
}

# Every register and macro clock pin that the timer knows must be on the walk.
set sinks 0
foreach pin [all_registers -clock_pins] {
  incr sinks
  if {![dict exists $pins [get_full_name $pin]]} {
    fail "walk: the clock pin [get_full_name $pin] is not reached from a clock port"
  }
}

# SLEWS
set worst [dict create]
set judged 0
set skipped 0
set over 0
foreach {name entry} $pins {
  lassign $entry tree modes
  if {$modes ne "both" && $modes ne $mode} {
    incr skipped
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "timer: no pin $name"
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew] || $slew <= 0 || $slew > 1e6} {
    fail "timer: no slew at $name ('$slew')"
    continue
  }
  incr judged
  if {![dict exists $worst $tree] || $slew > [lindex [dict get $worst $tree] 0]} {
    dict set worst $tree [list $slew $name]
  }
  if {$slew > $limit} {
    incr over
    fail [format "slew %.1f ps at %s (%s tree), over %s ps" $slew $name $tree $limit]
  }
}
say [format "pins: %d on the clock network, %d judged in %s mode, %d carry no clock in it; %d register and macro clock pins; %d divider next-state inputs read as data" \
  [dict size $pins] $judged $mode $skipped $sinks $divider_data]
foreach tree [lsort [dict keys $worst]] {
  lassign [dict get $worst $tree] slew name
  say [format "worst %-8s %6.1f ps at %s" $tree $slew $name]
}

# VERDICT
if {[llength $failures] > 0} {
  say "CHECK FAIL [string toupper $lib_corner] $mode ([llength $failures] failures, $over pins over $limit ps)"
  exit 1
}
say "CHECK PASS [string toupper $lib_corner] $mode (worst clock-path slew under $limit ps)"
