# Bad case: a 100 ps clock

create_clock -name core_clk -period 100 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
