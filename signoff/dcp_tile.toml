include = "signoff/dcp_tile.limits.toml"
design = "design.json"

[files]
synth = "build/dcp_tile/synth.v"
def = "build/tile_flow/results/asap7/dcp_tile/base/6_final.def"
gds = "build/tile_flow/results/asap7/dcp_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dcp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcp_tile_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "dcp_slice"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"
