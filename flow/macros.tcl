set core_box [$block getCoreArea]
set core_lx [um [$core_box xMin]]
set core_ly [um [$core_box yMin]]
set core_ux [um [$core_box xMax]]
set core_uy [um [$core_box yMax]]
set die_box [$block getDieArea]
set die_w   [um [$die_box xMax]]
set die_h   [um [$die_box yMax]]

# Shifts a placed macro along y by less than one track, so that its pins sit on M4 tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_offset [um [lindex [$m4_grid getGridY] 0]]
set m4_pitch  [expr {[um [lindex [$m4_grid getGridY] 1]] - $m4_offset}]

proc place_on_track {inst x y orient direction} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box [$iterm getBBox]
  set pin_y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set error [expr {fmod($pin_y - $::m4_offset, $::m4_pitch)}]
  if {$error > 1e-6} {
    if {$direction eq "down"} {
      set y [expr {$y - $error}]
    } else {
      set y [expr {$y + $::m4_pitch - $error}]
    }
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  }
}

# Removes the sites of every row inside a box, so that neither taps nor rails land there.
proc cut_rows_in {box} {
  lassign [lmap value $box {dbu $value}] box_lx box_ly box_ux box_uy
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $box_ly || [$row_box yMin] >= $box_uy ||
        [$row_box xMax] <= $box_lx || [$row_box xMin] >= $box_ux} {
      continue
    }
    set name     [$row getName]
    set row_site [$row getSite]
    set orient   [$row getOrient]
    set spacing  [$row getSpacing]
    set count    [$row getSiteCount]
    lassign [$row getOrigin] origin_x origin_y
    set west_count [expr {int(floor(($box_lx - $origin_x) / double($spacing)))}]
    set east_start [expr {int(ceil(($box_ux - $origin_x) / double($spacing)))}]
    odb::dbRow_destroy $row
    if {$west_count > 0} {
      odb::dbRow_create $::block ${name}_w $row_site $origin_x $origin_y $orient HORIZONTAL $west_count $spacing
    }
    if {$east_start < $count} {
      odb::dbRow_create $::block ${name}_e $row_site [expr {$origin_x + $east_start * $spacing}] $origin_y \
        $orient HORIZONTAL [expr {$count - $east_start}] $spacing
    }
  }
}

proc block_region {box} {
  create_blockage -region $box
  cut_rows_in $box
}

# FRAME STORE
set frame_at [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $frame_macro} {
    continue
  }
  if {![regexp {g_buffer\\?\[(\d+)\\?\]\.g_slice\\?\[(\d+)\\?\]} [$inst getName] -> buffer slice]} {
    error "frame store macro [$inst getName] has no buffer and slice in its name"
  }
  dict set frame_at $slice $buffer $inst
}
set frame_count 0
dict for {slice buffers} $frame_at {
  incr frame_count [dict size $buffers]
}
if {$frame_count != 24} {
  error "expected 24 frame store macros, found $frame_count"
}
set frame_master [$db findMaster $frame_macro]
set macro_w [um [$frame_master getWidth]]
set macro_h [um [$frame_master getHeight]]

set keepout_cx [expr {$die_w * $keepout_from_west}]
set keepout_cy [expr {$die_h * (1.0 - $keepout_from_north)}]
set keepout_box [list [expr {$keepout_cx - $keepout_size / 2}] [expr {$keepout_cy - $keepout_size / 2}] \
  [expr {$keepout_cx + $keepout_size / 2}] [expr {$keepout_cy + $keepout_size / 2}]]
set bay_lx [expr {[lindex $keepout_box 0] - $bay_clearance}]
set bay_ux [expr {[lindex $keepout_box 2] + $bay_clearance}]

set south_tier_top    [expr {$core_ly + $macro_h}]
set north_tier_bottom [expr {$core_uy - $macro_h}]
if {[lindex $keepout_box 1] < $north_tier_bottom} {
  error "keep-out reaches below the north tier"
}

# Each tier is cut into groups of mirrored pairs. The north tier leaves the bay for the keep-out,
# with as many pairs west of it as fit at the south tier's pair pitch.
set pair_pitch [expr {($core_ux - $core_lx) / 6.0}]
set west_pairs [expr {round(($bay_lx - $core_lx) / $pair_pitch)}]
set tier_groups [dict create \
  south [list [list $core_lx $core_ux 6]] \
  north [list [list $core_lx $bay_lx $west_pairs] [list $bay_ux $core_ux [expr {6 - $west_pairs}]]]]

# The clock, address and control pins (top end in R0) face the band, and the pin edges of a
# pair face their shared channel.
set orient_of {south {MY R0} north {R180 MX}}
set channels {}
set south_macro_spans {}
foreach tier {south north} {
  set order {}
  foreach slice [dict get $frame_tier_slices $tier] {
    for {set buffer 0} {$buffer < $buffers_per_slice} {incr buffer} {
      lappend order [dict get $frame_at $slice $buffer]
    }
  }
  if {$tier eq "south"} {
    set y $core_ly
    set direction up
  } else {
    set y $north_tier_bottom
    set direction down
  }
  set index 0
  foreach group [dict get $tier_groups $tier] {
    lassign $group group_lx group_ux pairs
    set pitch [expr {($group_ux - $group_lx) / $pairs}]
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set pair_lx [expr {$group_lx + $pair * $pitch}]
      set west_x [expr {$pair_lx + $macro_pair_gap / 2.0}]
      set west_x [expr {$core_lx + ceil(($west_x - $core_lx) / $site_width - 1e-6) * $site_width}]
      set east_x [expr {$pair_lx + $pitch - $macro_w - $macro_pair_gap / 2.0}]
      set east_x [expr {$core_lx + floor(($east_x - $core_lx) / $site_width + 1e-6) * $site_width}]
      place_on_track [lindex $order $index] $west_x $y [lindex [dict get $orient_of $tier] 0] $direction
      place_on_track [lindex $order [expr {$index + 1}]] $east_x $y [lindex [dict get $orient_of $tier] 1] $direction
      incr index 2
      lappend channels [list $tier [expr {$west_x + $macro_w}] $east_x]
      lappend tier_spans($tier) [list $west_x [expr {$west_x + $macro_w}]] [list $east_x [expr {$east_x + $macro_w}]]
      if {$tier eq "south"} {
        lappend south_macro_spans [list $west_x [expr {$west_x + $macro_w}]] [list $east_x [expr {$east_x + $macro_w}]]
      }
    }
  }
}

lappend tier_spans(north) [list $bay_lx $bay_ux]

# The narrow gaps between neighbouring pairs, and between a tier's ends and the core's edges, keep
# the macros' M4 obstructions apart. They are too narrow for cells, so their rows go. The bay
# counts as a span, so that the gaps beside it go too.
foreach tier {south north} {
  if {$tier eq "south"} {
    set tier_ly $core_ly
    set tier_uy $south_tier_top
  } else {
    set tier_ly $north_tier_bottom
    set tier_uy $core_uy
  }
  set previous_ux $core_lx
  foreach span [concat [lsort -real -index 0 $tier_spans($tier)] [list [list $core_ux $core_ux]]] {
    lassign $span span_lx span_ux
    if {$span_lx > $previous_ux + 1e-6 && $span_lx - $previous_ux < $macro_pair_gap + 4 * $site_width} {
      block_region [list $previous_ux $tier_ly $span_lx $tier_uy]
    }
    set previous_ux $span_ux
  }
}

# The south channel nearest the middle carries the clock trunk, and keeps its rows. Of two that
# stand about equally near, the eastern one is taken, on the decoder's side.
set core_cx [expr {($core_lx + $core_ux) / 2.0}]
set clock_channel {}
foreach channel $channels {
  lassign $channel tier channel_lx channel_ux
  if {$tier ne "south"} {
    continue
  }
  set centre [expr {($channel_lx + $channel_ux) / 2.0}]
  if {$clock_channel eq "" || abs($centre - $core_cx) <= abs($clock_channel_centre - $core_cx) + 1.0} {
    set clock_channel $channel
    set clock_channel_centre $centre
  }
}

foreach channel $channels {
  lassign $channel tier channel_lx channel_ux
  puts [format "macros: %s channel %.2f to %.2f um, %.2f um wide" $tier $channel_lx $channel_ux [expr {$channel_ux - $channel_lx}]]
}
puts [format "macros: clock channel centre at x = %.2f um" $clock_channel_centre]

# SMALL MACROS
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_track_offset [um [lindex [$m5_grid getGridX] 0]]
set m5_track_pitch  [expr {[um [lindex [$m5_grid getGridX] 1]] - $m5_track_offset}]
set pin_track_lead  0.018

# The rate buffer sits in the middle of the band, between the read path and the decoder. The line
# buffer sits near the east pins, with a strip of tapped rows east of it for the pixel ring.
set band_cy [expr {($south_tier_top + $north_tier_bottom) / 2.0}]
set line_buffer_gap 20.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne $small_macro} {
    continue
  }
  set w [um [$master getWidth]]
  set h [um [$master getHeight]]
  if {[string match *u_rate_buffer* [$inst getName]]} {
    set x [expr {$core_cx - $w / 2.0}]
  } elseif {[string match *u_line_buffer* [$inst getName]]} {
    set x [expr {$core_ux - $line_buffer_gap - $w}]
  } else {
    error "unknown small macro [$inst getName]"
  }
  # The pin edge goes midway between two M5 straps, so that the straps' via stacks leave the
  # pins' escapes on M4 to M6 free.
  set strap_step  [expr {$m5_pitch / 2.0}]
  set first_strap [expr {$core_lx + $m5_pitch / 2.0 + $strap_step / 2.0}]
  set x [expr {$first_strap + round(($x - $first_strap) / $strap_step) * $strap_step}]

  # The signal pins are 24 nm squares on the M4 edge, 24 nm from the ends of the supply pins. An
  # M5 track over a pin draws a via there whose M4 enclosure reaches the supply pin, so the edge
  # goes on the nearest site with an M5 track 18 nm outside it and the next 30 nm inside.
  set site_index [expr {round(($x - $core_lx) / $site_width)}]
  set best_index {}
  for {set offset -16} {$offset <= 16} {incr offset} {
    set edge [expr {$core_lx + ($site_index + $offset) * $site_width}]
    set lead [expr {fmod($edge - $m5_track_offset + 1000 * $m5_track_pitch, $m5_track_pitch)}]
    if {abs($lead - $pin_track_lead) < 1e-4 &&
        ($best_index eq "" || abs($offset) < abs($best_index - $site_index))} {
      set best_index [expr {$site_index + $offset}]
    }
  }
  if {$best_index eq ""} {
    error "no site within 16 of x = $x puts an M5 track $pin_track_lead um outside [$inst getName]"
  }
  set x [expr {$core_lx + $best_index * $site_width}]
  place_on_track $inst $x [expr {$band_cy - $h / 2.0}] R0 up
  set box [$inst getBBox]
  block_region [list [expr {[um [$box xMin]] - $small_macro_halo}] [expr {[um [$box yMin]] - $small_macro_halo}] \
    [expr {[um [$box xMax]] + $small_macro_halo}] [expr {[um [$box yMax]] + $small_macro_halo}]]
}

# CHANNELS
# Channels carry routes only. Cells there would sit in rows too short for taps and choke the
# channel mouths, so their rows go too. The clock channel keeps its rows for the trunk's
# buffers, under a soft blockage that keeps global placement out while the tree may still
# legalize its buffers there.
foreach channel $channels {
  lassign $channel tier channel_lx channel_ux
  if {$channel eq $clock_channel} {
    create_blockage -region [list $channel_lx $core_ly $channel_ux $south_tier_top] -soft
    continue
  }
  if {$tier eq "south"} {
    block_region [list $channel_lx $core_ly $channel_ux $south_tier_top]
  } else {
    block_region [list $channel_lx $north_tier_bottom $channel_ux $core_uy]
  }
}
block_region [list $bay_lx $north_tier_bottom $bay_ux $core_uy]

# KEEP-OUT
block_region $keepout_box
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout_box {dbu $value}]
}
puts [format "macros: keep-out %.2f %.2f %.2f %.2f um" {*}$keepout_box]
