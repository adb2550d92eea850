set out $env(SYNTH_DIR)
set_thread_count $env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, in ns and pF, are read last.
read_liberty -dont_use $env(DONT_USE) {*}$env(SLOW_LIBS)
read_liberty {*}$env(MACRO_LIBS)
read_lef {*}$env(LEF_FILES)

# DESIGN RULES
set_flatten_separator .
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $env(TOP) -include $env(RTL_INCLUDE) {*}$env(RTL_FILES)
read_sdc -read_dir $env(SIGNOFF_DIR) $env(SDC_FUNC)

# CLOCK CELLS
# The clock muxes and gates are instantiated kit cells that the constraints and the tree name.
set_dont_touch [get_cells -hierarchical {*.u_cell *.u_select_inverter}]

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/checks.rpt
write_netlist $out/$env(TOP).v
