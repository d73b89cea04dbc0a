# Tile clock crossings

# Core reset
# It is asynchronous. Bound every path from it to one core period, and drop
# its hold checks, which no edge of ours defines.
set_max_delay 937 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Handshakes and held buses
# Each request and acknowledge enters the other domain at a dcp_sync first
# stage. Each held bus is sampled by the receiver's data register only after
# its request has passed both stages, so it is stable by then. Bound both to
# one core period, so that the bus settles well inside the two stages, and drop
# their hold checks, which an asynchronous edge does not define.
# The bound goes on the D pins alone, since the chains also enter these
# registers at SI from their own clock.
set crossing_inputs [get_pins {*_sync.stage1*/D u_config_receive.data*/D u_command_receive.data*/D u_status_receive.data*/D}]
set_max_delay 937 -ignore_clock_latency -from [get_clocks core_clk] -to $crossing_inputs
set_max_delay 937 -ignore_clock_latency -from [get_clocks fabric_clk] -to $crossing_inputs
set_false_path -hold -from [get_clocks core_clk] -to $crossing_inputs
set_false_path -hold -from [get_clocks fabric_clk] -to $crossing_inputs
