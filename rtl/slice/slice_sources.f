rtl/slice/dcp_slice_hash.sv
rtl/slice/dcp_slice_input_queue.sv
rtl/slice/dcp_slice_filter_bank.sv
rtl/slice/dcp_slice_sketch.sv
rtl/slice/dcp_slice_codes.sv
rtl/slice/dcp_slice_output_fifo.sv
rtl/slice/dcp_slice_clear.sv
rtl/slice/dcp_slice.sv
