# Tile synthesis

set netlist $::env(TILE_NETLIST)
set_thread_count $::env(TILE_THREADS)

# Read the cell libraries, then the slice's view, which stands for dcp_slice
foreach liberty $::env(TILE_LIBERTY) {
  read_liberty $liberty
}
set_dont_use $::env(TILE_DONT_USE)

# Keep registers as written, so that their names survive for the
# constraints, the placement groups and the rtl check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the common sources, then the file list, one path a line from the project's root
set sources $::env(TILE_COMMON)
set listing [open $::env(TILE_LIST) r]
foreach line [split [read $listing] "\n"] {
  set line [string trim [regsub {(//|#).*$} $line ""]]
  if {$line ne ""} { lappend sources $line }
}
close $listing
puts "tile_synth: [llength $sources] sources"
read_rtl -top dcp_tile {*}$sources
link_design dcp_tile

# Constrain with the flow's constraints, scan_en free
read_sdc -read_dir /opt/signoff $::env(TILE_SDC)

# Synthesize
file mkdir $::env(TILE_STAGES)
synthesize -stages $::env(TILE_STAGES)

# Report and write
report_results
report_cell_usage
report_checks -path_count 10
write_netlist $netlist
puts "tile_synth: wrote $netlist"
