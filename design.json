{
  "top": "hagetmau_ecu",
  "files": [
    "rtl/ecu_pkg.sv",
    "rtl/ecu_bist.sv",
    "rtl/ecu_clock_gate.sv",
    "rtl/ecu_gf_reduce.sv",
    "rtl/ecu_hold.sv",
    "rtl/ecu_ingress.sv",
    "rtl/ecu_keys.sv",
    "rtl/ecu_log.sv",
    "rtl/ecu_mac.sv",
    "rtl/ecu_mac_combine.sv",
    "rtl/ecu_mac_leaves.sv",
    "rtl/ecu_ring.sv",
    "rtl/ecu_select.sv",
    "rtl/ecu_sram_hold.sv",
    "rtl/ecu_sram_key.sv",
    "rtl/ecu_sram_log.sv",
    "rtl/ecu_sync.sv",
    "rtl/ecu_syndrome_store.sv",
    "rtl/ecu_trial.sv",
    "rtl/ecu_trial_engine.sv",
    "rtl/hagetmau_ecu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "hagetmau_ecu_tb",
    "files": [
      "tb/ecu_fault_pkg.sv",
      "tb/ecu_bench_pkg.sv",
      "tb/hagetmau_ecu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained",
      "+test=latency",
      "+test=dead_device",
      "+test=errors",
      "+test=keys",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3",
      "+test=ring_log",
      "+test=bist",
      "+test=bist_stuck",
      "+test=trial_select"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ecu_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
