name,figure,value
tiree_frc,bench_ingress_latency,3
tiree_frc,bench_line_cycles,27
tiree_frc,bench_pixel_latency,3
tiree_frc,cell_area_um2,10103.4
tiree_frc,core_area_um2,92777.5
tiree_frc,die_area_um2,151826
tiree_frc,excepted_endpoints,4864
tiree_frc,exceptions,24
tiree_frc,hold_slack_ns,0.007736
tiree_frc,max_delays_ns,9.081
tiree_frc,period_ns,0.68025
tiree_frc,power_mw,55.3998
tiree_frc,setup_slack_ns,0.019159
tiree_frc,synth_cells,53154
tiree_frc,timed_endpoints,54802
tiree_frc,wire_length_um,791037
tiree_frc_eco1,bench_ingress_latency,3
tiree_frc_eco1,bench_line_cycles,27
tiree_frc_eco1,bench_pixel_latency,3
tiree_frc_eco1,cell_area_um2,10130
tiree_frc_eco1,core_area_um2,92777.5
tiree_frc_eco1,die_area_um2,151826
tiree_frc_eco1,excepted_endpoints,4860
tiree_frc_eco1,exceptions,24
tiree_frc_eco1,hold_slack_ns,0.003932
tiree_frc_eco1,max_delays_ns,9.081
tiree_frc_eco1,period_ns,0.68025
tiree_frc_eco1,power_mw,108.094
tiree_frc_eco1,setup_slack_ns,0.021767
tiree_frc_eco1,synth_cells,53301
tiree_frc_eco1,timed_endpoints,54664
tiree_frc_eco1,wire_length_um,804602
tiree_frc_eco2,bench_ingress_latency,3
tiree_frc_eco2,bench_line_cycles,27
tiree_frc_eco2,bench_pixel_latency,3
tiree_frc_eco2,cell_area_um2,10103.4
tiree_frc_eco2,core_area_um2,92777.5
tiree_frc_eco2,die_area_um2,151826
tiree_frc_eco2,excepted_endpoints,4874
tiree_frc_eco2,exceptions,24
tiree_frc_eco2,hold_slack_ns,0.007736
tiree_frc_eco2,max_delays_ns,9.081
tiree_frc_eco2,period_ns,0.68025
tiree_frc_eco2,power_mw,55.4004
tiree_frc_eco2,setup_slack_ns,0.019159
tiree_frc_eco2,synth_cells,53032
tiree_frc_eco2,timed_endpoints,54808
tiree_frc_eco2,wire_length_um,791354
