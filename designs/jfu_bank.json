{
  "top": "jfu_bank",
  "files": [
    "rtl/jfu_pkg.sv",
    "rtl/jfu_clock_gate.sv",
    "rtl/jfu_sram.sv",
    "rtl/jfu_subbank.sv",
    "rtl/jfu_bank_contract.sv",
    "rtl/jfu_bank.sv"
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
    "top": "jfu_bank_tb",
    "files": [
      "tb/jfu_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=queues",
      "+test=merges",
      "+test=clear",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jfu_bank/settings.tcl",
    "sdc": [
      "sdc/jfu_bank.func.sdc"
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
