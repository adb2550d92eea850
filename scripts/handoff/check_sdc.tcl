source flow/settings.tcl
source scripts/handoff/corners.tcl

set corners {ss tt ff}
set netlist $::env(HANDOFF_NETLIST)
set sdc     $::env(HANDOFF_CHECK_SDC)
set prefix  $::env(HANDOFF_RESULT)

# SESSION
# The hand-off netlist, read as a netlist, with every corner's libraries and parasitics.
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
require_files $netlist $sdc
read_verilog $netlist
link_design $top
foreach corner $corners {
  set spef [format $::env(HANDOFF_SPEF_PATTERN) $corner]
  require_files $spef
  read_spef -corner $corner $spef
}

# UNMATCHED OBJECTS
# Each pattern given to an object query is looked up on its own, and one that finds nothing is
# listed. Queries by -of_objects are left alone, and so are those with -quiet, which the timer
# itself makes when it tries a bare name as a port and then as a clock.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::real_$command
  proc ::$command {args} [string map [list @COMMAND@ $command] {
    set patterns {}
    set skip 0
    foreach arg $args {
      if {$skip} {
        set skip 0
      } elseif {$arg in {-of_objects -filter -quiet}} {
        set patterns {}
        break
      } elseif {[string match -* $arg]} {
        continue
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {[llength [::real_@COMMAND@ -quiet $pattern]] == 0} {
        lappend ::unmatched "@COMMAND@ $pattern"
      }
    }
    return [::real_@COMMAND@ {*}$args]
  }]
}

set ::clock_tree_built 1
read_sdc $sdc

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  rename ::real_$command ::$command
}

set file [open $prefix.unmatched w]
foreach item $unmatched {
  puts $file $item
}
close $file

# SLACKS
# Worst setup and hold slack per capturing clock and corner, in ps, and the worst over all path
# groups (bounds by set_max_delay included).
proc worst {delay corner args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f [expr {$worst * 1e12}]]}]
}

set file [open $prefix.slacks w]
foreach corner $corners {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    puts $file [join [list $corner $clock setup [worst max $corner -path_group $clock]] \t]
    puts $file [join [list $corner $clock hold [worst min $corner -path_group $clock]] \t]
  }
  puts $file [join [list $corner all setup [worst max $corner]] \t]
  puts $file [join [list $corner all hold [worst min $corner]] \t]
}
close $file

write_sdc -digits 6 $prefix.written.sdc
