# Top clock-tree trim by threshold-voltage swaps

# Trim settings
set ::skew_trim_clock core_clk
# Half the window around the mean of the top's registers at each corner. The
# slices' own registers lie 12 ps either side of that mean at SS and 11 ps at
# FF, since the tree aims each slice's clock pin at its own insertion.
set ::skew_trim_half [dict create slow 11.0 fast 11.0]
set ::skew_trim_levels 3
# Clock-pin slew allowed at the slow corner. Sign-off's limit is 60 ps at TT,
# and the routed tile's clock pins read 63.7 ps at SS for 49.7 ps at TT.
set ::skew_trim_slew_limit 72.0

proc skew_trim_mid {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($::skew_trim_clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "tile_skew_trim: no rising arrival of $::skew_trim_clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# The top's register clock pins, as the whole-tile skew counts them
proc skew_trim_registers {} {
  set registers [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $::skew_trim_clock] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    dict set registers [get_full_name $pin] 1
  }
  return $registers
}

proc skew_trim_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

# Find the registers under a clock cell
# A cell whose fan-out reaches a slice or a memory returns {} and is left
# alone, since the slices' clock pins are aimed at their own insertion.
proc skew_trim_sinks {cell registers} {
  set sinks {}
  set queue [list $cell]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set output [get_pins -of_objects $current -filter "direction == output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set load_cell [get_cells -of_objects $load]
      if {[get_property $load_cell is_macro]} {
        return {}
      }
      if {[dict exists $registers [get_full_name $load]]} {
        lappend sinks [get_full_name $load]
      } elseif {[llength [get_pins -quiet -of_objects $load_cell -filter "direction == output"]] == 1} {
        lappend queue $load_cell
      }
    }
  }
  return $sinks
}

# The registers' distance outside the windows, summed over both corners
proc skew_trim_excess {pins} {
  set excess 0.0
  foreach pin $pins {
    foreach scene {slow fast} {
      lassign [dict get $::skew_trim_window $scene] low high
      set mid [skew_trim_mid [get_pins $pin] $scene]
      set excess [expr {$excess + max(0.0, $low - $mid) + max(0.0, $mid - $high)}]
    }
  }
  return $excess
}

# The largest slew at the registers' clock pins, over both corners
proc skew_trim_slew {pins} {
  set largest 0.0
  foreach pin $pins {
    set largest [expr {max($largest, [get_property [get_pins $pin] slew_max])}]
  }
  return $largest
}

# Find the same cell in the next faster or slower threshold voltage
# Its footprint and pins are the same, so a swap keeps every route.
proc skew_trim_twin {master faster} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $order $index]
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc skew_trim_spread {registers scene} {
  set mids {}
  foreach pin [dict keys $registers] {
    lappend mids [skew_trim_mid [get_pins $pin] $scene]
  }
  return [list [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
    [tcl::mathfunc::min {*}$mids] [tcl::mathfunc::max {*}$mids]]
}

proc skew_trim {} {
  set registers [skew_trim_registers]
  if {[dict size $registers] == 0} {
    error "tile_skew_trim: no register on $::skew_trim_clock"
  }
  set ::skew_trim_window [dict create]
  set outside {}
  foreach scene {slow fast} {
    set mids [dict create]
    foreach pin [dict keys $registers] {
      dict set mids $pin [skew_trim_mid [get_pins $pin] $scene]
    }
    set values [dict values $mids]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set half [dict get $::skew_trim_half $scene]
    set low [expr {$mean - $half}]
    set high [expr {$mean + $half}]
    dict set ::skew_trim_window $scene [list $low $high]
    puts [format "tile_skew_trim: before, top registers %.1f to %.1f ps at %s, mean %.1f, window %.1f to %.1f" \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $scene $mean $low $high]
    dict for {pin mid} $mids {
      set distance [expr {max($low - $mid, $mid - $high)}]
      if {$distance > 0} {
        lappend outside [list $distance $pin $scene [expr {$mid > $high}]]
      }
    }
  }
  set setup [worst_slack -max -corner slow]
  set hold [worst_slack -min -corner fast]
  set slew [skew_trim_slew [dict keys $registers]]
  puts [format "tile_skew_trim: before, setup %.1f ps at slow, hold %.1f ps at fast, clock-pin slew %.1f ps" \
    $setup $hold $slew]

  # Walk up from the worst registers first
  # An early register gets a slower driver and a late one a faster driver, or
  # the same on up to two levels above it.
  set outside [lsort -real -decreasing -index 0 $outside]
  puts "tile_skew_trim: [llength $outside] arrivals outside the windows"
  set swaps 0
  set tried [dict create]
  foreach entry $outside {
    lassign $entry distance pin scene faster
    if {[skew_trim_excess [list $pin]] == 0.0} continue
    set cell [skew_trim_driver [get_pins $pin]]
    for {set level 0} {$level < $::skew_trim_levels && $cell ne ""} {incr level} {
      set name [get_full_name $cell]
      set input [get_pins -quiet $name/CLK]
      if {$input eq ""} {
        set input [get_pins -quiet $name/A]
      }
      set parent [expr {$input eq "" ? "" : [skew_trim_driver $input]}]
      set master [get_property $cell ref_name]
      set twin [skew_trim_twin $master $faster]
      if {[dict exists $tried $name/$twin] || $twin eq ""} {
        set cell $parent
        continue
      }
      dict set tried $name/$twin 1
      set sinks [skew_trim_sinks $cell $registers]
      if {$sinks eq {}} {
        set cell $parent
        continue
      }
      # Keep a swap only if it brings its registers nearer the windows at both
      # corners without worse setup at slow, hold at fast, or clock-pin slew
      set before [skew_trim_excess $sinks]
      replace_cell $cell [get_lib_cells */$twin]
      set after [skew_trim_excess $sinks]
      if {$after < $before && [worst_slack -max -corner slow] >= $setup
          && [worst_slack -min -corner fast] >= $hold && [skew_trim_slew $sinks] <= max($slew, $::skew_trim_slew_limit)} {
        incr swaps
        puts [format "tile_skew_trim: %s %s to %s over %d registers, %.1f to %.1f ps outside, setup %.1f, hold %.1f" \
          $name $master $twin [llength $sinks] $before $after [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
      } else {
        if {$before - $after >= 1.0} {
          puts [format "tile_skew_trim: %s %s to %s kept back, %.1f to %.1f ps outside, setup %.1f, hold %.1f, clock-pin slew %.1f ps" \
            $name $master $twin $before $after [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
            [skew_trim_slew $sinks]]
        }
        replace_cell $cell [get_lib_cells */$master]
      }
      if {[skew_trim_excess [list $pin]] == 0.0} break
      set cell $parent
    }
  }
  puts [format "tile_skew_trim: after %d swaps, setup %.1f ps at slow, hold %.1f ps at fast, clock-pin slew %.1f ps" \
    $swaps [worst_slack -max -corner slow] [worst_slack -min -corner fast] [skew_trim_slew [dict keys $registers]]]
  foreach scene {slow fast} {
    lassign [skew_trim_spread $registers $scene] mean low high
    puts [format "tile_skew_trim: after %d swaps, top registers %.1f to %.1f ps at %s, mean %.1f" \
      $swaps $low $high $scene $mean]
  }
  return $swaps
}
