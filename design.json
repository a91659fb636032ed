{
  "top": "pme",
  "files": [
    "rtl/pme_pkg.sv",
    "rtl/pme.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_sram_256x256.sv",
    "rtl/pme_sram_256x64.sv",
    "rtl/pme_input_aligner.sv",
    "rtl/pme_inflate.sv",
    "rtl/pme_copy_engine.sv",
    "rtl/pme_window.sv",
    "rtl/pme_mark_bitmap.sv",
    "rtl/pme_scanner.sv",
    "rtl/pme_match_reporter.sv",
    "rtl/pme_axil_slave.sv",
    "rtl/pme_mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=unmarked",
      "+test=formats",
      "+test=window",
      "+test=malformed",
      "+test=stalls +seed=1",
      "+test=registers",
      "+test=bist",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=2",
      "+test=stalls +seed=3 +case=window"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pme_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
