{
  "top": "ite_top",
  "files": [
    "rtl/ite_clock_gate.sv",
    "rtl/ite_gf64_mul.sv",
    "rtl/ite_hash_unit.sv",
    "rtl/ite_slice_channel_port.sv",
    "rtl/ite_slice_counter_update.sv",
    "rtl/ite_slice_evict.sv",
    "rtl/ite_slice_hash_sched.sv",
    "rtl/ite_slice_pvt.sv",
    "rtl/ite_slice_rebase.sv",
    "rtl/ite_slice_request_queue.sv",
    "rtl/ite_slice_top_port.sv",
    "rtl/ite_sram_256x32.sv",
    "rtl/ite_sram_256x64.sv",
    "rtl/ite_slice_node_array.sv",
    "rtl/ite_sram_64x256.sv",
    "rtl/ite_sram_64x28.sv",
    "rtl/ite_slice_tag_pipe.sv",
    "rtl/ite_slice.sv",
    "rtl/ite_sync.sv",
    "rtl/ite_top_alarm.sv",
    "rtl/ite_top_arbiter.sv",
    "rtl/ite_top_channel_gate.sv",
    "rtl/ite_top_config.sv",
    "rtl/ite_top_mesh.sv",
    "rtl/ite_top_ordering.sv",
    "rtl/ite_top_pad_port.sv",
    "rtl/ite_top_pinned_store.sv",
    "rtl/ite_top_rebase_walk.sv",
    "rtl/ite_top_refresh.sv",
    "rtl/ite_top_reset.sv",
    "rtl/ite_top_response_fifo.sv",
    "rtl/ite_top_crossbar.sv",
    "rtl/ite_top_root_log.sv",
    "rtl/ite_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mesh_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ite_top_tb",
    "files": [
      "tb/ite_bench_pkg.sv",
      "tb/ite_slice_alone.sv",
      "tb/ite_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset +seed=3",
      "+test=reset +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=evict",
      "+test=overflow",
      "+test=alarm",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ite_model.py",
  "macros": [
    "ite_slice",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ite_top.cfg.tcl",
    "sdc": [
      "constraints/ite_top.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
