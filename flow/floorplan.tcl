source flow/settings.tcl

read_libraries
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $top
read_constraints

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [$db getTech]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# SIZE FROM THE NETLIST
# Every DFFHQN becomes an SDFH of the same drive after the floorplan, so that growth is counted
# here cell by cell rather than guessed.
set macro_area  0.0
set cell_area   0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_$vt]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
  }
}

# Taps stand in a checkerboard, one every two tap distances along each row outside the macros,
# and the outline counts them.
set tap [$db findMaster $tap_master]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [um [$site_object getHeight]]
set site_width [um [$site_object getWidth]]
set tap_share [expr {[master_area $tap] / (2.0 * $tap_distance * $row_height)}]

set planned_cells [expr {$cell_area * (1.0 + $cell_growth) + $scan_growth}]
set core_area [expr {($macro_area * (1.0 - $tap_share) + $planned_cells) / ($utilization - $tap_share)}]
set core_width  [expr {sqrt($core_area / $aspect_ratio)}]
set core_height [expr {$core_width * $aspect_ratio}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: macros %.0f um2, cells %.0f um2, scan growth %.0f um2, planned cells %.0f um2" \
  $macro_area $cell_area $scan_growth $planned_cells]
puts [format "floorplan: estimated core %.3f x %.3f um" $core_width $core_height]

set core_width  $frozen_core_width
set core_height $frozen_core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: frozen core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# OUTLINE, ROWS AND TRACKS
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS AND BLOCKAGES
source flow/macros.tcl

# PINS
set band_low  [expr {$south_tier_top + $row_halo_y}]
set band_high [expr {$north_tier_bottom - $row_halo_y}]
set west_names {}
foreach port [get_ports $west_ports] {
  lappend west_names [get_name $port]
}
set east_names {}
foreach port [get_ports $east_ports] {
  lappend east_names [get_name $port]
}
set south_names {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name ni $west_names && $name ni $east_names && $name ne $clock_port} {
    lappend south_names $name
  }
}
set_io_pin_constraint -pin_names $west_names -region left:$band_low-$band_high
set_io_pin_constraint -pin_names $east_names -region right:$band_low-$band_high
set_io_pin_constraint -pin_names $south_names -region bottom:*

# The clock enters at the foot of its channel and climbs it to the root mux.
place_pin -pin_name $clock_port -layer $pin_layer_vertical \
  -location [list $clock_channel_centre 0] -force_to_die_boundary

# South pins land only at the feet of the channels, since the macros cover the rest of that edge.
# The clock channel's foot is left to the clock alone, so that no logic gathers in its rows.
set excludes [list -exclude top:* \
  -exclude left:0-$band_low -exclude left:$band_high-$die_height \
  -exclude right:0-$band_low -exclude right:$band_high-$die_height]
lappend excludes -exclude bottom:0-$core_lx -exclude bottom:$core_ux-$die_width
foreach span $south_macro_spans {
  lappend excludes -exclude bottom:[lindex $span 0]-[lindex $span 1]
}
lappend excludes -exclude bottom:[lindex $clock_channel 1]-[lindex $clock_channel 2]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical {*}$excludes

# FROZEN PINS
# The pins and their order are frozen with the outline: the pin placer's choice follows the
# netlist, so every pin is then put back on the layer and box of the reference abstract, and a pin
# missing on either side stops the flow.
set micron [$block getDbUnitsPerMicron]
set reference [dict create]
set name ""
foreach line [split [read [open $pin_reference]] \n] {
  set words [regsub -all {;} $line " "]
  switch -- [lindex $words 0] {
    PIN   { set name [lindex $words 1]; set layer "" }
    USE   {
      # Supply pins come with the grid.
      if {[lindex $words 1] in {POWER GROUND}} {
        set name ""
      }
    }
    LAYER { set layer [lindex $words 1] }
    RECT  {
      if {$name eq ""} {
        continue
      }
      if {$layer eq ""} {
        error "frozen pins: RECT outside a pin's layer in $pin_reference"
      }
      dict lappend reference $name [list $layer {*}[lmap value [lrange $words 1 4] {expr {round($value * $micron)}}]]
    }
    END   { if {[lindex $words 1] eq $name} { set name "" } }
  }
}
set tech [[ord::get_db] getTech]
set frozen 0
foreach bterm [$block getBTerms] {
  set pin_name [$bterm getName]
  if {![dict exists $reference $pin_name]} {
    error "frozen pins: $pin_name has no box in $pin_reference"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape [dict get $reference $pin_name] {
    lassign $shape layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  $bpin setPlacementStatus PLACED
  dict unset reference $pin_name
  incr frozen
}
if {[dict size $reference] > 0} {
  error "frozen pins: [dict keys $reference] of $pin_reference are no ports of the design"
}
puts "frozen pins: $frozen pins on the boxes of $pin_reference"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# UTILIZATION
set placed_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [master_area $master]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [master_area $master]}]
  }
}
puts [format "floorplan: taps %.0f um2, utilization now %.2f%%, planned %.2f%%" $tap_area \
  [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
  [expr {100.0 * ($macro_area + $planned_cells + $tap_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
