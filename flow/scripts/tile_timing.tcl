# Tile timing after a step

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(TILE_TIMING_STAGE)
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
read_sdc $::env(TILE_FUNC_SDC)
set_propagated_clock [all_clocks]

# Take the parasitics that the step has
switch $stage {
  4_cts {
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
set report $::env(TILE_BUILD)/${stage}_timing.rpt
puts "tile_timing: $stage into $report"
set stream [open $report w]
puts $stream "setup WNS slow [format %.1f [worst_slack -max -corner slow]]"
puts $stream "setup TNS slow [format %.1f [total_negative_slack -max -corner slow]]"
puts $stream "hold WNS slow [format %.1f [worst_slack -min -corner slow]]"
puts $stream "hold WNS fast [format %.1f [worst_slack -min -corner fast]]"
puts $stream "hold TNS fast [format %.1f [total_negative_slack -min -corner fast]]"

# Sort the registers by the ports that they face
# scan_en reaches every flop, so it is left out.
set groups {}
foreach prefix {key_ code_ pt_in pt_out ahb_} {
  set ports [lsearch -all -inline [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_name $port }] ${prefix}*]
  set pins {}
  foreach port $ports {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set pins [concat $pins [get_fanout -from [get_ports $port] -endpoints_only -flat]]
    } else {
      set pins [concat $pins [get_fanin -to [get_ports $port] -startpoints_only -flat]]
    }
  }
  dict set groups $prefix [lsort -unique [lmap pin $pins { get_full_name [$pin instance] }]]
}

# Write the clock arrival by group
dict for {corner pins} [::clock_arrival::sinks core_clk] {
  set times {}
  dict for {pin time} $pins {
    set name [get_full_name [$pin instance]]
    dict lappend times all $time
    dict for {prefix names} $groups {
      if {$name in $names} { dict lappend times $prefix $time }
    }
    if {[regexp {^u_(pt_stage[12]|port\d|result_queue\d|request_fifo\d|merge|distributor|route_fifo)[.]} $name -> unit]} {
      dict lappend times $unit $time
    }
  }
  dict for {group values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $stream [format "clock %s %-16s %5d registers: mean %.1f min %.1f max %.1f" $corner $group [llength $values] \
      $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

# Write the clock arrival at the slices' pins
set head "(core_clk ^) r "
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dcp_slice"] -filter "name == core_clk"] {
  foreach corner $::env(CORNERS) {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      puts $stream [format "clock %s slice pin %s: %.1f" $corner [get_full_name $pin] [expr {($early + $late) / 2}]]
    }
  }
}
close $stream

# Add the worst paths
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -corner fast -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
