include = ["signoff/dcp_tile.limits.toml", "signoff/dcp_tile.bumps.toml"]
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
lef = "build/dcp_slice/views/dcp_slice.lef"
gds = "build/dcp_slice/results/asap7/dcp_slice/base/6_final.gds"
lib = { slow = "build/dcp_slice/views/dcp_slice_ss.lib", typical = "build/dcp_slice/views/dcp_slice_tt.lib", fast = "build/dcp_slice/views/dcp_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# Clock-domain crossings of the bundle handshakes and the core reset
[[crossing]]
scheme = "synchroniser"
from = ["u_config_send.request", "u_command_send.request", "u_status_send.request",
        "u_config_receive.acknowledge", "u_command_receive.acknowledge", "u_status_receive.acknowledge"]
reason = "request and acknowledge of each four-phase bundle handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_config_send.bus", "u_command_send.bus", "u_status_send.bus"]
reason = "each bundle bus is held from before its request rises until its acknowledge has fallen, and the receiver's clock gate opens on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is released through the two-flop synchronizer u_core_reset_sync"
