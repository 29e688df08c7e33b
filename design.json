{
  "top": "jfu_top",
  "files": [
    "rtl/jfu_pkg.sv",
    "rtl/jfu_clock_gate.sv",
    "rtl/jfu_sram.sv",
    "rtl/jfu_subbank.sv",
    "rtl/jfu_bank_contract.sv",
    "rtl/jfu_bank.sv",
    "rtl/jfu_ingress.sv",
    "rtl/jfu_hash.sv",
    "rtl/jfu_minmax.sv",
    "rtl/jfu_dispatch.sv",
    "rtl/jfu_control.sv",
    "rtl/jfu_packer.sv",
    "rtl/jfu_egress.sv",
    "rtl/jfu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jfu_tb",
    "files": [
      "model/jfu_ref_pkg.sv",
      "tb/jfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collisions",
      "+test=limits",
      "+test=modes",
      "+test=reset",
      "+test=random +seed=1",
      "+test=subbanks",
      "+test=backlog"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "jfu_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jfu_top/settings.tcl",
    "sdc": [
      "sdc/jfu_top.func.sdc"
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
