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

# The core is frozen from the routed cell area (specification, Area and outline). The estimate
# below it is still printed, to show how far the netlist has moved from it.
set frozen_core_width  333.612
set frozen_core_height 444.96

# The floorplan counts the scan swap exactly. Clock tree buffers, hold buffers at the
# fakeram inputs (about five an input) and setup repair add this share of the synthesized
# cell area on top.
set cell_growth  0.15

# A margin of 2.16 um is a whole number of rows, sites and M4 tracks.
set core_margin  2.16
# Rows stop 4 sites short of a macro's side, so that no rail end meets its obstruction.
set row_halo_x   0.216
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
# Between neighbouring pairs, more than the M4 spacing from one macro's obstruction to the next.
set macro_pair_gap    0.432

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set west_ports  {ing_in_* pix_in_*}
set east_ports  {ing_out_* pix_out_*}
set clock_port  clk_fast
# The boxes that the pins keep from release 1.1, so that its LEF's pins stay as they are
set pin_reference doc/results/tiree_frc_1.1_pins.lef

# ROUTING
set signal_layers M2-M7
set clock_layers  M4-M7

# POWER
set rail_width    0.018
set m5_width      0.12
set m5_pitch      5.4
set m6_width      0.288
set m6_pitch      5.4
# Sign-off takes M7 to M9 at 0.4 ohm a square, so the mesh that spreads each bump's current is
# dense (run 10).
set m7_width      0.544
set m7_pitch      10.8
set top_width     1.6
set top_pitch     8.4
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
# Regions that hold ingress port stages at their edges: name, cells, pins, edge. Each is as
# deep as the specification's 40 um reach less room for the port buffers, and spans the pins'
# height with a margin.
set ingress_regions {
  ingress_west u_ingress_tap.stage1_* ing_in_* west
}
set ingress_region_depth  30
set ingress_region_margin 6

# SPARES
# A group of spare cells for metal-only changes (specification, Spare cells). The kit has no 2:1
# mux, so AOI22 with an inverter serves as one.
set spare_group {
  INVx2_ASAP7_75t_R   3
  BUFx4f_ASAP7_75t_R  1
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  AOI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  1
  MAJx2_ASAP7_75t_R   3
  XNOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_L  1
}
# The design's own ties are LVT, so that the placement's tie repair never meets a spare's.
set spare_tie           TIELOx1_ASAP7_75t_R
set spare_pitch         45   ;# um, grid over the band
set spare_dense_pitch   22   ;# um, grid over each control unit
set spare_dense_units   {u_reg_ring u_reg_bridge u_buffer_control u_clock_reset}
set spare_domain_radius 20   ;# um, around a group, for its flop's clock domain
set spare_min_flops     4    ;# spare flops at least in each clock domain
set spare_flop_share    1000 ;# and one for each this many registers of the domain
# Ring ports whose stages get a group beside them, 10 um inside their edge, level with their pins
set spare_port_groups   {ing_in_* west ing_out_* east pix_in_* west pix_out_* east}
set spare_port_inset    10
# A change the size of ECO 1, mapped onto spares (specification, Spare cells), near its registers
set spare_status_registers {u_reg_ring.underrun_seen* u_reg_ring.uncorrectable_seen* u_reg_ring.status_reference*}
set spare_eco_need {INV 39 MAJ 32 NAND2 3 NOR2 6 AO 5 ring_clk 3}

# CLOCK TREE TRIAL
set cts_root_buffer  BUFx12_ASAP7_75t_L
set cts_buffers      {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_wire_layer   M5
set cts_max_skew     30
set divider_flops    {^u_clock_reset\.divider\\?\[}  ;# a regular expression
set insertion_target {clk_fast 380 clk_half 450 clk_qtr 450}
# A macro clock pin's own gate, and the pin buffer behind it in the trial
set macro_gate_cells {^ICGx\d+_ASAP7_75t_(R|SL)$}  ;# a regular expression
set cts_macro_buffer BUFx12_ASAP7_75t_L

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

# The clock-path transition limit that a mode's constraints set, in ps
proc clock_path_limit {sdc} {
  set file [open $sdc]
  set text [read $file]
  close $file
  set limits [regexp -all -inline -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]} $text]
  if {[llength $limits] != 2} {
    error "$sdc sets the clock-path transition [expr {[llength $limits] / 2}] times, not once"
  }
  return [lindex $limits 1]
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
  set worst ""
  foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < $worst} {
      set worst [$path slack]
    }
  }
  return [expr {$worst eq "" ? 0.0 : $worst * 1e12}]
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

# Late arrival at SS, counted from the clk_fast pin, at the clock pins of registers (divider flops
# aside) or of macros. Returns {count lowest highest mean}.
proc clock_arrivals {clock kind} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock==1"] {
    set cell [get_cells -of_objects $pin]
    set is_macro [expr {[get_property $cell ref_name] in [list $::frame_macro $::small_macro]}]
    if {$is_macro != ($kind eq "macros") || [regexp $::divider_flops [get_full_name $cell]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

proc report_insertion {title} {
  set means {}
  foreach clock [dict keys $::insertion_target] {
    lassign [clock_arrivals $clock registers] count low high mean
    dict set means $clock $mean
    set line [format "%s: %-9s %5d registers, insertion %6.1f to %6.1f ps, mean %6.1f (target %d), spread %5.1f ps" \
      $title $clock $count $low $high $mean [dict get $::insertion_target $clock] [expr {$high - $low}]]
    lassign [clock_arrivals $clock macros] count low high
    if {$count > 0} {
      append line [format ", %d macros %6.1f to %6.1f ps" $count $low $high]
    }
    puts $line
  }
  set divider {}
  foreach pin [get_pins -of_objects [get_cells -quiet u_clock_reset.divider*] -filter "is_register_clock==1"] {
    lappend divider [format %.1f [get_property $pin arrival_max_rise]]
  }
  puts [format "%s: divider flops clocked at %s ps; mean arrivals of clk_half and clk_qtr %.1f ps apart" $title \
    [join $divider " and "] [expr {[dict get $means clk_qtr] - [dict get $means clk_half]}]]
}

# CLOCK TREE
# SLVT buffers take about 45 ps off the divided clocks against LVT, which the insertion allocation
# needs, and so do the divider flops, the clock muxes and the clock gates in SLVT. The register
# ring's tree has no allocation, so it is turned back to LVT afterwards.
set divider_flop_cell     SDFHx4_ASAP7_75t_SL
set clock_path_muxes      {u_clock_reset.u_mux_fast.u_cell u_clock_reset.u_mux_half.u_cell u_clock_reset.u_mux_qtr.u_cell}
set clock_gate_cells      {^ICGx\d+_ASAP7_75t_R$}  ;# a regular expression
set clock_gate_count      34  ;# 6 in the decoder and one on each of the 28 macro clock pins
# Each macro clock branch is feed net, gate, pin buffer, pin. The gate stands beside the driver of
# its feed net, so that the long wire to the macro is driven by the gate (ICGx5 in place of the
# RTL's ICGx1) and adds no load to the tree, and the pin buffer stands beside the pin. A pin that
# comes in more than macro_clock_late ps after its domain's register mean at SS has its gate fed
# one level higher, for up to macro_raise_rounds rounds.
set macro_gate_cell       ICGx5_ASAP7_75t_SL
set decoder_gate_cell     ICGx4_ASAP7_75t_SL
set macro_pin_buffer      BUFx24_ASAP7_75t_SL
set macro_gate_place      feed
set macro_clock_late      12
set macro_raise_rounds    3
# Macro branches and the scan clock fork are built to this share of the clock-path limit on
# placement estimates, and the rest is left for routing.
set clock_path_aim        0.85
set macro_repeater        BUFx12f_ASAP7_75t_SL
set divider_inverter_cell INVx4_ASAP7_75t_SL
set tree_root_buffer      BUFx24_ASAP7_75t_SL
set tree_buffers          {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set tree_macro_buffer     BUFx24_ASAP7_75t_SL
set tree_max_skew         30
set fast_clock_root       u_clock_reset.u_mux_fast.u_cell
set ring_clock_root       u_clock_reset.u_mux_ring.u_cell
set scan_clock_port       scan_clk
set scan_clock_muxes {
  u_clock_reset.u_mux_fast.u_cell clk_fast
  u_clock_reset.u_mux_half.u_cell clk_half
  u_clock_reset.u_mux_qtr.u_cell  clk_qtr
  u_clock_reset.u_mux_ring.u_cell ring_clk
}
set fast_pad_buffer       BUFx12f_ASAP7_75t_L
set fast_pad_to           360  ;# ps, mean clk_fast insertion, 20 ps under its target for routing
set half_clock_root       u_clock_reset.u_mux_half.u_cell
set half_qtr_lead         40   ;# ps, largest lead of the mean clk_half arrival on clk_qtr's
set setup_margin          30  ;# ps, for the ingress inputs, whose hold padding comes later
set hold_margin           10

# Arms of the scan clock fork. Each arm is a chain of pad buffers that ends on the B input of its
# mux, and grows or shrinks at that end. The muxes and the arms are dont_touch, so that mark is
# lifted while they are rewired.
proc scan_arm_suffix {mux} {
  return [regsub -all {[^A-Za-z0-9]+} $mux _]
}

proc grow_scan_arm {mux} {
  set block [ord::get_db_block]
  set inst  [$block findInst $mux]
  set pin   [$inst findITerm B1]
  set input [$pin getNet]
  set index 0
  while {[$block findInst scan_clock_[scan_arm_suffix $mux]_$index] ne "NULL"} {
    incr index
  }
  set name scan_clock_[scan_arm_suffix $mux]_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::fast_pad_buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  $pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $pin connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  foreach object [list $inst $input $buffer $output] {
    $object setDoNotTouch 1
  }
}

# Returns 0 where the arm is down to one buffer.
proc shrink_scan_arm {mux} {
  set block  [ord::get_db_block]
  set inst   [$block findInst $mux]
  set pin    [$inst findITerm B1]
  set output [$pin getNet]
  set buffer ""
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  set feeder ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [[$iterm getInst] getName]
    }
  }
  if {![string match scan_clock_[scan_arm_suffix $mux]_* $feeder]} {
    return 0
  }
  foreach object [list $inst $input $output $buffer] {
    $object setDoNotTouch 0
  }
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $input
  $inst setDoNotTouch 1
  $input setDoNotTouch 1
  return 1
}

# GLOBAL ROUTE
# Share of each layer's tracks held back from global routing, for the detailed router's vias and
# pin access.
set route_adjustments {M2 0.5 M3 0.3 M4-M7 0.2}
set route_iterations  100
set balance_rounds    10
set balance_step      17  ;# ps, one pad buffer in an arm of the scan clock fork at SS
set shift_fast_lead   20  ;# ps, clk_fast registers ahead of the ring_clk ones in shift mode, at SS

# The scan enable tree is sized by hand, up to 20% under the SE pins' slew limit of 320 ps.
set scan_enable_slew  250
set scan_enable_sizes {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# DETAILED ROUTE
set route_start_slack -20  ;# ps, least setup slack at SS on the global routes
# Returns {routing fixed}: markers with a signal or clock net among their sources, and markers
# between supply wires and macros alone.
proc count_violations {report} {
  set routing 0
  set fixed 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![string match "*srcs:*" $line]} {
      continue
    }
    set signal 0
    foreach source [regexp -all -inline {net:\S+} $line] {
      if {$source ni {net:VDD net:VSS}} {
        set signal 1
      }
    }
    if {$signal} {
      incr routing
    } else {
      incr fixed
    }
  }
  close $file
  return [list $routing $fixed]
}

# The extraction drops the router's patches from the database in memory, so a stage writes its
# database before it calls this.
proc read_extracted {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  read_spef -corner slow $::flow_dir/$name.spef
  read_spef -corner fast $::flow_dir/$name.spef
}

proc report_violations {title report} {
  lassign [count_violations $report] routing fixed
  puts "$title: $routing violations on signal and clock wires, $fixed between supply wires and macros alone"
}

proc report_routed_length {title} {
  set length 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr length [[$net getWire] getLength]
    }
  }
  puts [format "%s: signal and clock wire %.0f um" $title [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# ECO
# Ends that the extracted timing leaves under these slacks, in ps, are repaired on the routed
# design.
set eco_setup_target 15
set eco_hold_target  8
# Functional hold repair keeps this much setup in hand, since the routed wires of its buffers on
# the ingress inputs cost some 10 ps more than their estimate.
set eco_hold_setup_margin 25
# Shift-mode hold repair keeps this much functional setup in hand, with hold buffers other than
# these. On the frozen-pin layout of run 18 a margin of 15 ps left the ingress inputs at 2.7 ps of
# shift-mode hold at FF; 12 ps gave 7.3 ps there and 12.0 ps of clk_fast setup at SS.
set eco_shift_hold_setup_margin 12
# Shift-mode port delays count from the register nearest the mean arrival of all trees. With both
# corners loaded the flow's timer takes a register some 5 ps earlier at FF than sign-off does, one
# corner at a time, so shift-mode hold is repaired to a higher target (run 19: 8.1 ps here, 3.2 ps
# at sign-off, on the ingress inputs).
set eco_shift_hold_target 13
set eco_shift_hold_dont_use {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_L}
# The buffer that a port gets where it meets logic
set eco_port_buffer BUFx2_ASAP7_75t_R

# The latest clock pin arrival, in ps at SS, that the ECO leaves in a register branch of each
# divided clock: 14 ps under the insertion target, 10 of them kept as margin and the rest for what
# the new wires add. A lower limit moves branches that are not late, and their new hold buffers
# take setup from the ingress inputs (run 14). A branch moved earlier may end up to the lead ahead of the domain's earliest
# register. A macro clock buffer is moved only past the margin itself, since it then loads the net
# of a whole branch above it.
set clock_trim_to     {clk_half 436 clk_qtr 436}
set clock_trim_lead   20
set clock_macro_limit 440

# FINISH
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
