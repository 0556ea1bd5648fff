{
  "top": "implied_pricer",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/ladder_sram.v",
    "rtl/ladder_bank.v",
    "rtl/ingest.v",
    "rtl/trigger.v",
    "rtl/leg_slot.v",
    "rtl/price_stage.v",
    "rtl/walker.v",
    "rtl/out_arbiter.v",
    "rtl/revision_tie.v",
    "rtl/ahb_regs.v",
    "rtl/def_crossing.v",
    "rtl/drop_crossing.v",
    "rtl/implied_pricer.v"
  ],
  "inc": [],
  "defines": [
    "IMPLIED_PRICER_RECT"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "implied_pricer_tb",
    "files": [
      "tb/pricer_model.sv",
      "tb/bench_plan.sv",
      "tb/ahb_checker.sv",
      "tb/implied_pricer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=latency",
      "+test=shifts",
      "+test=backpressure",
      "+test=prices",
      "+test=ahb",
      "+test=resets",
      "+test=starvation",
      "+test=random +seed=2",
      "+test=resets +short +seed=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=drops"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/pricer_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/implied_pricer_func.sdc"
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
