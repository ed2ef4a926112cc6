{
  "top": "canceller_slice",
  "files": [
    "rtl/fragaria_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "defines": [
    "FRAGARIA_46"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "full_scale_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "rtl/reference/*.sv",
      "rtl/top/*.sv",
      "tb/full_scale_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [
      "tb"
    ],
    "defines": [
      "FRAGARIA_46"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+frames=400"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bench-46/fragaria_model.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/canceller_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
