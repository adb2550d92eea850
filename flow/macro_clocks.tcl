# MACRO CLOCK PINS
# The tree builder would clock the macros far ahead of the registers, which costs hold buffers at
# every macro input, so each pin and its gate leave their nets until the tree is built. The
# procedures below use the tree-walking procedures of cts.tcl.

# Takes every macro clock pin, and the gate that drives it alone, off its net. Returns a list of
# {pin gate root}: gate is "" for a pin without a gate of its own, and root is the net that fed the
# gate (or the pin).
proc take_macro_clocks {block} {
  set entries {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[wr]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set gate [net_driver $net]
      if {$gate ne "" && [regexp $::macro_gate_cells [[$gate getMaster] getName]] &&
          [llength [$net getITerms]] == 2} {
        # The gates are dont_touch, so that mark is lifted while they are rewired.
        set clock_pin [$gate findITerm CLK]
        set root [$clock_pin getNet]
        $gate setDoNotTouch 0
        $clock_pin disconnect
      } else {
        set gate ""
        set root $net
      }
      $iterm disconnect
      lappend entries [list $iterm $gate $root]
    }
  }
  return $entries
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net that feeds a macro pin's branch: the input net of the tree's leaf buffer nearest the pin
# (levels 1), or the net levels - 1 buffers above that one. "" where the tree has no such buffer.
proc macro_feed_net {iterm root levels} {
  lassign [pin_centre $iterm] pin_x pin_y
  set best {}
  set best_distance 0
  foreach leaf [tree_leaf_nets [tree_root $root]] {
    set driver [net_driver $leaf]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    return ""
  }
  set net [net_input_of $best]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      return ""
    }
    set net [net_input_of $driver]
  }
  set driver [net_driver $net]
  if {$driver eq "" || ![is_tree_cell $driver]} {
    # A tree of one level has no parent.
    return ""
  }
  return $net
}

# A gate stands beside its pin, or with macro_gate_place "feed" beside the driver of the net that
# feeds it, so that the long wire to the macro hangs on the gate and not on the tree.
proc place_macro_gate {gate feed pin_x pin_y} {
  set driver [net_driver $feed]
  if {$::macro_gate_place eq "feed" && $driver ne ""} {
    lassign [$driver getLocation] x y
    $gate setLocation $x $y
  } else {
    $gate setLocation $pin_x $pin_y
  }
}

# Hangs every pin of take_macro_clocks on its tree, one level above the nearest leaf buffer. A gate
# takes gate_master where that is given, and drives its pin straight where buffer_master is "".
# Returns a list of {pin gate buffer}, where buffer is the pin buffer or "".
proc hang_macro_clocks {block entries buffer_master {gate_master ""}} {
  set hung {}
  foreach entry $entries {
    lassign $entry iterm gate root
    lassign [pin_centre $iterm] pin_x pin_y
    set feed [macro_feed_net $iterm $root 1]
    set suffix [regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" _]
    if {$gate ne ""} {
      # parent, gate, pin buffer, pin
      if {$gate_master ne ""} {
        $gate swapMaster $gate_master
      }
      set feed [expr {$feed eq "" ? [tree_root $root] : $feed}]
      [$gate findITerm CLK] connect $feed
      place_macro_gate $gate $feed $pin_x $pin_y
      $gate setPlacementStatus PLACED
      $gate setDoNotTouch 1
      set gated [[$gate findITerm GCLK] getNet]
      $gated setSigType CLOCK
      if {$buffer_master eq ""} {
        $iterm connect $gated
        lappend hung [list $iterm $gate ""]
        continue
      }
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$suffix]
      set net [odb::dbNet_create $block clknet_macro_$suffix]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    } elseif {$feed eq ""} {
      $iterm connect [tree_root $root]
      set buffer ""
    } else {
      set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$suffix]
      set net [odb::dbNet_create $block clknet_macro_$suffix]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $iterm connect $net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
    lappend hung [list $iterm $gate $buffer]
  }
  return $hung
}

# Late arrival at SS of a macro clock pin and the clock that reaches it.
proc macro_pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  return [list [lindex $clocks 0] [get_property $pin arrival_max_rise]]
}

# Feeds each gate one level higher whose pin comes in more than late ps after the mean arrival of
# its domain's registers. The timer must hold the tree's parasitics. Returns the number moved.
proc raise_late_macro_clocks {hung late} {
  set means [dict create]
  set moved 0
  foreach entry $hung {
    lassign $entry iterm gate buffer
    if {$gate eq ""} {
      continue
    }
    lassign [macro_pin_arrival $iterm] clock arrival
    if {$clock eq "" || $arrival eq "" || $arrival > 1e9} {
      error "macro clocks: [[$iterm getInst] getName] [[$iterm getMTerm] getName] has no clock arrival"
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [lindex [clock_arrivals $clock registers] 3]
    }
    if {$arrival - [dict get $means $clock] <= $late} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set feed [$clock_pin getNet]
    set driver [net_driver $feed]
    if {$driver eq "" || ![is_tree_cell $driver]} {
      continue
    }
    set higher [net_input_of $driver]
    set higher_driver [net_driver $higher]
    if {$higher_driver eq "" || ![is_tree_cell $higher_driver]} {
      continue
    }
    $gate setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $higher
    $gate setDoNotTouch 1
    lassign [pin_centre $iterm] pin_x pin_y
    place_macro_gate $gate $higher $pin_x $pin_y
    incr moved
    puts [format "macro clocks: %s %s %.1f ps after the %s mean, gate fed one level higher" \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$arrival - [dict get $means $clock]}] $clock]
  }
  return $moved
}

# Arrival at SS of every macro clock pin against its domain's register mean, one line a pin.
proc report_macro_clocks {title hung} {
  set means [dict create]
  foreach entry $hung {
    lassign $entry iterm gate buffer
    lassign [macro_pin_arrival $iterm] clock arrival
    if {![dict exists $means $clock]} {
      dict set means $clock [lindex [clock_arrivals $clock registers] 3]
    }
    puts [format "%s: %-40s %-5s %-9s %6.1f ps, %+6.1f against the register mean, gate %s" $title \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $clock $arrival \
      [expr {$arrival - [dict get $means $clock]}] [expr {$gate eq "" ? "none" : [$gate getName]}]]
  }
}

# Splits every net on a macro pin's branch, from the gate down to the pin buffer, whose load pin
# sees more slew than limit ps, by a repeater midway between its driver and its load. The timer
# must hold the tree's parasitics. Returns the number of repeaters added.
proc repeat_macro_clocks {hung limit master} {
  set added 0
  foreach entry $hung {
    lassign $entry iterm gate buffer
    if {$gate eq "" || $buffer eq ""} {
      continue
    }
    set net [[$gate findITerm GCLK] getNet]
    while {$net ne "NULL"} {
      set load ""
      foreach candidate [$net getITerms] {
        if {[$candidate isInputSignal]} {
          set load $candidate
        }
      }
      if {$load eq ""} {
        break
      }
      set slew [get_property [sta::find_pin [$load getName]] slew_max]
      if {$slew > $limit} {
        lassign [[net_driver $net] getLocation] x0 y0
        lassign [[$load getInst] getLocation] x1 y1
        set micron [[ord::get_db_block] getDbUnitsPerMicron]
        set name clkbuf_macro_repeat_[regsub -all {[^A-Za-z0-9]+} [$load getName] _]
        insert_buffer -buffer_cell $master -load_pins [list [get_pins [$load getName]]] \
          -location [list [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}]] \
          -buffer_name $name -net_name ${name}_net
        puts [format "macro clocks: %.1f ps at %s, repeater added" $slew [$load getName]]
        incr added
        break
      }
      if {[$load getInst] eq $buffer} {
        break
      }
      set net [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $added
}
