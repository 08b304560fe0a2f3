{
  "top": "mlse_tile",
  "files": [
    "rtl/files_tile.f"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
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
    ],
    "instance": "dut.gen_tile[0].u_tile"
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mlse_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
