# Timing after the clock tree

# Read the constraints again, so that the port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# Keep the tree before repair, for trials of the repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Aim each slice's clock pin at the top's registers
# The tree builder balances a slice by the model's max_clock_tree_path,
# the latest of its registers with the late derate, so the slices' registers
# came 48 ps before the top's at SS. Buffers before each slice's clock pin
# bring the mean of its registers, from its own timing at SS, to the mean of
# the top's.
set views [file dirname $::env(TILE_SLICE_LEF)]
set stream [open $views/dcp_slice_ss.insertion]
set slice_insertion [lindex [read $stream] 0]
close $stream
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  set head "(core_clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "tile_post_cts: no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set top_arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend top_arrivals [slow_arrival $pin]
}
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
puts [format "tile_post_cts: top registers at %.1f ps mean at slow, slice registers %.1f ps after the pin" \
  $top_mean $slice_insertion]
# Each new buffer is sized, together with the one before it, for the arrival
# nearest the aim, since one BUFx4 step of about 25 ps left the slices' pins
# 30 ps apart. The fastest buffer still adds about 20 ps, so a buffer that
# misses the aim by more than the pin did without it is taken out again; the
# faster threshold voltage narrows that step, which left two slices 10 ps
# late. The repairs that follow must keep these buffers.
set delay_cells {}
foreach size {2 3 4 4f 6f 8 12f} {
  foreach flavor {L SL} {
    lappend delay_cells [get_lib_cells */BUFx${size}_ASAP7_75t_$flavor]
  }
}
foreach slice [get_cells -filter "ref_name == dcp_slice" *] {
  set pin [get_pins [get_full_name $slice]/core_clk]
  set aim [expr {$top_mean - $slice_insertion}]
  set start [slow_arrival $pin]
  set buffers {}
  while {[llength $buffers] < 8 && $aim - [slow_arrival $pin] >= 3.0} {
    set miss_before [expr {abs($aim - [slow_arrival $pin])}]
    set box [[[[ord::get_db_block] findInst [get_full_name $slice]] findITerm core_clk] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
      -buffer_name slice_clock_delay -net_name slice_clock_delay
    lappend buffers [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    set sized [lrange $buffers end-1 end]
    set choices [list {}]
    foreach buffer $sized {
      set longer {}
      foreach choice $choices {
        foreach cell $delay_cells {
          lappend longer [concat $choice [list $cell]]
        }
      }
      set choices $longer
    }
    set best ""
    foreach choice $choices {
      foreach buffer $sized cell $choice {
        replace_cell $buffer $cell
      }
      estimate_parasitics -placement
      set miss [expr {abs($aim - [slow_arrival $pin])}]
      if {$best eq "" || $miss < $best_miss} {
        set best $choice
        set best_miss $miss
      }
    }
    foreach buffer $sized cell $best {
      replace_cell $buffer $cell
    }
    if {$best_miss >= $miss_before && [llength $sized] == 1} {
      set name [get_full_name [lindex $buffers end]]
      if {$name eq ""} {
        error "tile_post_cts: no name for the buffer before [get_full_name $pin]"
      }
      remove_buffers {*}[list $name]
      set buffers [lrange $buffers 0 end-1]
      estimate_parasitics -placement
      break
    }
    estimate_parasitics -placement
  }
  foreach buffer $buffers {
    set_dont_touch $buffer
  }
  puts [format "tile_post_cts: %s clock pin from %.1f to %.1f ps at slow, aim %.1f, %d buffers" \
    [get_full_name $slice] $start [slow_arrival $pin] $aim [llength $buffers]]
}

# Free the hold cells
# The platform bars every xp cell, the delay cells too. One of them gives
# the pass-through inputs the hold delay of two or three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair hold, then setup by sizing, and legalize
# Setup repair with buffering reached +17 ps by its own timing, but was taken
# back whole each time, because the full timing after it was 160 to 440 ps
# worse. Sizing alone keeps what it gains.
repair_timing_helper -hold
repair_timing_helper -setup -sequence {size}
detailed_placement
check_placement -verbose
