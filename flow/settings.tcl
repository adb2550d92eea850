# KIT
set top          $::env(TOP)
set flow_dir     $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set site         asap7sc7p5t
set tap_master   TAPCELL_ASAP7_75t_L
set frame_macro  fakeram7_2048x39
set small_macro  fakeregfile_128x64

# SESSION
proc read_libraries {} {
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# The clock muxes and gates are kit cells that the constraints name, so no step may size,
# clone or remove them.
set clock_cells {*.u_cell *.u_select_inverter}

proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::env(DONT_USE)
  set_dont_touch [get_cells $::clock_cells]
}

proc load_stage {name} {
  read_libraries
  read_db $::flow_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
  write_def $::flow_dir/$name.def
}

# OUTLINE
set utilization  0.62
set aspect_ratio [expr {4.0 / 3.0}]  ;# height over width

# The floorplan counts the scan swap exactly. Clock tree buffers, hold buffers at the
# fakeram inputs (about five an input) and setup repair add this share of the synthesized
# cell area on top.
set cell_growth  0.15

# A margin of 2.16 um is a whole number of rows, sites and M4 tracks.
set core_margin  2.16
set row_halo_x   0.0
set row_halo_y   1.08
set tap_distance 25

# KEEP-OUT
set keepout_size    25.0
set keepout_from_west  [expr {1.0 / 3.0}]  ;# of the die width, to its centre
set keepout_from_north [expr {1.0 / 3.0}]  ;# of the die height, to its centre
set bay_clearance   0.972
set keepout_layers  {M1 M2 M3 M4}

# MACROS
set frame_tier_slices {south {0 1 2 3} north {4 5 6 7}}
set buffers_per_slice 3
set small_macro_halo  2.16

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set west_ports  {ing_in_* pix_in_*}
set east_ports  {ing_out_* pix_out_*}
set clock_port  clk_fast

# ROUTING
set signal_layers M2-M7
set clock_layers  M4-M7

# POWER
set rail_width    0.018
set m5_width      0.12
set m5_pitch      5.4
set m6_width      0.288
set m6_pitch      5.4
set m7_width      0.544
set m7_pitch      21.6
set top_width     1.6
set top_pitch     25.2
# Cut pitches keep the via arrays inside the deck's spacing rules.
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# SCAN
set scan_enable_port scan_en
# The ring reset synchronizer stays a pair of plain flops, so that no shift data can reach the
# register ring's reset.
set scan_exclude     {u_clock_reset.u_ring_reset_sync.*}

# PLACEMENT
# The band has room for about four times its cells. An even spread keeps each unit near its pins
# and channel mouths, where a packed target gathers all of them in the middle.
set place_density uniform

# CLOCK TREE TRIAL
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_wire_layer   M5
set cts_max_skew     30
set divider_flops    {^u_clock_reset\.divider\\?\[}  ;# a regular expression
set insertion_target {clk_fast 380 clk_half 450 clk_qtr 450}

# REPORTS
# Worst and total negative setup slack for each capturing clock, in ps.
proc report_clock_slacks {title} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {$worst eq ""} {
      puts [format "%s: %-9s no timed paths" $title $name]
      continue
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
                    -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
    puts [format "%s: %-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $title $name \
      [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$total * 1e12}] $failing]
  }
}

proc report_utilization {title} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  puts [format "%s: utilization %.2f%% (cells, taps and macros over the core)" $title \
    [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]]
}

# CORNERS
# From the clock tree on, setup is repaired at SS and hold at FF. The macros have a single
# Liberty view, which serves both corners.
proc read_corner_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# The port budgets follow the built tree, so the constraints are read with the tree in place.
proc load_clocked_stage {name} {
  set ::clock_tree_built 1
  read_corner_libraries
  read_db $::flow_dir/$name.odb
  read_constraints
  set_wire_rc -clock -layer $::cts_wire_layer
}

proc hold_slack {corner} {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {$paths eq ""} {
    return 0.0
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

# Worst and total negative setup slack for each capturing clock at SS, and worst hold slack at FF.
proc report_corner_slacks {title} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -corner slow \
                 -group_path_count 1 -endpoint_path_count 1]
    if {$worst eq ""} {
      puts [format "%s: %-9s no timed paths" $title $name]
      continue
    }
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_group $name -path_delay max -corner slow \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [$path slack]}]
      incr failing
    }
    set hold [find_timing_paths -path_group $name -path_delay min -corner fast \
                -group_path_count 1 -endpoint_path_count 1]
    set hold_worst [expr {$hold eq "" ? "none" : [format %.1f [expr {[[lindex $hold 0] slack] * 1e12}]]}]
    puts [format "%s: %-9s SS WNS %8.1f ps  TNS %10.1f ps  failing %5d   FF hold WNS %8s ps" $title $name \
      [expr {[[lindex $worst 0] slack] * 1e12}] [expr {$total * 1e12}] $failing $hold_worst]
  }
  puts [format "%s: FF hold WNS %.1f ps, SS hold WNS %.1f ps" $title [hold_slack fast] [hold_slack slow]]
}

# Late arrival at SS, counted from the clk_fast pin, at the registers and macros of each clock.
proc report_insertion {title} {
  foreach clock [dict keys $::insertion_target] {
    set registers {}
    set macros {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival > 1e9} {
        continue
      }
      if {[get_property [get_cells -of_objects $pin] ref_name] in [list $::frame_macro $::small_macro]} {
        lappend macros $arrival
      } else {
        lappend registers $arrival
      }
    }
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    dict set ::insertion_mean $clock $mean
    set line [format "%s: %-9s registers %5d insertion %6.1f to %6.1f ps, mean %6.1f (target %d), spread %5.1f ps" \
      $title $clock [llength $registers] $low $high $mean [dict get $::insertion_target $clock] [expr {$high - $low}]]
    if {[llength $macros] > 0} {
      append line [format ", macros %6.1f to %6.1f ps" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
    }
    puts $line
  }
  puts [format "%s: clk_half against clk_qtr, mean arrivals %.1f ps apart" $title \
    [expr {[dict get $::insertion_mean clk_qtr] - [dict get $::insertion_mean clk_half]}]]
}

# CLOCK TREE
set divider_flop_cell     SDFHx4_ASAP7_75t_L
set divider_inverter_cell INVx4_ASAP7_75t_SL
set tree_root_buffer      BUFx16f_ASAP7_75t_SL
set tree_buffers          {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set tree_macro_buffer     BUFx12_ASAP7_75t_SL
set tree_max_skew         30
set tree_options          {}
set setup_margin          10
set hold_margin           15
