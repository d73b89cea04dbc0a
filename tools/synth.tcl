# Partition synthesis

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
set_thread_count $::env(SYNTH_THREADS)

# Read the libraries, macros last
foreach liberty $::env(SYNTH_LIBERTY) {
  read_liberty $liberty
}

# Bar flops without a scan twin, and the driver library
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers as written, so that the rtl check pairs them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the common sources, then the lists in order
set sources $::env(SYNTH_FILES)
foreach listing $::env(SYNTH_LISTS) {
  set channel [open $listing r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    foreach word $line {
      if {![file exists $word]} {
        set word [file join [file dirname $listing] $word]
      }
      lappend sources $word
    }
  }
  close $channel
}
puts "synth: [llength $sources] sources for $top"
read_rtl -top $top {*}$sources
link_design $top

# Constrain at the flow's clock
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesize
file mkdir $stages
synthesize -stages $stages

# Report
report_cell_usage
report_design_area
report_checks -path_count 5
write_netlist $netlist
puts "synth: wrote $netlist"
