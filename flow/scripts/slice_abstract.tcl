# Slice abstract views

set corner $::env(SLICE_VIEW_CORNER)
set views $::env(SLICE_VIEWS)
file mkdir $views

# Read one corner's libraries
set libraries [dict get [dict create \
  ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)] $corner]
foreach library [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The port driver would enter every arc of the model, so the views are timed
# from the flow constraints without their set_driving_cell lines.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set constraints $views/dcp_slice_views.sdc
set stream [open $constraints w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $stream $line
  }
}
close $stream
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# Extract the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dcp_slice_$corner.spef
read_spef $views/dcp_slice_$corner.spef

# Write the timing model, and the LEF once
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dcp_slice_$corner $views/dcp_slice_$corner.lib
puts "slice_abstract: $views/dcp_slice_$corner.lib"
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/dcp_slice.lef
  puts "slice_abstract: $views/dcp_slice.lef"
}
