{
  "top": "mlse_top",
  "files": [
    "rtl/files_top.f"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "axi_clk",
      "period_ns": 1.904,
      "target_ns": 1.904
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mlse_tb",
    "files": [
      "tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mlse_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
