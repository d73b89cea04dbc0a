# Tile functional mode

# Clocks
create_clock -name core_clk -period 937 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_en]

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

# Key link
set key_inputs [get_ports {key_valid key_data[*]}]
set_input_delay {*}$core_outside -max 375 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 375 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0 [get_ports key_ready]

# Code link
set code_outputs [get_ports {code_valid code_data[*]}]
set_input_delay {*}$core_outside -max 420 [get_ports code_ready]
set_input_delay {*}$core_outside -min 0 [get_ports code_ready]
set_output_delay {*}$core_outside -max 420 $code_outputs
set_output_delay {*}$core_outside -min 0 $code_outputs

# Pass-through bus
set pt_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set pt_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core_outside -max 515 $pt_inputs
set_input_delay {*}$core_outside -min 0 $pt_inputs
set_output_delay {*}$core_outside -max 515 $pt_outputs
set_output_delay {*}$core_outside -min 0 $pt_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Fabric reset
# Its release is synchronous to fabric_clk, and the slave reads the pin as
# data besides its synchronizer, so it is timed as a fabric_clk input.
set_input_delay {*}$fabric_outside -max 375 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Scan ports
# Chains 0 to 38 shift on core_clk and chain 39 on fabric_clk. The core reset
# gets no port delay, since the crossing bound covers every path from it.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_misc_inputs [get_ports [concat scan_en $core_scan_in]]
set core_misc_outputs [get_ports $core_scan_out]
set fabric_misc_inputs [get_ports {scan_in[39]}]
set fabric_misc_outputs [get_ports {scan_out[39]}]
set_input_delay {*}$core_outside -max 375 $core_misc_inputs
set_input_delay {*}$core_outside -min 0 $core_misc_inputs
set_output_delay {*}$core_outside -max 375 $core_misc_outputs
set_output_delay {*}$core_outside -min 0 $core_misc_outputs
set_input_delay {*}$fabric_outside -max 375 $fabric_misc_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_misc_inputs
set_output_delay {*}$fabric_outside -max 375 $fabric_misc_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_misc_outputs

# Crossings
source [file join [file dirname [info script]] dcp_tile_crossings.sdc]
