# Stall counter patch constraints

# Clocks
create_clock -name core_clk -period 937 [get_ports {core_clock bus_clock}]
create_clock -name fabric_clk -period 2500 [get_ports data_clock]

# Leave room for the wires and leaves of the routed tile, into which the
# patch goes without the tree being built again
set_clock_uncertainty 350 [get_clocks core_clk]

# Status crossing, which the tile bounds by its own maximum delay
set_false_path -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Inputs of the core side
set core_inputs [get_ports {core_reset state_n* seen_low_n* ready_n* key_valid key_ready_n code_valid_n code_ready}]
set_input_delay -clock core_clk 375 $core_inputs

# Inputs and outputs of the register slave
set fabric_inputs [get_ports {ahb_* fabric_rst_n phase_index_n* status_valid_n phase_error_next_old read_data_old*}]
set_input_delay -clock fabric_clk 1000 $fabric_inputs
set_output_delay -clock fabric_clk 1000 [get_ports {phase_error_next read_data[*]}]
