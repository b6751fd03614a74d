{
  "top": "frd_shard",
  "files": [
    "rtl/frd_pkg.sv",
    "rtl/frd_clock_gate.sv",
    "rtl/frd_sync2.sv",
    "rtl/frd_reset_sync.sv",
    "rtl/frd_sram_256x128.sv",
    "rtl/frd_sram_256x32.sv",
    "rtl/frd_shard_fifo.sv",
    "rtl/frd_node_cam.sv",
    "rtl/frd_slot_map.sv",
    "rtl/frd_desc_store.sv",
    "rtl/frd_link_store.sv",
    "rtl/frd_admission.sv",
    "rtl/frd_window.sv",
    "rtl/frd_issue_select.sv",
    "rtl/frd_completion.sv",
    "rtl/frd_shard_regs.sv",
    "rtl/frd_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frd_tb",
    "files": [
      "rtl/frd_sync2_related.sv",
      "rtl/frd_ingress_port.sv",
      "rtl/frd_ingress_alloc.sv",
      "rtl/frd_shard_tap.sv",
      "rtl/frd_column_arbiter.sv",
      "rtl/frd_column_fifo.sv",
      "rtl/frd_dispatch_alloc.sv",
      "rtl/frd_completion_route.sv",
      "rtl/frd_axi_slave.sv",
      "rtl/frd_config.sv",
      "rtl/frd_top.sv",
      "tb/frd_ref_model.sv",
      "tb/frd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=ordering",
      "+test=collisions",
      "+test=contention +seed=7",
      "+test=errors",
      "+test=registers",
      "+test=core_reset,slave_core_reset",
      "+test=axi_reset,axi_reset_responses",
      "+test=both_resets,reset_handshakes",
      "+test=stamp_wrap",
      "+test=model_traces"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/frd_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frd_shard/config.mk",
    "sdc": [
      "constraints/frd_shard_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
