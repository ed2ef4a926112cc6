{
  "top": "reference_unit",
  "files": [
    "rtl/fragaria_pkg.sv",
    "rtl/common/*.sv",
    "rtl/reference/*.sv"
  ],
  "inc": [],
  "defines": [
    "FRAGARIA_FINAL"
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
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "tb/full_scale_tb.sv"
    ],
    "instance": "dut.u_reference",
    "inc": [
      "tb"
    ],
    "defines": [
      "FRAGARIA_FINAL"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+frames=400 +switch_frames=1",
      "+frames=400 +switch_frames=2",
      "+frames=400 +switch_frames=4",
      "+frames=400 +switch_frames=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fragaria_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/models/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/reference_unit.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "generated": "by checks/full_scale.py from designs/reference_unit-final.json"
}
