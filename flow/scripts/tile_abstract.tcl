# Tile abstract views

set corner $::env(TILE_VIEW_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

# Read one corner's libraries, the slices' view of that corner among them
set libraries [dict get [dict create \
  ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library [concat $libraries [file dirname $::env(TILE_SLICE_LEF)]/dcp_slice_$corner.lib] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Apply the timer settings of sign-off's timer, which times the inputs of a
# gate one by one; the views of run 2026-12-25 tile c put fabric_rst_n's setup
# 12 ps above the layout's timing without them
if {[info exists ::env(TILE_VIEW_TIMER_SETUP)] && $::env(TILE_VIEW_TIMER_SETUP) ne ""} {
  puts "tile_abstract: timer settings: $::env(TILE_VIEW_TIMER_SETUP)"
  eval $::env(TILE_VIEW_TIMER_SETUP)
}

# The port driver would enter every arc of the model, so the views are timed
# from the functional constraints without their set_driving_cell lines. Those
# source the crossings from their own folder, so that file goes beside the copy.
set source [open $::env(TILE_FUNC_SDC)]
set lines [split [read $source] \n]
close $source
set constraints $views/dcp_tile_views.sdc
set stream [open $constraints w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stream $line
  }
}
# The fabric reset's synchronizer
# The crossings drop the hold check at its first stage and bound the path to
# it by 937 ps, both with -to, and the timing model leaves such exceptions out:
# it would hold fabric_rst_n to a plain register check at that stage, 81 ps of
# hold and 12 ps of setup above the layout's at SS. The views disable the
# stage's check and take the path to it out of the bound, so that the model
# and the layout's timing under these constraints both give the pin's checks
# at the registers that read it as data. The 937 ps bound, which sign-off
# times from the functional constraints, lies far above the pin's setup there.
puts $stream "\n# Views only: the fabric reset synchronizer's first stage, whose exceptions the model cannot hold"
puts $stream {set_disable_timing -from CLK -to D [get_cells {u_fabric_reset_sync.stage1*}]}
puts $stream {set_false_path -to [get_pins {u_fabric_reset_sync.stage1*/D}]}
close $stream
file copy -force [file join [file dirname $::env(TILE_FUNC_SDC)] dcp_tile_crossings.sdc] $views
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dcp_tile_$corner.spef
read_spef $views/dcp_tile_$corner.spef

# Write the timing model, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dcp_tile_$corner $views/dcp_tile_$corner.lib
puts "tile_abstract: $views/dcp_tile_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/dcp_tile.lef
  write_verilog $views/dcp_tile.v
  puts "tile_abstract: $views/dcp_tile.lef and dcp_tile.v"
}
