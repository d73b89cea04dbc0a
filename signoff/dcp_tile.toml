include = ["signoff/dcp_tile.limits.toml", "signoff/dcp_tile.bumps.toml"]
# The tile is Release 1.3's routed tile with the word count of KEYS patched
# to the key link, and the changed RTL and testbench are a patched copy.
design = "build/eco_keys/design.json"

[files]
synth = "build/eco_keys/synth/dcp_tile.v"
def = "build/tile_flow/results/asap7/dcp_tile/eco_keys/6_final.def"
gds = "build/tile_flow/results/asap7/dcp_tile/eco_keys/6_final.gds"

[frozen]
start = "build/tile_flow/results/asap7/dcp_tile/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The gates that counted the words of beats leaving the key input register, which nothing reads now
except = [
  "_098749_", "_098787_", "_098788_", "_098789_", "_081099_", "_098748_", "_086802_", "_086801_", "_086804_",
  "_081098_", "_086800_", "_086803_", "_081076_", "_081431_", "_086645_", "_074496_", "_075138_", "_074495_",
  "_081101_", "_075137_", "rebuffer16189", "_081100_", "_074494_", "_074815_", "_075139_",
]
reason = "the word count of KEYS is an engineering change on Release 1.3's routed tile, whose cells stay in place, and the old count's 25 gates are removed"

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

# Ports that the interface leaves unused
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "bursts are served as single transfers and the protection bits are ignored, and htrans[1] alone tells a transfer from an idle or busy cycle (interface, Tile ports)"

[[allow]]
what = "unread_input"
names = [
  "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
]
reason = "no register is wider than 20 bits, and writes to reserved bits are ignored (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "key_data[52]", "key_data[53]", "key_data[54]", "key_data[55]", "key_data[56]", "key_data[57]",
  "key_data[58]", "key_data[59]", "key_data[60]", "key_data[61]", "key_data[62]", "key_data[116]",
  "key_data[117]", "key_data[118]", "key_data[119]", "key_data[120]", "key_data[121]", "key_data[122]",
  "key_data[123]", "key_data[124]", "key_data[125]", "key_data[126]", "key_data[180]", "key_data[181]",
  "key_data[182]", "key_data[183]", "key_data[184]", "key_data[185]", "key_data[186]", "key_data[187]",
  "key_data[188]", "key_data[189]", "key_data[190]", "key_data[244]", "key_data[245]", "key_data[246]",
  "key_data[247]", "key_data[248]", "key_data[249]", "key_data[250]", "key_data[251]", "key_data[252]",
  "key_data[253]", "key_data[254]", "key_data[308]", "key_data[309]", "key_data[310]", "key_data[311]",
  "key_data[312]", "key_data[313]", "key_data[314]", "key_data[315]", "key_data[316]", "key_data[317]",
  "key_data[318]", "key_data[372]", "key_data[373]", "key_data[374]", "key_data[375]", "key_data[376]",
  "key_data[377]", "key_data[378]", "key_data[379]", "key_data[380]", "key_data[381]", "key_data[382]",
  "key_data[436]", "key_data[437]", "key_data[438]", "key_data[439]", "key_data[440]", "key_data[441]",
  "key_data[442]", "key_data[443]", "key_data[444]", "key_data[445]", "key_data[446]", "key_data[500]",
  "key_data[501]", "key_data[502]", "key_data[503]", "key_data[504]", "key_data[505]", "key_data[506]",
  "key_data[507]", "key_data[508]", "key_data[509]", "key_data[510]",
]
reason = "the flags field, bits 62:52 of each key word, is ignored (interface, Key and code links)"

[[allow]]
what = "constant_output"
names = [
  "code_data[60]", "code_data[61]", "code_data[124]", "code_data[125]", "code_data[188]", "code_data[189]",
  "code_data[252]", "code_data[253]", "code_data[316]", "code_data[317]", "code_data[380]", "code_data[381]",
  "code_data[444]", "code_data[445]", "code_data[508]", "code_data[509]",
]
reason = "bits 61:60 of each output word are always 0 (interface, Key and code links)"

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
scheme = "other"
from = ["fabric_rst_n"]
modes = ["shift"]
reason = "in shift mode the fabric reset is held by the tester for the whole load and unload, and the shift SDC bounds its paths to the synchronizer and to the slave's registers, which read the pin as data in the functional mode, by one core period"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "shift"]
reason = "the core reset is released through the two-flop synchronizer u_core_reset_sync, in shift mode too, as scan has no reset bypass"
