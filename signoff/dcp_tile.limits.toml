# Isaacite-DCP tile: the specification's limits
kind = "block"
kit = "asap7"
# Twice the top size corrected after the first synthesis (61,000 cells)
cells = 122000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.937

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_keys_per_cycle"
min = 6.0

[[goal]]
figure = "bench_key_to_code_cycles"
max = 14

# Outline fixed at RTL freeze: 493.78 x 254.34 um from 52% slice utilization
[[goal]]
figure = "die_area_um2"
max = 126000

# Power on the workload after the memories' clocks are gated by their accesses
[[goal]]
figure = "power_mw"
max = 520
