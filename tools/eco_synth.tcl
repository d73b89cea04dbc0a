# Patch synthesis for an engineering change

set netlist $::env(ECO_NETLIST)
set_thread_count $::env(ECO_THREADS)

# Read the cell libraries, with the tile's own cell choices
foreach liberty $::env(ECO_LIBERTY) {
  read_liberty $liberty
}
set_dont_use $::env(ECO_DONT_USE)

# Keep registers as written, so that their names match those of the tile's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(ECO_TOP) {*}$::env(ECO_SOURCES)
link_design $::env(ECO_TOP)
read_sdc $::env(ECO_SDC)

# Synthesize, report and write
synthesize
report_results
report_cell_usage
write_netlist $netlist
puts "eco_synth: wrote $netlist"
