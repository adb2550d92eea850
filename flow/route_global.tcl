source flow/settings.tcl
load_clocked_stage 5_cts
set_routing_layers -signal $signal_layers -clock $clock_layers

# LAYER ADJUSTMENTS
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

# ROUTE
global_route -congestion_report_file $flow_dir/6_grt_congestion.rpt -congestion_iterations $route_iterations \
  -verbose
estimate_parasitics -global_routing
report_insertion "global route"
report_corner_slacks "global route"

# REPAIR ON THE ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $flow_dir/6_grt_congestion.rpt

# SCAN ENABLE LEAVES
# scan_en is held at 0 here, so the timer sees no edge on its tree, and the tree is dont_touch, so
# no repair looks at it. Where a leaf would give its SE pins a slew over the aim on these routes,
# it is sized up by hand.
set block [ord::get_db_block]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -global_routing
set resized 0
for {set round 0} {$round < [llength $scan_enable_sizes]} {incr round} {
  set slow_leaves [dict create]
  set tree_outputs [get_pins -of_objects [get_cells scan_enable_buffer_*] -filter "direction==output"]
  foreach pin [get_pins -of_objects [get_nets -of_objects $tree_outputs] -filter "direction==input"] {
    if {[get_property $pin slew_max] > $scan_enable_slew} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      dict set slow_leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $slow_leaves] == 0} {
    break
  }
  global_route -start_incremental
  foreach name [dict keys $slow_leaves] {
    set inst [$block findInst $name]
    set size [lsearch -exact $scan_enable_sizes [[$inst getMaster] getName]]
    if {$size < [llength $scan_enable_sizes] - 1} {
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster [lindex $scan_enable_sizes [expr {$size + 1}]]]
      $inst setDoNotTouch 1
      incr resized
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set_case_analysis 0 [get_ports $scan_enable_port]
puts "global route: $resized scan enable buffers sized up, [dict size $slow_leaves] still over $scan_enable_slew ps"

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so a violation here
# means that the rules have changed under the flow.
set antenna_violations [check_antennas -report_file $flow_dir/6_grt_antennas.rpt]
if {$antenna_violations > 0} {
  repair_antennas -jumper_only
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set antenna_violations [check_antennas -report_file $flow_dir/6_grt_antennas.rpt]
}
puts "global route: $antenna_violations antenna violations"

# REPORTS
estimate_parasitics -global_routing
report_clock_skew
report_insertion "global route"
report_corner_slacks "global route"
report_utilization "global route"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SHIFT MODE BALANCE
# The arms of the scan clock fork were set from the functional trees on placement estimates. Here,
# in shift mode on the global routes, each arm gains or loses buffers until the mean arrival at its
# registers is within half a buffer of that at the ring_clk registers, which hold most port paths.
# The clk_fast registers are aimed a little earlier. Their ingress inputs have the tightest setup
# of the functional mode, and a hold buffer that shift mode asked for there would break it. Where a
# tree comes in later than its aim and its arm is down to one buffer, the ring_clk arm grows
# instead, and the others follow it in the next round. The timer drops the functional constraints
# when it reads these, so this comes last.
set domain_pins [dict create]
dict for {mux clock} $scan_clock_muxes {
  dict set domain_pins $mux [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"]
}
proc domain_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

read_sdc -mode shift $::env(SDC_SHIFT)
estimate_parasitics -global_routing
for {set round 0} {$round < $balance_rounds} {incr round} {
  set target [domain_mean [dict get $domain_pins $ring_clock_root]]
  set changes 0
  set line {}
  global_route -start_incremental
  dict for {mux pins} $domain_pins {
    set lead [expr {$target - [domain_mean $pins] - ($mux eq $fast_clock_root ? $shift_fast_lead : 0)}]
    lappend line [format "%s %+.1f" [lindex [split $mux .] 1] [expr {[domain_mean $pins] - $target}]]
    if {$lead > $balance_step / 2} {
      grow_scan_arm $mux
      incr changes
    } elseif {$lead < -$balance_step / 2} {
      if {[shrink_scan_arm $mux]} {
        incr changes
      } else {
        set ring_late 1
      }
    }
  }
  if {[info exists ring_late]} {
    grow_scan_arm $ring_clock_root
    incr changes
    unset ring_late
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "global route: shift mode means against ring_clk, round $round: [join $line {, }] ps"
  if {$changes == 0} {
    break
  }
}
report_corner_slacks "global route shift"

save_stage 6_grt
