{
  "top": "bicm_top",
  "files": [
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bicm_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qpsk",
      "+test=w2_rows",
      "+test=short",
      "+test=twochan",
      "+test=capacity",
      "+test=bch",
      "+test=registers",
      "+test=reset_core+reset_sched",
      "+test=reset_apb",
      "+test=handoff+last_byte",
      "+test=check_rows"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ldpc_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bicm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_15_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 755 (DVB-T2)"
    ]
  }
}
