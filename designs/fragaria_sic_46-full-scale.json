{
  "top": "fragaria_sic",
  "files": [
    "rtl/fragaria_pkg.sv",
    "rtl/common/*.sv",
    "rtl/reference/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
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
    },
    {
      "port": "axi_clk",
      "period_ns": 1.8084,
      "target_ns": 1.8084
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "full_scale_tb",
    "files": [
      "tb/full_scale_tb.sv"
    ],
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
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_128x64",
      "model": "tb/models/fakeram7_128x64.sv"
    },
    {
      "name": "canceller_slice"
    },
    {
      "name": "reference_unit"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fragaria_sic.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
