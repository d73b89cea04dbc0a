# Slice timing after a step

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLICE_TIMING_STAGE)
load_design $stage.odb $stage.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Take the parasitics that the step has
switch $stage {
  4_cts {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  5_1_grt {
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# Write the slack at each corner
set report $::env(WORK_HOME)/${stage}_timing.rpt
puts "slice_timing: $stage into $report"
set stream [open $report w]
puts $stream "setup WNS slow [format %.1f [worst_slack -max -corner slow]]"
puts $stream "setup TNS slow [format %.1f [total_negative_slack -max -corner slow]]"
puts $stream "setup WNS fast [format %.1f [worst_slack -max -corner fast]]"
puts $stream "hold WNS slow [format %.1f [worst_slack -min -corner slow]]"
puts $stream "hold WNS fast [format %.1f [worst_slack -min -corner fast]]"
puts $stream "hold TNS fast [format %.1f [total_negative_slack -min -corner fast]]"

# Write the clock arrival at the registers, all of them and those on port
# paths. scan_en reaches every flop, so it is left out of the port paths.
set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_name $port }] scan_en]
set port_pins [concat \
  [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
set port_names [lsort -unique [lmap pin $port_pins { get_full_name [$pin instance] }]]
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set all {}
  set ports {}
  dict for {pin time} $pins {
    lappend all $time
    if {[get_full_name [$pin instance]] in $port_names} {
      lappend ports $time
    }
  }
  foreach group {all ports} {
    set times [set $group]
    if {[llength $times] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $stream [format "clock %s %s registers %d: insertion mean %.1f min %.1f max %.1f, widest from mean %.1f" \
      $corner $group [llength $times] $mean $low $high [expr {max($high - $mean, $mean - $low)}]]
  }
}

# Write the clock arrival at the memories
set head "(core_clk ^) r "
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"] {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      puts $stream [format "clock %s memory %s: %.1f" $corner [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
  }
}
close $stream

# Add the worst paths, the skew and the area
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_clock_skew -setup >> $report
report_clock_skew -hold >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
