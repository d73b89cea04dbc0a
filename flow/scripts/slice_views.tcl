# Placed slice views and timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Write the layout and the netlist
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/3_place.v

# Time the placement, setup at the slow corner and hold at the fast one
estimate_parasitics -placement
set report $::env(WORK_HOME)/3_place_timing.rpt
puts "slice_views: timing into $report"
set stream [open $report w]
puts $stream "setup WNS slow [format %.1f [worst_slack -max -corner slow]]"
puts $stream "setup TNS slow [format %.1f [total_negative_slack -max -corner slow]]"
puts $stream "hold WNS fast [format %.1f [worst_slack -min -corner fast]]"
close $stream
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 5 >> $report

# Time the memory read and write paths
foreach master {fakeram7_128x64 fakeregfile_128x64} {
  set memories [get_cells -filter "ref_name == $master" *]
  puts "slice_views: [llength $memories] $master"
  report_checks -corner slow -path_delay max -from $memories -group_path_count 3 -format end >> $report
  report_checks -corner slow -path_delay max -to $memories -group_path_count 3 -format end >> $report
}

# Count the cells by threshold voltage
set counts {LVT 0 SLVT 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  switch -glob [$master getName] {
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
    default { dict incr counts other }
  }
}
set stream [open $report a]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $stream "cells $cells, by threshold voltage: $counts,\
  SLVT [format %.1f [expr {100.0 * [dict get $counts SLVT] / $cells}]]%"
close $stream

# Route globally to judge the channels, without saving the routes. The
# congestion report is written only where there is some, so start it empty.
set congestion $::env(WORK_HOME)/3_place_congestion.rpt
close [open $congestion w]
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $congestion
