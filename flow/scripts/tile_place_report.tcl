# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set build $::env(TILE_BUILD)

# Time the functional mode, scan_en held at 0, on placement wires
read_sdc $::env(TILE_FUNC_SDC)
estimate_parasitics -placement

# Report the slow corner
puts [format "tile_place_report: worst setup slack at slow %.1f ps" [worst_slack -max -corner slow]]
puts [format "tile_place_report: setup TNS at slow %.1f ps" [total_negative_slack -max -corner slow]]
puts [format "tile_place_report: worst hold slack at fast %.1f ps" [worst_slack -min -corner fast]]
report_checks -corner slow -path_delay max -group_path_count 10 -format end > $build/place_setup_ends.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $build/place_setup_paths.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -format end > $build/place_hold_ends.rpt

# Count cells by kind
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts slices
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts taps
  } elseif {[string match SDFH* [$master getName]]} {
    dict incr counts scan_flops
  } else {
    dict incr counts other
  }
}
dict for {kind count} $counts { puts "tile_place_report: $kind $count" }
report_design_area

# Write the placed layout for the open tools and early sign-off
write_def $build/placed.def
write_verilog $build/placed.v
puts "tile_place_report: wrote $build/placed.def"
