source flow/settings.tcl
source scripts/handoff/corners.tcl

set corner $::env(HANDOFF_CORNER)
set side   $::env(HANDOFF_SIDE)
set slacks $::env(HANDOFF_SLACKS)

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Worst path of one kind through a port, as {launch capture slack_ps offset_ps}, or {} where none
# is timed. A bound without clock latency has no clock at the port, and the model can only count
# it from its clock pin, at each register on the inner end with that register's clock latency
# (early at a capture, late at a launch). Timed against the flat worst path's clock, its slack is
# then the least, over that clock's registers, of the flat slack with that latency added, which
# need not be at the flat timer's worst register:
# in release 1.2, tile_column reaches registers whose early latencies at SS differ by 50 ps. The
# offset is that least slack less the flat worst.
proc clock_pin_of {pin} {
  set register [get_cells -of_objects $pin]
  set clock_pin [get_pins -of_objects $register -filter "is_register_clock==1"]
  if {[llength $clock_pin] != 1} {
    error "[get_full_name $register] has [llength $clock_pin] register clock pins"
  }
  return $clock_pin
}

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set slack [$worst slack]
  if {$slack > 1e20 || $slack < -1e20} {
    return {}
  }
  set launch [clock_name [get_property $worst startpoint_clock]]
  set capture [clock_name [get_property $worst endpoint_clock]]
  set offset 0.0
  if {$::with_offsets && $launch eq "-" && $capture ne "-"} {
    set least ""
    foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1] {
      if {[clock_name [get_property $path endpoint_clock]] ne $capture} {
        continue
      }
      set counted [expr {[$path slack] + [get_property [[$path target_clk_path] pin] arrival_min_rise] * 1e-12}]
      if {$least eq "" || $counted < $least} {
        set least $counted
      }
    }
    set offset [expr {($least - $slack) * 1e12}]
  } elseif {$::with_offsets && $capture eq "-" && $launch ne "-"} {
    set least ""
    foreach path [find_timing_paths {*}$args -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
      if {[clock_name [get_property $path startpoint_clock]] ne $launch} {
        continue
      }
      set counted [expr {[$path slack] - [get_property [clock_pin_of [$path startpoint]] arrival_max_rise] * 1e-12}]
      if {$least eq "" || $counted < $least} {
        set least $counted
      }
    }
    set offset [expr {($least - $slack) * 1e12}]
  }
  return [list $launch $capture [format %.3f [expr {$slack * 1e12}]] [format %.3f $offset]]
}

set with_offsets [expr {$side eq "flat"}]

switch $side {
  flat {
    # SESSION
    # The port delays count from the clock edge at the port (no reference pin), which the model can
    # also be timed against. The clocks are propagated as they are after the tree.
    load_corner $corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)
    set ::clock_tree_built 0
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $::env(HANDOFF_PORT_SDC)

    # Each clock's period, and the source latency of a generated clock (at its own pin), early and
    # late, all in ps.
    set file [open $::env(HANDOFF_LATENCIES) w]
    foreach clock [all_clocks] {
      set early 0.0
      set late 0.0
      if {[get_property $clock is_generated]} {
        set source [lindex [get_property $clock sources] 0]
        set early [get_property $source arrival_min_rise]
        set late [get_property $source arrival_max_rise]
      }
      puts $file [join [list [get_name $clock] [format %.3f $early] [format %.3f $late] \
        [format %.3f [get_property $clock period]]] \t]
    }
    close $file

    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }

    set file [open $slacks w]
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name in $clock_ports} {
        continue
      }
      set direction [get_property $port direction]
      foreach delay {max min} {
        if {$direction eq "input"} {
          set worst [worst_path -from $port -path_delay $delay]
        } else {
          set worst [worst_path -to $port -path_delay $delay]
        }
        if {[llength $worst] > 0} {
          puts $file [join [list $name $direction $delay {*}$worst] \t]
        }
      }
    }
    close $file
  }
  wrapper {
    # SESSION
    require_files $::env(HANDOFF_MODEL) $::env(HANDOFF_WRAPPER) $::env(HANDOFF_PORT_SDC) $::env(HANDOFF_FLAT_SLACKS)
    read_liberty $::env(HANDOFF_MODEL)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ${top}_wrapper
    read_sdc $::env(HANDOFF_PORT_SDC)
    set_propagated_clock [all_clocks]

    # The same launch and capture clock as the flat path, since the model's one clock pin also
    # carries the divided clocks.
    set flat [open $::env(HANDOFF_FLAT_SLACKS)]
    set file [open $slacks w]
    foreach line [split [read $flat] \n] {
      if {$line eq ""} {
        continue
      }
      lassign [split $line \t] name direction delay launch capture slack offset
      set port [get_ports $name]
      set ends {}
      if {$direction eq "input"} {
        set ends [list -from $port]
        if {$capture ne "-"} {
          lappend ends -to [get_clocks $capture]
        }
      } else {
        set ends [list -to $port]
        if {$launch ne "-"} {
          lappend ends -from [get_clocks $launch]
        }
      }
      set worst [worst_path {*}$ends -path_delay $delay]
      if {[llength $worst] > 0} {
        puts $file [join [list $name $direction $delay {*}[lrange $worst 0 2] 0.000] \t]
      }
    }
    close $flat
    close $file
  }
  default {
    error "HANDOFF_SIDE is $side, not flat or wrapper"
  }
}
