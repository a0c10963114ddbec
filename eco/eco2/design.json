{
  "top": "vla_top",
  "files": [
    "build/eco2/src/rtl/vla_sync.v",
    "build/eco2/src/rtl/vla_reset_sync.v",
    "build/eco2/src/rtl/vla_clock_gate.v",
    "build/eco2/src/rtl/vla_sram_256x64.v",
    "build/eco2/src/rtl/vla_regbank.v",
    "build/eco2/src/rtl/vla_alu.v",
    "build/eco2/src/rtl/vla_mac.v",
    "build/eco2/src/rtl/vla_cordic.v",
    "build/eco2/src/rtl/vla_lane.v",
    "build/eco2/src/rtl/vla_local_mem.v",
    "build/eco2/src/rtl/vla_partition.v",
    "build/eco2/src/rtl/vla_ring_node.v",
    "build/eco2/src/rtl/vla_config_cross.v",
    "build/eco2/src/rtl/vla_transport.v",
    "build/eco2/src/rtl/vla_shuffle.v",
    "build/eco2/src/rtl/vla_shared_mem.v",
    "build/eco2/src/rtl/vla_stream_in.v",
    "build/eco2/src/rtl/vla_stream_out.v",
    "build/eco2/src/rtl/vla_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "vla_tb",
    "files": [
      "build/eco2/src/tb/vla_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=latency +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=random +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=random +seed=2 +cases=build/eco2/src/tests/cases",
      "+test=backpressure +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=tiles +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=flags +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=cordic +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=resets +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=resets +seed=2 +cases=build/eco2/src/tests/cases",
      "+test=cfgreset +seed=1 +cases=build/eco2/src/tests/cases",
      "+test=cfgreset +seed=2 +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/vla_model.py",
  "macros": [
    "fakeram_256x64",
    "vla_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/vla_top.tcl",
    "sdc": [
      "constraints/vla_top.func.sdc"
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
