# Tile flow constraints

# The flow reads a copy of this file, so it names the folder of the others.
if {[info exists ::env(TILE_CONSTRAINTS)]} {
  set constraints $::env(TILE_CONSTRAINTS)
} else {
  set constraints [file dirname [info script]]
}
source [file join $constraints dcp_tile_func.sdc]

# Scan enable free
# The flow times scan_en free at the functional clocks, so that repair also
# fixes hold on the shift paths. Sign-off holds it per mode instead.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$fabric_outside -max 375 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports scan_en]

# The core_clk delay of scan_en says nothing about the fabric_clk registers,
# whose enable is timed by its fabric_clk delay above.
set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# scan_en is held at 0 in functional mode and shifts at 10 ns, where sign-off
# times its setup. At the functional clocks only its hold means anything, and
# its setup would send repair after the enable tree.
set_false_path -setup -from [get_ports scan_en]
