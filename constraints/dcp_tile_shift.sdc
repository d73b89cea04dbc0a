# Tile scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets, from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Core domain ports, with chains 0 to 38
# The resets get no port delay, since the crossing bounds cover every path from them.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {key_valid key_data[*] code_ready pt_in_valid pt_in_data[*] scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {key_ready code_valid code_data[*] pt_out_valid pt_out_data[*]} $core_scan_out]]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric domain ports, with chain 39
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready scan_in[39]}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[39]}]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Crossings
source [file join [file dirname [info script]] dcp_tile_crossings.sdc]

# Fabric reset
# As the core reset, it gets no port delay in this mode, and the crossing
# bound alone times it. The 2,000 ps budget of the other shift inputs would
# stand inside that 937 ps bound (-1,364 ps at sign-off); the functional mode
# times the pin as a fabric_clk input with 375 ps.
set_max_delay 937 -ignore_clock_latency -from [get_ports fabric_rst_n]
