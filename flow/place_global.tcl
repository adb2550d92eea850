source flow/settings.tcl
load_stage 3_scan_swap
set_routing_layers -signal $signal_layers -clock $clock_layers

# INGRESS PORT STAGES
# Stage 1 takes the ingress inputs within 272 ps. Left to the placer, it stands 100 um and more
# inside the band, and the hold buffers that the 0 ps minimum input delay needs then take the
# inputs' setup. A region at the west edge, level with the ring's pins, holds it within reach of
# its pins (specification, Ingress path).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach {name pattern ports edge} $ingress_regions {
  set low ""
  set high ""
  foreach bterm [$block getBTerms] {
    if {![string match $ports [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  if {$low eq ""} {
    error "ingress region $name: no pins match $ports"
  }
  set depth [expr {round($ingress_region_depth * $micron)}]
  set margin [expr {round($ingress_region_margin * $micron)}]
  if {$edge eq "west"} {
    set x0 [$core xMin]
    set x1 [expr {[$core xMin] + $depth}]
  } else {
    set x0 [expr {[$core xMax] - $depth}]
    set x1 [$core xMax]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [expr {$low - $margin}] $x1 [expr {$high + $margin}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts [format "ingress region %s: %d cells in x %.1f to %.1f um, y %.1f to %.1f um" $name $members \
    [expr {double($x0) / $micron}] [expr {double($x1) / $micron}] [expr {double($low - $margin) / $micron}] \
    [expr {double($high + $margin) / $micron}]]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
report_clock_slacks "global placement"

save_stage 4_1_global
