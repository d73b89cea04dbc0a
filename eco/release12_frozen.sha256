# Written by scripts/checks/frozen_files.py --write from the build of make signoff on commit 7a0ee5f (Release 1.2); GDS dates set to 0
181050a536e52376d4c379ef9ec3978c8e3558f0df90eacae7cd0b30ea9e7541 build/dcp_slice/results/asap7/dcp_slice/base/6_final.def
a2028e581ed2861e4b0ec821945098c79d481ff5e8a1f4fc00c9f21b2cc48896 build/dcp_slice/results/asap7/dcp_slice/base/6_final.gds
e472f3f3338050f01e27459ff83fbfc4cbc92fce1f2b0ff24871431c2098f3fa build/dcp_slice/results/asap7/dcp_slice/base/6_final.v
a4be27b83fd88c08d3b59301ac988db410f7f0675823d5568963aa4a9be55575 build/dcp_slice/views/dcp_slice.lef
790418fa3ee5a0acfa0747d1e791a24a6ba2bf8d523220d366bcedb205b1c307 build/dcp_slice/views/dcp_slice_ss.lib
b97bfb95bcf6b277e776d8e774a2760911b091ce1f86ea24a461bb0a75aa3939 build/dcp_slice/views/dcp_slice_tt.lib
154a9dae5c2ffcc37083bd150c642170cfa5a3f28ba06fbd5dd630034a2d7158 build/dcp_slice/views/dcp_slice_ff.lib
bdde51f9e0e07e77b7b685db67236666a5e56da44b15d86f279770ffca2e9cef build/dcp_slice/views/dcp_slice_ss.spef
bdde51f9e0e07e77b7b685db67236666a5e56da44b15d86f279770ffca2e9cef build/dcp_slice/views/dcp_slice_tt.spef
b0ea2e8362b2dd2e6807e442e73356bb92703bc19c8fc5fe2f0d0e79faf15bd6 build/dcp_slice/views/dcp_slice_ff.spef
bfb85495af71582320f1951894f097b91c04e539bcf0265349aad2520bb58cd2 build/tile_flow/results/asap7/dcp_tile/base/6_final.def
e849b37a404cc06e402d2ff9d657ad9c60acf00c948c1bae9317323a5a552f12 build/tile_flow/results/asap7/dcp_tile/base/6_final.gds
