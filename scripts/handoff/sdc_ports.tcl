# SDC read on a hand-off netlist

set sdc $::env(SDC_PORTS_SDC)
set written $::env(SDC_PORTS_OUT)
puts "sdc_ports: $sdc on $::env(SDC_PORTS_NETLIST)"

# Read the libraries and link the netlist
foreach library $::env(SDC_PORTS_LIBS) {
  read_liberty $library
}
read_verilog $::env(SDC_PORTS_NETLIST)
link_design $::env(SDC_PORTS_TOP)

# Refuse every file outside the fence that the SDC would source
# Chip integration reads the hand-off without this machine's other folders,
# so a file that is found here would still be missing there.
if {[info exists ::env(SDC_PORTS_FENCE)] && $::env(SDC_PORTS_FENCE) ne ""} {
  set fence [file normalize $::env(SDC_PORTS_FENCE)]
  rename source sdc_ports_source
  proc source {args} {
    set path [file normalize [lindex $args end]]
    if {[string first $::fence/ $path] != 0} {
      error "source of $path, outside $::fence"
    }
    uplevel 1 [list sdc_ports_source {*}$args]
  }
}

# Read the constraints between two marks
puts "sdc_ports: reading the SDC"
if {[catch {read_sdc $sdc} message]} {
  puts "sdc_ports: read_sdc stopped: $message"
  exit 1
}
puts "sdc_ports: SDC read"

# Write the constraints as the timer holds them
write_sdc -digits 4 $written
puts "sdc_ports: wrote $written"
