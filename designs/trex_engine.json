{
  "top": "trex_engine",
  "files": [
    "rtl/common/trex_clock_gate.sv",
    "rtl/common/trex_sram_64x256.sv",
    "rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.03958,
      "target_ns": 1.03958
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trex_tb",
    "files": [
      "rtl/common/trex_sram_256x128.sv",
      "rtl/bank/*.sv",
      "rtl/top/*.sv",
      "tb/trex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_engine",
    "plusargs": [
      "+test=r14_workload",
      "+test=r14_burst",
      "+test=r14_jitter",
      "+test=r16_reuse",
      "+test=r14_evtfault",
      "+test=r14_reset",
      "+test=r16_overrun",
      "+test=r14_deadline",
      "+test=r14_config",
      "+test=r14_zeronoise",
      "+test=r14_backpressure",
      "+test=r16_linkfull"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trex_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/trex_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
