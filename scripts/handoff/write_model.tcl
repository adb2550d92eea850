source flow/settings.tcl
source scripts/handoff/corners.tcl

set corner $::env(HANDOFF_CORNER)
load_corner $corner $::env(HANDOFF_DB) $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -library_name ${top}_$corner -cell_name $top $::env(HANDOFF_MODEL)
