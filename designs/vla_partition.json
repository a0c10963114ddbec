{
  "top": "vla_partition",
  "files": [
    "rtl/vla_clock_gate.v",
    "rtl/vla_sram_256x64.v",
    "rtl/vla_regbank.v",
    "rtl/vla_alu.v",
    "rtl/vla_mac.v",
    "rtl/vla_cordic.v",
    "rtl/vla_lane.v",
    "rtl/vla_local_mem.v",
    "rtl/vla_partition.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.000,
      "target_ns": 1.000
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vla_tb",
    "files": [
      "rtl/vla_sync.v",
      "rtl/vla_reset_sync.v",
      "rtl/vla_ring_node.v",
      "rtl/vla_config_cross.v",
      "rtl/vla_transport.v",
      "rtl/vla_shuffle.v",
      "rtl/vla_shared_mem.v",
      "rtl/vla_stream_in.v",
      "rtl/vla_stream_out.v",
      "rtl/vla_top.v",
      "tb/vla_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload +seed=1 +cases=tests/cases",
      "+test=latency +seed=1 +cases=tests/cases",
      "+test=random +seed=1 +cases=tests/cases",
      "+test=random +seed=2 +cases=tests/cases",
      "+test=backpressure +seed=1 +cases=tests/cases",
      "+test=tiles +seed=1 +cases=tests/cases",
      "+test=flags +seed=1 +cases=tests/cases",
      "+test=cordic +seed=1 +cases=tests/cases",
      "+test=resets +seed=1 +cases=tests/cases",
      "+test=resets +seed=2 +cases=tests/cases",
      "+test=cfgreset +seed=1 +cases=tests/cases",
      "+test=cfgreset +seed=2 +cases=tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vla_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/vla_partition.tcl",
    "sdc": [
      "constraints/vla_partition.func.sdc"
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
