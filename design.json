{
  "top": "wcc_top",
  "files": [
    "rtl/wcc_clock_gate.sv",
    "rtl/wcc_sync.sv",
    "rtl/wcc_reset_sync.sv",
    "rtl/wcc_sram_128x64.sv",
    "rtl/wcc_sram_64x64.sv",
    "rtl/wcc_slice_in.sv",
    "rtl/wcc_lookup.sv",
    "rtl/wcc_merge.sv",
    "rtl/wcc_line_state.sv",
    "rtl/wcc_drain.sv",
    "rtl/wcc_slice.sv",
    "rtl/wcc_port.sv",
    "rtl/wcc_xbar_arb.sv",
    "rtl/wcc_xbar_tap.sv",
    "rtl/wcc_flush_queue.sv",
    "rtl/wcc_ahb_regs.sv",
    "rtl/wcc_cdc_settings.sv",
    "rtl/wcc_cdc_counters.sv",
    "rtl/wcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mclk", "period_ns": 1.142, "target_ns": 1.142},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "mrst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wcc_tb",
    "files": ["tb/wcc_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=ahb",
      "+test=workload",
      "+test=slice_workload",
      "+test=latency",
      "+test=evict",
      "+test=reset_edges",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wcc_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64", "wcc_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/wcc_top/config.mk", "sdc": ["constraints/wcc_top.func.sdc"]},
  "goal": {"figure": "bench_writes_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
