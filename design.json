{
  "top": "stpw",
  "files": [
    "rtl/stpw_pkg.sv",
    "rtl/stpw_sync.sv",
    "rtl/stpw_reset_sync.sv",
    "rtl/stpw_clock_gate.sv",
    "rtl/stpw_ram_64x256.sv",
    "rtl/stpw_ram_128x64.sv",
    "rtl/stpw_regfile_32x46.sv",
    "rtl/stpw_regfile_64x64.sv",
    "rtl/stpw_ring_station.sv",
    "rtl/stpw_host_if.sv",
    "rtl/stpw_net_if.sv",
    "rtl/stpw_window_table.sv",
    "rtl/stpw_store_buffer.sv",
    "rtl/stpw_get_tracker.sv",
    "rtl/stpw_prefetch.sv",
    "rtl/stpw_cache_bank.sv",
    "rtl/stpw_rsp_merge.sv",
    "rtl/stpw_req_pipe.sv",
    "rtl/stpw.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stpw_tb",
    "files": [
      "model/stpw_model.sv",
      "tb/stpw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,refetch_after_store,update_evictions +seed=3",
      "+test=stores,store_rate,update_store_rate",
      "+test=misses,misses_among_hits",
      "+test=merge,puts_among_hits,live_get_puts,update_read_behind_hits",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset,stream_reserve,live_get_store_rate",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=protocol,fault_behind_entry,fault_fence",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/stpw_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/stpw_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_req_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
