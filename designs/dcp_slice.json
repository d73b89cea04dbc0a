{
  "top": "dcp_slice",
  "files": [
    "rtl/common/dcp_hash_pkg.sv",
    "rtl/common/dcp_pkg.sv",
    "rtl/common/dcp_clock_gate.sv",
    "rtl/common/dcp_sync.sv",
    "rtl/common/dcp_sram_sp.sv",
    "rtl/common/dcp_sram_rf.sv",
    "rtl/slice/dcp_cuckoo_queue.sv",
    "rtl/slice/dcp_cuckoo_stash.sv",
    "rtl/slice/dcp_cuckoo_engine.sv",
    "rtl/slice/dcp_cuckoo.sv",
    "rtl/slice/dcp_slice_hash.sv",
    "rtl/slice/dcp_slice_input_queue.sv",
    "rtl/slice/dcp_slice_filter_bank.sv",
    "rtl/slice/dcp_slice_sketch.sv",
    "rtl/slice/dcp_slice_codes.sv",
    "rtl/slice/dcp_slice_output_fifo.sv",
    "rtl/slice/dcp_slice_clear.sv",
    "rtl/slice/dcp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "dcp_tile_tb",
    "files": [
      "rtl/tile/dcp_tile_pt_stage.sv",
      "rtl/tile/dcp_tile_key_input.sv",
      "rtl/tile/dcp_tile_distributor.sv",
      "rtl/tile/dcp_tile_request_fifo.sv",
      "rtl/tile/dcp_tile_route_fifo.sv",
      "rtl/tile/dcp_tile_result_queue.sv",
      "rtl/tile/dcp_tile_merge.sv",
      "rtl/tile/dcp_tile_slice_port.sv",
      "rtl/tile/dcp_tile_stats.sv",
      "rtl/tile/dcp_tile_control.sv",
      "rtl/tile/dcp_tile_bundle_send.sv",
      "rtl/tile/dcp_tile_bundle_receive.sv",
      "rtl/tile/dcp_tile_registers.sv",
      "rtl/tile/dcp_tile.sv",
      "tb/dcp_reference_pkg.sv",
      "tb/dcp_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=resets",
      "+test=clear",
      "+test=ahb",
      "+test=columns",
      "+test=full",
      "+test=lanes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/dcp_reference_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcp_slice/config.mk",
    "sdc": [
      "constraints/dcp_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
