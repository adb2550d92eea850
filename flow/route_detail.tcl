source flow/settings.tcl
load_clocked_stage 6_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# READY TO ROUTE
# The global route stops on overflow by itself. Timing is checked here, so that a design far from
# closure is not routed in detail.
estimate_parasitics -global_routing
set setup_worst [worst_slack -max]
if {$setup_worst < $route_start_slack} {
  error [format "detailed route: setup WNS %.1f ps on the global routes, under %.1f ps" $setup_worst $route_start_slack]
}

# ROUTE
detailed_route -output_drc $flow_dir/7_drt_violations.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
report_violations "detailed route" $flow_dir/7_drt_violations.rpt

save_stage 7_drt

# TIMING ON EXTRACTED WIRES
read_extracted 7_drt
report_clock_skew
report_insertion "detailed route"
report_corner_slacks "detailed route"
report_utilization "detailed route"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_routed_length "detailed route"
