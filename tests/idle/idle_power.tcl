# Idle power of the routed tile

set check idle_power
set min_share 0.90

proc fail {message} {
  puts "$::check: FAIL  $message"
  exit 1
}

proc input {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# Check the inputs before the long reads
foreach name {IDLE_LIBERTY IDLE_TILE_NETLIST IDLE_SLICE_NETLIST IDLE_TILE_SPEF IDLE_SLICE_SPEF IDLE_SDC IDLE_VCD
              IDLE_SCOPE IDLE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set liberty_dir $::env(IDLE_LIBERTY)
set tile_netlist [input $::env(IDLE_TILE_NETLIST)]
set slice_netlist [input $::env(IDLE_SLICE_NETLIST)]
set tile_spef [input $::env(IDLE_TILE_SPEF)]
set slice_spef [input $::env(IDLE_SLICE_SPEF)]
set sdc [input $::env(IDLE_SDC)]
set vcd [input $::env(IDLE_VCD)]
set scope $::env(IDLE_SCOPE)
set out $::env(IDLE_OUT)
file mkdir $out
puts "$check: activity $vcd under $scope"

# Read the typical cells of every threshold voltage and the memories
set memories {fakeram7_128x64 fakeregfile_128x64}
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      fail "no single $group $vt library for TT in $liberty_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach memory $memories {
  read_liberty [input $liberty_dir/$memory.lib]
}

# Link the tile flat, with the slice's own netlist under each instance
puts "$check: netlists $tile_netlist and $slice_netlist"
read_verilog $slice_netlist
read_verilog $tile_netlist
link_design dcp_tile
set slices [lmap cell [get_cells -quiet -filter "ref_name == dcp_slice" *] { get_full_name $cell }]
if {[llength $slices] == 0} {
  fail "no instance of dcp_slice in $tile_netlist"
}
puts "$check: dcp_tile holds [llength $slices] copies of dcp_slice: $slices"

# Read the typical parasitics, each slice's under its instance
puts "$check: parasitics $tile_spef and, under each slice, $slice_spef"
if {[catch {read_spef $tile_spef} message]} {
  fail "cannot read $tile_spef: $message"
}
foreach slice $slices {
  if {[catch {read_spef -path $slice $slice_spef} message]} {
    fail "cannot read $slice_spef under $slice: $message"
  }
}

# Find loaded drivers without parasitics
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set missing {}
set section ""
foreach line [split $report \n] {
  if {[regexp {Found (\d+) unannotated} $line]} {
    set section none
  } elseif {[regexp {Found (\d+) partially} $line]} {
    set section partial
  } elseif {$section eq "none" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set others [expr {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] - 1}]
    } elseif {[llength [get_ports -quiet $name]] == 1} {
      set others [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]
    } else {
      fail "cannot read the annotation line '$name'"
    }
    if {$others > 0} {
      lappend missing $name
    }
  }
}
if {$section ne "partial"} {
  fail "cannot read report_parasitic_annotation"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, such as [lrange $missing 0 4]"
}
puts "$check: every loaded driver has parasitics"

# Read the functional constraints
# The port delays are taken without the tree's arrivals, which the power does
# not use, so that no timing update runs before the activity is read.
set ::clock_tree_built 0
source $sdc
set_propagated_clock [all_clocks]
puts "$check: clocks [lmap clock [all_clocks] { get_name $clock }] from $sdc"

# Read the activity of the idle window
if {[catch {read_vcd -scope $scope $vcd} message]} {
  fail "cannot read $vcd under $scope: $message"
}

# Count the pins by the source of their activity
with_output_to_variable annotation {report_activity_annotation}
set pins 0
set from_vcd 0
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "vcd"} {
      set from_vcd $count
    }
  }
}
if {$pins == 0} {
  fail "cannot read report_activity_annotation:\n$annotation"
}
set share [expr {double($from_vcd) / $pins}]
puts [format "%s: pins annotated from the activity file: %d of %d (%.1f%%)" $check $from_vcd $pins [expr {100 * $share}]]
puts "$check: pins by source:[string map {\n " "} [string trim $annotation]]"
with_output_to_variable unannotated {report_activity_annotation -report_unannotated}
set stream [open $out/unannotated.txt w]
puts $stream $unannotated
close $stream
if {$share < $min_share} {
  fail [format "%.1f%% of the pins annotated from %s, at least %.0f%% needed" [expr {100 * $share}] $vcd \
    [expr {100 * $min_share}]]
}

# Power by group
with_output_to_variable groups {report_power -digits 6}
set stream [open $out/power.rpt w]
puts $stream $groups
close $stream
proc group_total {report group} {
  foreach line [split $report \n] {
    if {[regexp "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $line -> internal switching leakage total]} {
      return [expr {$total * 1e3}]
    }
  }
  fail "no $group row in report_power"
}
set total_mw [group_total $groups Total]
set clock_mw [group_total $groups Clock]

# Power of each memory
set memory_cells [get_cells -hierarchical -quiet -filter "ref_name == [join $memories { || ref_name == }]"]
if {[llength $memory_cells] == 0} {
  fail "no memory instance ($memories) in the tile"
}
with_output_to_variable by_memory {report_power -instances $memory_cells -digits 6}
set stream [open $out/memories.rpt w]
puts $stream $by_memory
close $stream
set memory_mw 0.0
set counted 0
foreach line [split $by_memory \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-0-9.e+]+)\s+\S+$} $line -> internal switching leakage total]
      && [string is double -strict $total]} {
    set memory_mw [expr {$memory_mw + $total * 1e3}]
    incr counted
  }
}
if {$counted != [llength $memory_cells]} {
  fail "report_power gave $counted rows for [llength $memory_cells] memory instances"
}

# Report the figures
puts [format "%s: total %.3f mW" $check $total_mw]
set kinds {}
set budget_mw 0.0
foreach {memory budget} {fakeram7_128x64 2.0 fakeregfile_128x64 3.0} {
  set count [llength [get_cells -hierarchical -quiet -filter "ref_name == $memory"]]
  lappend kinds "$count $memory"
  set budget_mw [expr {$budget_mw + $count * $budget}]
}
puts [format "%s: memories %.3f mW over %d instances (%s)" $check $memory_mw $counted [join $kinds ", "]]
puts [format "%s: clock network %.3f mW (tree buffers and clock gates)" $check $clock_mw]
puts [format "%s: rest %.3f mW" $check [expr {$total_mw - $memory_mw - $clock_mw}]]
puts [format "%s: not included: the sign-off's memory budgets, 2.0 mW a single-port and 3.0 mW a 1R1W instance, %.1f mW here" \
  $check $budget_mw]
puts "$check: reports in $out"
puts "$check: PASS"
