{
  "top": "osd_slice",
  "files": [
    "rtl/pkg/osd_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osd_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/osd_tb_pkg.sv",
      "tb/osd_tb_apb.sv",
      "tb/osd_tb_seg.sv",
      "tb/osd_tb_video.sv",
      "tb/osd_tb_scoreboard.sv",
      "tb/osd_tb_cases.sv",
      "tb/osd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=lanes",
      "+test=labels18",
      "+test=windows",
      "+test=resets",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=workload",
      "+test=idle",
      "+test=short_edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/osd_model",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/osd_slice/config.mk",
    "sdc": [
      "constraints/osd_slice.sdc"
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