{
  "top": "mataura_fhp",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.352,
      "target_ns": 2.352
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mataura_fhp_tb",
    "files": [
      "sim/fakeram_256x128.v",
      "sim/fakeram_256x64.v",
      "tb/fhp_frame_pkg.sv",
      "tb/fhp_model_pkg.sv",
      "tb/mataura_fhp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder +power_up +verilator+rand+reset+2 +verilator+seed+5",
      "+test=format",
      "+test=resync",
      "+test=pages",
      "+test=short +power_up +verilator+rand+reset+2",
      "+test=resets",
      "+test=ring",
      "+test=backpressure +power_up +verilator+rand+reset+2 +verilator+seed+3",
      "+test=scrubber"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fhp_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
