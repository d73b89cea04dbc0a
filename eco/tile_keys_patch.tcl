# Taken key word patch on the routed tile

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set prefix eco_keys

# List the start's cells, against which the change is counted
set stream [open $::env(RESULTS_DIR)/eco_0_cells.txt w]
foreach inst [$block getInsts] {
  puts $stream [list [$inst getName] [[$inst getMaster] getName]]
}
close $stream

# Read the patch netlist: master, name and pin connections of each cell
set stream [open $::env(ECO_PATCH_NETLIST)]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text "" text
if {[regexp {\massign\M} $text]} {
  error "tile_keys_patch: the patch netlist has assign statements, which this reader does not take"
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
puts "tile_keys_patch: [llength $cells] cells in the patch"

# Reuse the taps that the stall counters put beside the control's registers and the key link
set inputs [dict create]
proc tapped {block name} {
  set clean [string map {[ _ ] _} $name]
  set net [$block findNet eco_stall_net_tap_$clean]
  if {$net eq "NULL"} { error "tile_keys_patch: no tap net for $name" }
  return $net
}
foreach name {core_reset key_valid key_ready_n state_n[0] state_n[1]} {
  dict set inputs $name [tapped $block $name]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set inputs seen_low_n\[$bit\] [tapped $block seen_low_n\[$bit\]]
  dict set inputs ready_n\[$bit\] [tapped $block ready_n\[$bit\]]
}

# Tap each lane's valid bit past its input buffer, beside that buffer
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set taps {}
for {set lane 0} {$lane < 8} {incr lane} {
  set port [$block findBTerm "key_data\[[expr {64 * $lane + 63}]\]"]
  if {$port eq "NULL"} { error "tile_keys_patch: no port key_data\[[expr {64 * $lane + 63}]\]" }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} { error "tile_keys_patch: lane $lane's valid port has [llength $loads] loads, not one input buffer" }
  set buffer [[lindex $loads 0] getInst]
  set net [[$buffer findITerm Y] getNet]
  set tap [odb::dbInst_create $block $tap_master ${prefix}_tap_lane_valid_$lane]
  set tapped [odb::dbNet_create $block ${prefix}_net_tap_lane_valid_$lane]
  [$tap findITerm A] connect $net
  [$tap findITerm Y] connect $tapped
  lassign [$buffer getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
  lappend taps $tap
  dict set inputs lane_valid\[$lane\] $tapped
}
puts "tile_keys_patch: [llength $taps] lane valid bits tapped"

# Create the patch's cells and wire them
set new_insts $taps
set patch_nets [dict create]
foreach cell $cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "tile_keys_patch: no master $master_name" }
  if {[$master isSequential]} { error "tile_keys_patch: the patch has a register, $name" }
  set inst [odb::dbInst_create $block $master ${prefix}_$name]
  lappend new_insts $inst
  foreach {pin net_name} $pins {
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
    if {$iterm eq "NULL"} { error "tile_keys_patch: $master_name has no pin $pin" }
    $iterm connect $net
  }
}
puts "tile_keys_patch: [llength $new_insts] cells added"

# Move the word step registers of KEYS onto the patch
set touched [dict create]
set old_nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string first "u_control.keys_step\\\[$bit\\\]" [$inst getName]] == 0} { lappend registers $inst }
  }
  if {[llength $registers] != 1} { error "tile_keys_patch: [llength $registers] registers for keys_step\[$bit\]" }
  set register [lindex $registers 0]
  set data [$register findITerm D]
  lappend old_nets [$data getNet]
  dict set touched [[$data getNet] getName] 1
  $data disconnect
  $data connect [dict get $patch_nets keys_step_next_${bit}_]
  puts "tile_keys_patch: [$register getName] now takes keys_step_next\[$bit\]"
}

# Remove the logic that only fed the old word steps
# A cell goes once none of its outputs has a load left, and its input nets
# are then looked at in turn. Registers and macros stay.
set removed {}
set queue [lmap net $old_nets { $net getName }]
while {[llength $queue]} {
  set queue [lassign $queue net_name]
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    if {$driver eq "" && [llength [$net getITerms]] == 0} { dict unset touched [$net getName]; odb::dbNet_destroy $net }
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { set live 1 }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { set live 1 }
  }
  if {$live} continue
  set inputs_of_driver {}
  set outputs_of_driver {}
  foreach iterm [$driver getITerms] {
    set driver_net [$iterm getNet]
    if {$driver_net eq "NULL" || [$driver_net isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs_of_driver $driver_net
    } else {
      lappend inputs_of_driver $driver_net
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName]]
  odb::dbInst_destroy $driver
  foreach output $outputs_of_driver {
    dict unset touched [$output getName]
    if {[llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
  }
  foreach input $inputs_of_driver {
    dict set touched [$input getName] 1
    lappend queue [$input getName]
  }
}
set stream [open $::env(RESULTS_DIR)/eco_1_removed.txt w]
foreach entry $removed {
  puts $stream $entry
}
close $stream
puts "tile_keys_patch: [llength $removed] cells of the old word count removed"

# Place each new cell at the mean of the pins that it connects, the taps beside their buffers
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
set tap_names [dict create]
foreach tap $taps { dict set tap_names [$tap getName] 1 }
set anchor {0.0 0.0}
set count 0
foreach inst [$block getInsts] {
  if {[string match {u_control.keys_step*} [$inst getName]]} {
    lassign [$inst getLocation] x y
    set anchor [list [expr {[lindex $anchor 0] + $x}] [expr {[lindex $anchor 1] + $y}]]
    incr count
  }
}
set anchor [list [expr {[lindex $anchor 0] / $count}] [expr {[lindex $anchor 1] / $count}]]
set positions [dict create]
foreach inst $new_insts {
  if {[dict exists $tap_names [$inst getName]]} {
    dict set positions [$inst getName] [$inst getLocation]
  } else {
    dict set positions [$inst getName] $anchor
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set name [$inst getName]
    if {[dict exists $tap_names $name]} {
      dict set next $name [dict get $positions $name]
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {![dict exists $new_names $other_name] && ![$other isOutputSignal] && [llength [$net getITerms]] > 6} continue
        if {[dict exists $positions $other_name]} {
          lassign [dict get $positions $other_name] x y
        } else {
          lassign [[$other getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      dict set next $name [dict get $positions $name]
    } else {
      dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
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
set moved_max 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set distance [ord::dbu_to_microns [expr {abs($legal_x - round($x)) + abs($legal_y - round($y))}]]
  set moved_max [expr {max($moved_max, $distance)}]
}
puts [format "tile_keys_patch: legalized, the furthest new cell moved %.1f um" $moved_max]

# Connect the supplies and list every net whose pins changed
global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
set stream [open $::env(RESULTS_DIR)/eco_1_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
puts "tile_keys_patch: [dict size $touched] nets touched, [llength $new_insts] cells added, [llength $removed] removed, fill taken out"

write_db $::env(RESULTS_DIR)/eco_1_patch.odb
