# Taken key word patch constraints

# Virtual clock of the core side
create_clock -name core_clk -period 937

# Leave room for the wires of the routed tile, into which the patch goes
set_clock_uncertainty 350 [get_clocks core_clk]

# Inputs and outputs of the core side
set_input_delay -clock core_clk 375 [all_inputs]
set_output_delay -clock core_clk 0 [all_outputs]
