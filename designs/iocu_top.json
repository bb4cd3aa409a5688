{
  "top": "iocu_top",
  "files": [
    "rtl/iocu_arbiter.v",
    "rtl/iocu_axi_port.v",
    "rtl/iocu_clock_gate.v",
    "rtl/iocu_core_port.v",
    "rtl/iocu_fifo.v",
    "rtl/iocu_handshake.v",
    "rtl/iocu_ingress.v",
    "rtl/iocu_merge.v",
    "rtl/iocu_reset.v",
    "rtl/iocu_ring_node.v",
    "rtl/iocu_skid.v",
    "rtl/iocu_slice.v",
    "rtl/iocu_slice_filter.v",
    "rtl/iocu_slice_ingress.v",
    "rtl/iocu_slice_inval.v",
    "rtl/iocu_slice_lookup.v",
    "rtl/iocu_slice_post.v",
    "rtl/iocu_sram_filter.v",
    "rtl/iocu_sram_meta.v",
    "rtl/iocu_sram_post.v",
    "rtl/iocu_sync.v",
    "rtl/iocu_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iocu_tb",
    "files": [
      "model/iocu_ref.sv",
      "tb/iocu_tb_pkg.sv",
      "tb/fakeram7_256x34.sv",
      "tb/iocu_ingress_source.sv",
      "tb/iocu_axi_slave.sv",
      "tb/iocu_core_model.sv",
      "tb/iocu_ring_master.sv",
      "tb/iocu_scoreboard.sv",
      "tb/iocu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=workload_random",
      "+test=latency",
      "+test=filter",
      "+test=stall_aw",
      "+test=stall_w",
      "+test=stall_b",
      "+test=races",
      "+test=sets",
      "+test=ring",
      "+test=reset",
      "+test=reset_crossings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iocu_ref.sv",
  "macros": [
    "iocu_slice",
    "fakeram7_256x34",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iocu_top/setup.tcl",
    "sdc": [
      "constraints/iocu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
