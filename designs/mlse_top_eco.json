{
  "top": "mlse_top",
  "files": [
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/tile_segment.sv",
    "build/eco/source/rtl/tile_ffe.sv",
    "build/eco/source/rtl/tile_bmu.sv",
    "build/eco/source/rtl/tile_acs.sv",
    "build/eco/source/rtl/tile_survivor.sv",
    "build/eco/source/rtl/tile_checker.sv",
    "build/eco/source/rtl/mlse_tile.sv",
    "build/eco/source/rtl/top_regs.sv",
    "build/eco/source/rtl/top_lms.sv",
    "build/eco/source/rtl/top_seed.sv",
    "build/eco/source/rtl/top_count.sv",
    "build/eco/source/rtl/top_event.sv",
    "build/eco/source/rtl/top_fanout.sv",
    "build/eco/source/rtl/mlse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.87,
      "target_ns": 0.87
    },
    {
      "port": "axi_clk",
      "period_ns": 1.74,
      "target_ns": 1.74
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
      "build/eco/source/tb/mlse_tb_pkg.sv",
      "build/eco/source/tb/mlse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=longest",
      "+test=short",
      "+test=skew",
      "+test=lag",
      "+test=precursor",
      "+test=events",
      "+test=reset_clk +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_axi",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mlse_model.py",
  "macros": [
    "mlse_tile"
  ],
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
