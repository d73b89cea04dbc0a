# Routing and repair of the stall counter patch

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_patch.odb eco_0_start.sdc
source $::env(TILE_ESTIMATES_TCL)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Read the start's cells and the nets that the patch touched
set start_masters [dict create]
set stream [open $::env(RESULTS_DIR)/eco_0_cells.txt]
while {[gets $stream line] >= 0} {
  dict set start_masters [lindex $line 0] [lindex $line 1]
}
close $stream
set stream [open $::env(RESULTS_DIR)/eco_1_touched.txt]
set touched {}
foreach name [split [string trim [read $stream]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "tile_eco_route: no net $name" }
  lappend touched $net
}
close $stream
puts "tile_eco_route: [llength $touched] touched nets"

# Route nets again
# The incremental global route takes the nets whose pins change while it is
# open, so each net has its wire taken off and one pin joined again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -or_seed 1 -verbose 1]
proc reroute {nets route_args} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
}
proc report_slack {step} {
  puts [format "tile_eco_route: %s, setup %.1f ps at slow, hold %.1f ps at fast" $step \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
reroute $touched $route_args
report_slack routed
report_checks -path_delay max -corner slow -fields {fanout} -digits 1
report_checks -path_delay min -corner fast -fields {fanout} -digits 1
write_db $::env(RESULTS_DIR)/eco_2_routed.odb

# Repair slew and capacitance, hold below 5 ps and setup below 0 on the
# patch's cells and touched nets alone. The start's cells are also locked,
# since the repair legalizes its buffers and moved a neighbour otherwise.
# Sign-off reads hold a few ps below the flow, hence the margin. Every other
# cell and net is held, so that the repair cannot reach the rest of the tile.
set open_nets [dict create]
foreach net $touched {
  dict set open_nets [$net getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    $inst setDoNotTouch 1
    if {![$inst isFixed]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $open_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -hold -hold_margin 5 -verbose
if {[worst_slack -max -corner slow] < 0} {
  repair_timing -setup -setup_margin 0 -sequence {size buffer} -verbose
}

# Free the tile again, then legalize the repair's cells with every other cell held in place and route their nets
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
# A start cell keeps its place, and one that the repair gave another width
# takes its own master back
set held {}
set changed {}
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set start [dict exists $start_masters $name]
  if {$start && [$master getName] ne [dict get $start_masters $name]} {
    set own [$db findMaster [dict get $start_masters $name]]
    if {[$own getWidth] != [$master getWidth]} {
      puts "tile_eco_route: [$master getName] of start cell $name taken back to [$own getName]"
      $inst swapMaster $own
    }
    lappend changed $inst
  } elseif {!$start && !([dict exists $masters $name] && [dict get $masters $name] eq [$master getName])} {
    lappend changed $inst
    continue
  }
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
if {[llength $changed]} {
  detailed_placement
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "tile_eco_route: [llength $changed] cells added or resized by the repair, [dict size $nets] nets routed again"
  reroute [dict values $nets] $route_args
}
foreach inst [concat $held $locked] {
  $inst setPlacementStatus PLACED
}
report_slack repaired

# Fill the free sites
filler_placement $::env(FILL_CELLS)
global_connect

# Swap threshold voltages on what falls below 5 ps, which keeps every footprint and route
if {[worst_slack -max -corner slow] < 5} {
  repair_timing -setup -setup_margin 5 -sequence {vt_swap} -verbose
  report_slack "after the threshold swaps"
}

# Trim the tails of the clock tree again
source $::env(ECO_SKEW_TRIM)
skew_trim

# Count the change against the start
set added 0
set resized 0
set names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set names $name 1
  if {[string match FILLER_* $name]} continue
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed 0
dict for {name master} $start_masters {
  if {![string match FILLER_* $name] && ![dict exists $names $name]} {
    incr removed
  }
}
puts "tile_eco_route: $added cells added, $removed removed and $resized resized against the start, fill left out"
report_slack final

# Write the final layout as the flow's final report writes it
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
file copy -force $::env(RESULTS_DIR)/eco_0_start.sdc $::env(RESULTS_DIR)/6_final.sdc
