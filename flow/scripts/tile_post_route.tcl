# Tile repair after detailed route

# Router markers first
source [file join [file dirname [info script]] route_marker_eco.tcl]

# Let the estimates of new nets foretell extraction
source $::env(TILE_ESTIMATES_TCL)

# Time the extracted wires, with the port delays on the routed tree
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
puts [format "tile_post_route: before repair, setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair hold, then setup by sizing, as on the global routes
# Detailed routing took up to 10 ps of hold from the estimate, and sign-off
# reads hold a few ps below the flow, hence the 5 ps margin.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The core reset reaches its synchronizer's first stage straight from the
# port, which leaves the port's load to the register; a buffer takes it.
set reset_net [$block findNet core_rst_n]
set reset_load [[lindex [$reset_net getITerms] 0] getInst]
if {![string match BUF* [[$reset_load getMaster] getName]]} {
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net core_rst_n
  puts "tile_post_route: buffered core_rst_n"
}

repair_timing -hold -hold_margin 5 -verbose
repair_timing -setup -setup_margin 0 -sequence {size} -verbose
puts [format "tile_post_route: after sizing, setup %.1f ps at slow" [worst_slack -max -corner slow]]
# Sizing leaves the merge's clock-gate enables from code_ready a few ps
# short: the last gate before each is an OAI21x1, the largest of its kind,
# driving a long wire into the gate's enable with a 172 ps slew, which also
# raises the gate's setup time to 64 ps. Buffers and threshold swaps mend it.
repair_timing -setup -setup_margin 5 -sequence {size vt_swap buffer} -verbose

# Size up the slowest cells of the paths that still fail
# The repair above weighs area against slack and stops early: it left an
# INVx1 whose input came over a long wire from a new BUFx16f at 175 ps on the
# worst path of one run, where an INVx2 gained 26 ps. Each path's slowest
# cell with a stronger or faster twin is swapped, and the swap is taken back
# if the worst path loses by it.
proc worst_setup_path {} {
  with_output_to_variable text {report_checks -path_delay max -corner slow -fields {fanout} \
    -digits 2 -group_path_count 1 -sort_by_slack}
  set cells {}
  foreach line [split $text \n] {
    if {[regexp {^\s+\d+\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)/\S+\s+\((\S+)\)} $line -> delay inst master]} {
      lappend cells [list $inst $master $delay]
    } elseif {[regexp {^\s+([-\d.]+)\s+slack} $line -> slack]} {
      return [list $slack $cells]
    }
  }
  error "tile_post_route: no slack in the worst setup path"
}
proc twins {master {flavors_only 0}} {
  if {[string match *DFF* $master] || [string match SDF* $master]
      || ![regexp {^([A-Za-z0-9]+)x(p?[0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> base strength suffix flavor]} {
    return {}
  }
  set own [string map {p 0.} $strength]
  set found {}
  set faster [dict get {R {L SL} L {SL} SL {}} $flavor]
  set stronger [expr {$flavors_only ? {} : [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavor]}]
  foreach lib_cell $stronger {
    set name [get_name $lib_cell]
    if {[regexp "^${base}x(p?\[0-9\]+)f?_" $name -> size] && [string map {p 0.} $size] > $own} {
      lappend found [list [string map {p 0.} $size] $name]
    }
  }
  set found [lmap pair [lsort -real -index 0 $found] {lindex $pair 1}]
  foreach other $faster {
    lappend found ${base}x$strength${suffix}_ASAP7_75t_$other
  }
  return [lmap name $found {expr {[get_lib_cells -quiet */$name] ne "" ? $name : [continue]}}]
}
proc size_failing_paths {steps margin {flavors_only 0}} {
  set tried [dict create]
  set swapped 0
  set hold [worst_slack -min -corner fast]
  for {set step 0} {$step < $steps} {incr step} {
    lassign [worst_setup_path] slack cells
    if {$slack >= $margin} break
    set swap ""
    foreach cell [lsort -real -decreasing -index 2 $cells] {
      lassign $cell inst master delay
      foreach twin [twins $master $flavors_only] {
        if {![dict exists $tried $inst/$twin]} {
          set swap [list $inst $master $twin $delay]
          break
        }
      }
      if {$swap ne ""} break
    }
    if {$swap eq ""} break
    lassign $swap inst master twin delay
    dict set tried $inst/$twin 1
    replace_cell [get_cells $inst] [get_lib_cells */$twin]
    set after [lindex [worst_setup_path] 0]
    if {$after < $slack || ($flavors_only && [worst_slack -min -corner fast] < min($hold, 8.0))} {
      replace_cell [get_cells $inst] [get_lib_cells */$master]
      continue
    }
    incr swapped
    puts [format "tile_post_route: %s %s (%.1f ps) to %s, worst setup %.1f to %.1f ps" \
      $inst $master $delay $twin $slack $after]
  }
  return $swapped
}
size_failing_paths 60 5.0

# Mend the long nets near the cells' 320 ps slew limit
# The setup repair puts large buffers far from small drivers, and a few of
# those wires reach the limit at sign-off. A driver below x3 is sized up,
# and a net of 60 um and more between its cells is split by a buffer half
# way along.
# A clock-gate enable gets a buffer after its driver from 90 ps on, because
# the gate's setup time grows with that slew: an AOI21x1 into the key
# input's gate gave 195 ps and 58 ps of setup on the worst path.
set slew_floor 290
set enable_floor 90
set split_length 60.0

# Judge the routed nets on their extracted wires first, then the nets that
# the repairs above made, which have no wires yet, on the placement
# estimate. That estimate read 147 ps on a routed 190 um net that sign-off
# read at 333 ps, so it serves only where no wire exists.
set actions {}
foreach phase {routed estimated} {
  if {$phase eq "estimated"} {
    estimate_parasitics -placement
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {([$net getWire] ne "NULL") != ($phase eq "routed")} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set slow_loads {}
    set slow_enables 0
    set driver ""
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $slew_floor} {
        lappend slow_loads $iterm
      }
      if {$slew > $enable_floor && [string match ICG* [[[$iterm getInst] getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "ENA"} {
        incr slow_enables
      }
    }
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$length < 20.0} {
      set slow_loads {}
    }
    if {$driver eq "" || ($slow_loads eq {} && $slow_enables == 0)} continue
    lappend actions [list $net $driver $slow_loads $slow_enables $length]
  }
}

# Buffer the enables, size the small drivers and split the long nets
set mended 0
foreach action $actions {
  lassign $action net driver slow_loads slow_enables length
  set driver_inst [$driver getInst]
  set master [[$driver_inst getMaster] getName]
  incr mended
  if {$slow_enables > 0} {
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [get_nets [$net getName]] \
      -buffer_name enable_drive -net_name enable_drive
    puts "tile_post_route: slew, [$net getName] ($length um) into $slow_enables clock-gate enables, buffered after $master"
    continue
  }
  if {[regexp {^([A-Z0-9]+)x(1|2|p[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base strength flavor]
      && [get_lib_cells -quiet */${base}x3_$flavor] ne ""} {
    replace_cell [get_cells [$driver_inst getName]] [get_lib_cells */${base}x3_$flavor]
    puts "tile_post_route: slew, [$net getName] ($length um), $master sized to ${base}x3_$flavor"
  }
  if {$length >= $split_length} {
    lassign [$driver_inst getLocation] driver_x driver_y
    set load_x 0
    set load_y 0
    set load_pins {}
    foreach iterm $slow_loads {
      lassign [[$iterm getInst] getLocation] x y
      set load_x [expr {$load_x + $x / double([llength $slow_loads])}]
      set load_y [expr {$load_y + $y / double([llength $slow_loads])}]
      lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    set location [list [ord::dbu_to_microns [expr {round(($driver_x + $load_x) / 2)}]] \
      [ord::dbu_to_microns [expr {round(($driver_y + $load_y) / 2)}]]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $load_pins -location $location \
      -buffer_name slew_split -net_name slew_split
    puts "tile_post_route: slew, [$net getName] ($length um), split at $location before [llength $load_pins] loads"
  }
}
puts "tile_post_route: slew, $mended nets mended"
detailed_placement

# Route the nets of every added or resized cell again
proc route_again {masters} {
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "tile_post_route: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route {*}$::all_args
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
route_again $masters
puts [format "tile_post_route: after repair, setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Size up what still fails on the new wires, and route those cells again
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {[size_failing_paths 60 8.0] > 0} {
  detailed_placement
  route_again $masters
  puts [format "tile_post_route: after the last sizing, setup %.1f ps at slow, hold %.1f ps at fast" \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
} else {
  global_route -end_incremental
}

# Swap threshold voltages on what fails on the final wires
# A resized cell moves its neighbours and its nets are routed anew, which
# once turned +8.3 ps into -21.2 ps. A twin of another threshold voltage
# keeps the footprint and the pins, so it needs no new route and is judged
# on the wires that it will have. A swap is taken back if hold at fast falls
# below 8 ps, or below its value before the swaps where that is lower.
size_failing_paths 60 5.0 1
puts [format "tile_post_route: after the threshold swaps, setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Trim the tails of the top's clock tree by threshold swaps, which keep every
# route, on the extracted wires of the final routes
source [file join [file dirname [info script]] tile_skew_trim.tcl]
skew_trim
