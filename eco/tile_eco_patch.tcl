# Stall counter patch on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_stall
set start_cells [llength [$block getInsts]]

# List the start's cells, against which the change is counted
set stream [open $::env(RESULTS_DIR)/eco_0_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

# Read the patch netlist: master, name and pin connections of each cell
proc read_patch {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  regsub -all {/\*.*?\*/} $text "" text
  if {[regexp {\massign\M} $text]} {
    error "tile_eco_patch: $path has assign statements, which the patch reader does not take"
  }
  set cells {}
  foreach {all master name body} [regexp -all -inline \
      {\n\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(([^;]*)\);} $text] {
    if {$master in {module input output wire}} continue
    set pins {}
    foreach {pin_all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^)]*?)\s*\)} $body] {
      lappend pins $pin [string trimleft $net \\]
    }
    lappend cells [list $master [string trimleft $name \\] $pins]
  }
  return $cells
}
set cells [read_patch $::env(ECO_PATCH_NETLIST)]
puts "tile_eco_patch: [llength $cells] cells in the patch"

# Find the nets that the patch reads
proc register_output {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "tile_eco_patch: no register $name" }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} { error "tile_eco_patch: $name has no QN net" }
  return $net
}

# An input port's net past its one input buffer
proc port_input {block name} {
  set net [[$block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      return [[[$load getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The buffer that drives an output port
proc port_driver {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "tile_eco_patch: $name is driven by [$inst getName], not a buffer"
      }
      return $inst
    }
  }
  error "tile_eco_patch: no driver on $name"
}

set inputs [dict create]
dict set inputs core_reset [register_output $block {u_core_reset_sync.stage2$_DFF_P_}]
for {set bit 0} {$bit < 2} {incr bit} {
  dict set inputs state_n\[$bit\] [register_output $block "u_control.state\[$bit\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs seen_low_n\[$bit\] [register_output $block "u_control.seen_low\[$bit\]\$_DFF_P_"]
  dict set inputs ready_n\[$bit\] [register_output $block "u_port$bit.ready\$_DFF_P_"]
}
dict set inputs key_valid [port_input $block key_valid]
dict set inputs key_ready_n [register_output $block {u_key_input.key_ready$_DFF_P_}]
dict set inputs code_valid_n [register_output $block {u_merge.code_valid$_DFF_P_}]
dict set inputs code_ready [port_input $block code_ready]
foreach port {ahb_hsel ahb_hready fabric_rst_n} {
  dict set inputs $port [port_input $block $port]
}
dict set inputs ahb_htrans_1 [port_input $block {ahb_htrans[1]}]
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs ahb_hsize\[$bit\] [port_input $block "ahb_hsize\[$bit\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
  dict set inputs ahb_haddr\[$bit\] [port_input $block "ahb_haddr\[$bit\]"]
}
for {set bit 0} {$bit < 5} {incr bit} {
  dict set inputs phase_index_n\[$bit\] [register_output $block "u_registers.phase_index\[$bit\]\$_DFFE_PP_"]
}
dict set inputs status_valid_n [register_output $block {u_status_receive.valid$_DFF_P_}]
set phase_error [$block findInst {u_registers.phase_error$_DFFE_PP_}]
dict set inputs phase_error_next_old [[$phase_error findITerm D] getNet]
set read_buffers {}
for {set bit 0} {$bit < 32} {incr bit} {
  set buffer [port_driver $block "ahb_hrdata\[$bit\]"]
  lappend read_buffers $buffer
  dict set inputs read_data_old\[$bit\] [[$buffer findITerm A] getNet]
}

# Tap each net that the patch only reads through a buffer beside its driver,
# so that those nets keep their timing. A long new wire on the net of
# code_ready's input buffer took 21 ps from the merge's clock-gate enables, a
# tap there 1.1 ps, and a tap on the port's own net 3.1 ps.
set taps {}
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {port net} $inputs {
  if {[string match read_data_old* $port] || $port eq "phase_error_next_old"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" && [llength [$net getBTerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
  }
  if {$driver eq ""} { error "tile_eco_patch: [$net getName] has no driving cell" }
  set clean [string map {[ _ ] _} $port]
  set tap [odb::dbInst_create $block $tap_master eco_stall_tap_$clean]
  set tapped [odb::dbNet_create $block ${prefix}_net_tap_$clean]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  lassign [$driver getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps $tap
  dict set inputs $port $tapped
}
puts "tile_eco_patch: [llength $taps] nets tapped"

# Name the patch's registers as the tile's synthesis names them
set stream [open $::env(ECO_SYNTH_NETLIST)]
set synthesis_names [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*\S+\s+\\(u_control\.u_\w+_stalls\.[^$ ]+|u_status_(?:send|receive)\.\w+\[\d+\])(\$\S*)\s} $line -> base suffix]} {
    dict set synthesis_names $base $base$suffix
  }
}
close $stream
set status_base 474
proc patch_name {prefix name status_base synthesis_names} {
  set base ""
  if {[regexp {^(u_key_stalls|u_code_stalls)\.([^$]*)} $name -> unit rest]} {
    set base "u_control.$unit.$rest"
  } elseif {[regexp {^(bus|data)\[(\d+)\]} $name -> field bit]} {
    set unit [dict get {bus u_status_send data u_status_receive} $field]
    set base "$unit.$field\[[expr {$status_base + $bit}]\]"
  } else {
    return "${prefix}_$name"
  }
  if {![dict exists $synthesis_names $base]} {
    error "tile_eco_patch: the tile's synthesis has no register $base"
  }
  # Escape the brackets, as the database names the registers that it read
  return [string map {[ \\[ ] \\]} [dict get $synthesis_names $base]]
}

# Create the cells, with scan twins for the flops, and wire them
set clock_ports {core_clock bus_clock data_clock}
set new_insts $taps
set flops {}
set patch_nets [dict create]
foreach cell $cells {
  lassign $cell master_name name pins
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_([RLS]+)$} $master_name -> drive flavor]} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavor
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "tile_eco_patch: no master $master_name" }
  set inst [odb::dbInst_create $block $master [patch_name $prefix $name $status_base $synthesis_names]]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
    if {$net_name in $clock_ports} {
      lappend flops [list $inst $net_name]
      continue
    }
    if {[dict exists $inputs $net_name]} {
      set net [dict get $inputs $net_name]
    } else {
      set clean [string map {[ _ ] _} $net_name]
      if {![dict exists $patch_nets $clean]} {
        dict set patch_nets $clean [odb::dbNet_create $block ${prefix}_net_$clean]
      }
      set net [dict get $patch_nets $clean]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "tile_eco_patch: $master_name has no pin $pin" }
    $iterm connect $net
  }
}
puts "tile_eco_patch: [llength $new_insts] cells added, [llength $flops] of them flops"

# Move the phase error's next state and the read data onto the patch
set touched [dict create]
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL"} { dict set touched [$net getName] 1 }
}
touch [dict get $inputs phase_error_next_old]
[$phase_error findITerm D] disconnect
[$phase_error findITerm D] connect [dict get $patch_nets phase_error_next]
for {set bit 0} {$bit < 32} {incr bit} {
  set buffer [lindex $read_buffers $bit]
  touch [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [dict get $patch_nets read_data_$bit\_]
}

# Place each new cell at the mean of the cells that it connects
# The flops of the patch start next to the registers that they extend, and
# the gates then settle between their drivers and loads.
proc centre {pattern} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set start_points [dict create \
  u_control.* [centre {u_control.keys*}] \
  u_status_send.* [centre {u_status_send.bus*}] \
  u_status_receive.* [centre {u_status_receive.data*}]]
set positions [dict create]
set anchor_default [centre {u_control.keys*}]
set tap_names [dict create]
foreach tap $taps {
  dict set tap_names [$tap getName] 1
}
foreach inst $new_insts {
  set position $anchor_default
  dict for {pattern point} $start_points {
    if {[string match $pattern [$inst getName]]} { set position $point }
  }
  if {[dict exists $tap_names [$inst getName]]} {
    set position [$inst getLocation]
  }
  dict set positions [$inst getName] $position
}
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }

# The location of a pin on an existing cell or port, or of a new cell's current place
proc pin_point {iterm positions} {
  set name [[$iterm getInst] getName]
  if {[dict exists $positions $name]} {
    return [dict get $positions $name]
  }
  return [[$iterm getInst] getLocation]
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      # Pull toward the driver of a net that the patch reads, and toward every pin of its own nets
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {![dict exists $new_names [[$other getInst] getName]] && ![$other isOutputSignal]
            && [llength [$net getITerms]] > 6} continue
        lappend others $other
      }
      foreach other $others {
        lassign [pin_point $other $positions] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0 || [dict exists $tap_names [$inst getName]]} {
      dict set next [$inst getName] [dict get $positions [$inst getName]]
    } else {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  set positions $next
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells alone, in the sites of the fill cells
set statuses [dict create]
remove_fillers
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $statuses $name] && [dict get $statuses $name] ne [$inst getPlacementStatus]} {
    $inst setPlacementStatus [dict get $statuses $name]
  }
}
check_placement -verbose

# Report how far legalization took each cell from its first place
set moved_max 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [ord::dbu_to_microns [expr {abs($legal_x - round($x)) + abs($legal_y - round($y))}]]
  set moved_max [expr {max($moved_max, $distance)}]
}
puts [format "tile_eco_patch: legalized, the furthest new cell moved %.1f um" $moved_max]

# Clock each new flop from the leaf of its nearest like register
proc nearest {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}
proc existing {pattern new_names} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $pattern $name] && ![dict exists $new_names $name]
        && [$inst findITerm CLK] ne "NULL" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}
set core_leaf_flops {}
foreach inst [existing * $new_names] {
  if {[string match clknet_leaf_*_core_clk [[[$inst findITerm CLK] getNet] getName]]} {
    lappend core_leaf_flops $inst
  }
}
set clock_sources [dict create \
  core_clock $core_leaf_flops \
  bus_clock [existing {u_status_send.bus*} $new_names] \
  data_clock [existing {u_status_receive.data*} $new_names]]
set scan_flops [existing * $new_names]

# A leaf takes at most a sixth more sinks, so that its delay moves little
set leaves [dict create]
set capacity [dict create]
proc by_distance {inst candidates} {
  lassign [$inst getLocation] x y
  set keyed {}
  foreach candidate $candidates {
    lassign [$candidate getLocation] cx cy
    lappend keyed [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
  }
  lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }
}
foreach flop $flops {
  lassign $flop inst clock
  set clock_net ""
  foreach source [by_distance $inst [dict get $clock_sources $clock]] {
    set net [[$source findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $capacity $name]} {
      dict set capacity $name [expr {max(2, [llength [$net getITerms]] / 6)}]
    }
    if {![dict exists $leaves $name] || [dict get $leaves $name] < [dict get $capacity $name]} {
      set clock_net $net
      break
    }
  }
  if {$clock_net eq ""} { error "tile_eco_patch: no leaf left for [$inst getName]" }
  [$inst findITerm CLK] connect $clock_net
  touch $clock_net
  dict incr leaves [$clock_net getName]
  set enable_net [[[nearest $inst $scan_flops] findITerm SE] getNet]
  [$inst findITerm SE] connect $enable_net
  touch $enable_net
}
dict for {leaf count} $leaves {
  puts "tile_eco_patch: clock leaf $leaf takes $count new flops"
}

# Stitch the new flops of each clock into a chain ahead of the nearest like register
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([ord::dbu_to_microns $x] / 10.0)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}
set core_new {}
set fabric_new {}
foreach flop $flops {
  lassign $flop inst clock
  if {$clock eq "data_clock"} {
    lappend fabric_new $inst
  } else {
    lappend core_new $inst
  }
}
foreach group [list $core_new $fabric_new] pattern {u_status_send.bus* u_status_receive.data*} {
  set ordered [serpentine $group]
  set before [nearest [lindex $ordered end] [existing $pattern $new_names]]
  set scan_input [$before findITerm SI]
  set link [$scan_input getNet]
  touch $link
  $scan_input disconnect
  foreach inst $ordered {
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
  }
  $scan_input connect $link
  puts "tile_eco_patch: [llength $ordered] flops stitched ahead of [$before getName]"
}

# Connect the supplies and list every net whose pins changed
global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { touch $net }
  }
}
set stream [open $::env(RESULTS_DIR)/eco_1_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "tile_eco_patch: [dict size $touched] nets touched, [llength $new_insts] cells added, fill taken out"

write_db $::env(RESULTS_DIR)/eco_1_patch.odb
