{
  "top": "gazipur_osd",
  "files": [
    "rtl/pkg/osd_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv",
    "build/eco_1_1/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "top": "osd_tb",
    "files": [
      "build/eco_1_1/src/tb/osd_tb_pkg.sv",
      "build/eco_1_1/src/tb/osd_tb_apb.sv",
      "build/eco_1_1/src/tb/osd_tb_seg.sv",
      "build/eco_1_1/src/tb/osd_tb_video.sv",
      "build/eco_1_1/src/tb/osd_tb_scoreboard.sv",
      "build/eco_1_1/src/tb/osd_tb_cases.sv",
      "build/eco_1_1/src/tb/osd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=lanes",
      "+test=labels18",
      "+test=windows",
      "+test=resets",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=workload",
      "+test=idle",
      "+test=short_edges",
      "+test=slow_pclk +pclk_ns=1000",
      "+test=level_fall +pclk_ns=22",
      "+test=reset_ports"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/osd_model",
  "macros": [
    "osd_slice",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gazipur_osd/config.mk",
    "sdc": [
      "constraints/gazipur_osd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bound_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
