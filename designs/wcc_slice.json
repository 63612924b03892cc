{
  "top": "wcc_slice",
  "files": [
    "rtl/wcc_clock_gate.sv",
    "rtl/wcc_sram_128x64.sv",
    "rtl/wcc_sram_64x64.sv",
    "rtl/wcc_slice_in.sv",
    "rtl/wcc_lookup.sv",
    "rtl/wcc_merge.sv",
    "rtl/wcc_line_state.sv",
    "rtl/wcc_drain.sv",
    "rtl/wcc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 1.142,
      "target_ns": 1.142
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wcc_tb",
    "files": [
      "rtl/wcc_sync.sv",
      "rtl/wcc_reset_sync.sv",
      "rtl/wcc_port.sv",
      "rtl/wcc_xbar_arb.sv",
      "rtl/wcc_xbar_tap.sv",
      "rtl/wcc_flush_queue.sv",
      "rtl/wcc_ahb_regs.sv",
      "rtl/wcc_cdc_settings.sv",
      "rtl/wcc_cdc_counters.sv",
      "rtl/wcc_top.sv",
      "tb/wcc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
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
      "+test=reset_edges"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/wcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wcc_slice/config.mk",
    "sdc": [
      "constraints/wcc_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}