# Timing after the clock tree

# Read the constraints again, so that the port delays follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# Keep the tree before repair, for trials of the repair
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# Free the hold cells
# The platform bars every xp cell, the delay cells too. One of them gives
# the pass-through inputs the hold delay of two or three buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Repair hold, then setup by sizing, and legalize
# Setup repair with buffering reached +17 ps by its own timing, but was taken
# back whole each time, because the full timing after it was 160 to 440 ps
# worse. Sizing alone keeps what it gains.
repair_timing_helper -hold
repair_timing_helper -setup -sequence {size}
detailed_placement
check_placement -verbose
