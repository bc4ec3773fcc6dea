{
  "top": "dendera_tap",
  "files": [
    "rtl/wrappers/*.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "fck0",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "fck1",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "rck",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fck0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fck1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rck_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dendera_tap_tb",
    "files": [
      "tb/dendera_tap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=skew",
      "+test=fec_errors",
      "+test=verdicts",
      "+test=backpressure",
      "+test=resets",
      "+test=regs",
      "+test=alignment",
      "+test=reset_parity",
      "+test=outage",
      "+test=verdict_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}