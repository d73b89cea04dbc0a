rtl/slice/dcp_cuckoo_queue.sv
rtl/slice/dcp_cuckoo_stash.sv
rtl/slice/dcp_cuckoo_engine.sv
rtl/slice/dcp_cuckoo.sv
