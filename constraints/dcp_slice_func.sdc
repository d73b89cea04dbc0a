# dcp_slice functional mode

source /opt/signoff/sdc.tcl

# core_clk
set core_period 937
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan held off
# scan_en is 0 in functional use, and shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both macros have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Spine ports
# The top launches every functional input from a flop and captures every output
# in a flop, with its wire across the spine, so it takes 60% of the period and
# the slice 40%.
set spine_share 0.6
set spine_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max [expr {$spine_share * $core_period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max [expr {$spine_share * $core_period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
