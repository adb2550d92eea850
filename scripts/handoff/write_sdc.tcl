source flow/settings.tcl
source scripts/handoff/corners.tcl

# All three corners are loaded, so that each port budget's reference register is the one nearest
# the mean clock arrival at every corner, as in the flow.
load_corners {ss tt ff} $::env(HANDOFF_DB) $::env(HANDOFF_SPEF_PATTERN)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -digits 6 $::env(HANDOFF_OUT_SDC)
