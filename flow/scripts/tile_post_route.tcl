# Tile repair after detailed route

# Router markers first
source [file join [file dirname [info script]] route_marker_eco.tcl]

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
detailed_placement

# Route the nets of every added or resized cell again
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
puts [format "tile_post_route: after repair, setup %.1f ps at slow, hold %.1f ps at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
