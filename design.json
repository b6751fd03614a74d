{
  "top": "frd_top",
  "files": [
    "rtl/frd_pkg.sv",
    "rtl/frd_clock_gate.sv",
    "rtl/frd_sync2.sv",
    "rtl/frd_reset_sync.sv",
    "rtl/frd_sync2_related.sv",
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
    "rtl/frd_shard.sv",
    "rtl/frd_ingress_port.sv",
    "rtl/frd_ingress_alloc.sv",
    "rtl/frd_shard_tap.sv",
    "rtl/frd_column_arbiter.sv",
    "rtl/frd_column_fifo.sv",
    "rtl/frd_dispatch_alloc.sv",
    "rtl/frd_completion_route.sv",
    "rtl/frd_axi_slave.sv",
    "rtl/frd_config.sv",
    "rtl/frd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "aclk", "period_ns": 2.352, "target_ns": 2.352}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "frd_tb",
    "files": ["tb/frd_ref_model.sv", "tb/frd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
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
  "macros": ["fakeram_256x128", "fakeram7_256x32", "frd_shard"],
  "platform": "asap7",
  "flow": {"config": "flow/frd_top/config.mk", "sdc": ["constraints/frd_top_func.sdc"]},
  "goal": {"figure": "bench_requests_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
