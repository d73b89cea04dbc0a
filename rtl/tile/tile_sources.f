rtl/tile/dcp_tile_pt_stage.sv
rtl/tile/dcp_tile_key_input.sv
rtl/tile/dcp_tile_distributor.sv
rtl/tile/dcp_tile_request_fifo.sv
rtl/tile/dcp_tile_route_fifo.sv
rtl/tile/dcp_tile_result_queue.sv
rtl/tile/dcp_tile_merge.sv
rtl/tile/dcp_tile_slice_port.sv
rtl/tile/dcp_tile_stats.sv
rtl/tile/dcp_tile_control.sv
rtl/tile/dcp_tile_bundle_send.sv
rtl/tile/dcp_tile_bundle_receive.sv
rtl/tile/dcp_tile_registers.sv
rtl/tile/dcp_tile.sv
