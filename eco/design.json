{
  "top": "implied_pricer",
  "files": [
    "build/eco/src/rtl/sync_2ff.v",
    "build/eco/src/rtl/reset_sync.v",
    "build/eco/src/rtl/clock_gate.v",
    "build/eco/src/rtl/ladder_sram.v",
    "build/eco/src/rtl/ladder_bank.v",
    "build/eco/src/rtl/ingest.v",
    "build/eco/src/rtl/trigger.v",
    "build/eco/src/rtl/leg_slot.v",
    "build/eco/src/rtl/price_stage.v",
    "build/eco/src/rtl/walker.v",
    "build/eco/src/rtl/out_arbiter.v",
    "build/eco/src/rtl/revision_tie.v",
    "build/eco/src/rtl/ahb_regs.v",
    "build/eco/src/rtl/def_crossing.v",
    "build/eco/src/rtl/drop_crossing.v",
    "build/eco/src/rtl/implied_pricer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.2412,
      "target_ns": 1.2412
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
      "build/eco/src/tb/pricer_model.sv",
      "build/eco/src/tb/bench_plan.sv",
      "build/eco/src/tb/ahb_checker.sv",
      "build/eco/src/tb/implied_pricer_tb.sv"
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
  "model": "build/eco/src/tb/pricer_model.sv",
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
