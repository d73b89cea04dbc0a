# Liberty check timing session

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set timing $::env(HANDOFF_TIMING)
file mkdir $timing
puts "liberty_timing: $level at $corner into $timing"

proc need {path} {
  if {![file readable $path]} {
    puts "liberty_timing: FAIL  $::level $::corner: $path is missing"
    exit 1
  }
  return $path
}

# Read one corner's libraries
set libraries [dict get [dict create \
  ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library [concat $libraries $::env(HANDOFF_EXTRA_LIBS)] {
  read_liberty [need $library]
}
read_db [need $::env(RESULTS_DIR)/6_final.odb]

# Apply the timer settings with which the level's views were written
if {[info exists ::env(HANDOFF_TIMER_SETUP)] && $::env(HANDOFF_TIMER_SETUP) ne ""} {
  puts "liberty_timing: timer settings: $::env(HANDOFF_TIMER_SETUP)"
  eval $::env(HANDOFF_TIMER_SETUP)
}

# Read the constraints of the views and the hand-off parasitics
set ::clock_tree_built 1
read_sdc [need $::env(HANDOFF_SDC)]
set_propagated_clock [all_clocks]
read_spef [need $::env(HANDOFF_SPEF)]

# Write the slews at the inputs and the loads at the outputs
# A load is the port net's whole capacitance, wire and set_load, as on the
# model's load axis, whose first point is the net's own capacitance.
set stream [open $timing/ports.tsv w]
foreach port [all_inputs] {
  puts $stream [join [list slew [get_full_name $port] \
    [get_property $port slew_max_rise] [get_property $port slew_max_fall]] \t]
}
foreach port [all_outputs] {
  puts $stream [join [list load [get_full_name $port] [get_property [get_property $port net] capacitance]] \t]
}
close $stream

# Time each input to its registers, with the output budgets taken off
# The worst path of each path group gives the model's margin, as the launch
# and capture edges are the same for every path from one port. A bound of
# set_max_delay ignores the clock, so every endpoint under one is reported,
# with the latency of its clock pin.
foreach clock [all_clocks] {
  unset_output_delay -clock $clock [all_outputs]
}
set stream [open $timing/inputs.rpt w]
set bounded 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach side {max min} {
      set options [list -${edge}_from $port -path_delay $side -group_path_count 1]
      with_output_to_variable text {
        report_checks {*}$options -format full -digits 4
      }
      puts $stream "liberty_timing: $side $edge $name"
      if {[string match "*Path Group: path delay*" $text]} {
        incr bounded
        lset options end 100000
        lappend options -endpoint_path_count 1
        with_output_to_variable text {
          report_checks {*}$options -format full -digits 4
        }
        foreach end [find_timing_paths {*}$options] {
          if {![catch {get_property $end endpoint_clock_pin} pin] && $pin ne "" && $pin ne "NULL"} {
            puts $stream [join [list liberty_capture [get_full_name [[get_property $end endpoint] instance]] \
              [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
          }
        }
      }
      puts $stream $text
    }
  }
}
close $stream
puts "liberty_timing: [llength [all_inputs -no_clocks]] inputs timed, $bounded of their paths under set_max_delay"

# Time each output from the registers of each clock, without derates
# The model holds its clock-to-output arcs without the derates, which the top
# applies to every cell arc that it times, so the outputs are timed without
# them too. An output that more than one clock reaches is timed by path for each.
unset_timing_derate
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
}
set stream [open $timing/outputs.tsv w]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set clocks [get_property $port clock_domains]
  foreach edge {rise fall} {
    foreach side {max min} {
      if {[llength $clocks] == 1} {
        puts $stream [join [list $side $edge $name [get_name [lindex $clocks 0]] \
          [get_property $port arrival_${side}_$edge]] \t]
        continue
      }
      foreach clock $clocks {
        set ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side -unconstrained]
        if {[llength $ends]} {
          puts $stream [join [list $side $edge $name [get_name $clock] [get_property [lindex $ends 0] arrival]] \t]
        }
      }
    }
  }
}
close $stream
puts "liberty_timing: [llength [all_outputs]] outputs timed"
puts "liberty_timing: done"
