{
  "top": "ldpc_part",
  "files": [
    "rtl/lib/*.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bicm_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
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
  "spec": "doc/partition.rst",
  "model": "model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ldpc_part_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 302 755 (DVB-T2)"
    ]
  }
}
