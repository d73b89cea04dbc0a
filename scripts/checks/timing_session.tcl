# Timing session of one level

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set runs $::env(CHECK_RUNS)
set block $::env(CHECK_BLOCK)
set liberty_dir $::env(CHECK_LIBERTY)
puts "$check: $level at $corner from $runs"

proc fail_input {message} {
  puts "$::check: FAIL  $::level $::corner: $message"
  exit 1
}

proc input {path} {
  if {![file readable $path]} {
    fail_input "$path is missing"
  }
  return $path
}

# Apply the settings of the timer in use
if {[info exists ::env(CHECK_TIMER_SETUP)]} {
  eval $::env(CHECK_TIMER_SETUP)
}

# Read the cells of every threshold voltage and the memories
foreach vt {RVT LVT SLVT} {
  foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${version}.lib*]
    if {[llength $found] != 1} {
      fail_input "no single $group $vt library for $corner in $liberty_dir"
    }
    read_liberty [lindex $found 0]
  }
}
set memories {fakeram7_128x64 fakeregfile_128x64}
foreach memory $memories {
  read_liberty [input $liberty_dir/$memory.lib]
}

# Link the level, with the hardened block's own netlist
if {$level ne $block} {
  read_verilog [input $runs/$block/layout/final.v]
}
read_verilog [input $runs/$level/layout/final.v]
link_design $level

set instances [lmap cell [get_cells -quiet -filter "ref_name == $block" *] { get_full_name $cell }]
if {$level ne $block && [llength $instances] == 0} {
  fail_input "no instance of $block"
}
if {[llength $instances]} {
  puts "$check: $level holds [llength $instances] copies of $block: $instances"
}

# Read the parasitics, each copy of the block under its instance
proc read_parasitics {} {
  read_spef [input $::runs/$::level/parasitics/$::corner.spef]
  foreach instance $::instances {
    read_spef -path $instance [input $::runs/$::block/parasitics/$::corner.spef]
  }
}
read_parasitics

# Read the constraints as after the clock tree
# The port delays ask for clock arrivals, which fixes each net's reduced
# model, so the parasitics are read again to reach the loads set before them.
# In a flat run the mean arrival behind the port delays counts the block's
# registers too, because they are leaf cells here.
set ::clock_tree_built 1
cd $::env(CHECK_ROOT)
source [input $::env(CHECK_SDC)]
read_parasitics
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Derate the typical-only memories
# The tile's constraints stop at its own cells, so the slice's 10% derate on
# the memories is set here for a flat run too.
foreach memory $memories {
  set cells [get_lib_cells -quiet */$memory]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late 1.10 -cell_delay $cells
  }
}
