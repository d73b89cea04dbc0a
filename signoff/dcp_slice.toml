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
