include = "signoff/dcp_slice.limits.toml"
design = "designs/dcp_slice.json"

[files]
synth = "build/dcp_slice/results/asap7/dcp_slice/base/1_2_yosys.v"
def = "build/dcp_slice/results/asap7/dcp_slice/base/6_final.def"
gds = "build/dcp_slice/results/asap7/dcp_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_slice_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Each slice port is driven from a flop in the top's spine and read into one there, so the top takes 60% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5622]
output_ns = [0.0, 0.5622]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
