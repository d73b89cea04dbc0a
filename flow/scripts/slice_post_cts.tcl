# Slice timing after the clock tree

global_connect

# Read the constraints again, so that the port delays follow the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
