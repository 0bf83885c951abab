{
  "top": "chambray_pce",
  "files": [
    "rtl/pce_pkg.sv",
    "rtl/pce_clock_gate.sv",
    "rtl/pce_sync.sv",
    "rtl/pce_sram_256x64.sv",
    "rtl/pce_sram_64x256.sv",
    "rtl/pce_sram_256x128.sv",
    "rtl/pce_trie_walk.sv",
    "rtl/pce_isect.sv",
    "rtl/pce_bank.sv",
    "rtl/pce_tile_cfg.sv",
    "rtl/pce_tile.sv",
    "rtl/pce_reset_sync.sv",
    "rtl/pce_key_in.sv",
    "rtl/pce_select.sv",
    "rtl/pce_hash.sv",
    "rtl/pce_xbar.sv",
    "rtl/pce_result.sv",
    "rtl/pce_mgmt.sv",
    "rtl/chambray_pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mgmt_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chambray_pce_tb",
    "files": [
      "tb/sram/fakeram_256x64.sv",
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_256x128.sv",
      "tb/chambray_pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=tables",
      "+test=registers",
      "+test=clear",
      "+test=update",
      "+test=groups",
      "+test=select",
      "+test=reset_traffic",
      "+test=reset_transfer",
      "+test=reset_both +seed=1",
      "+test=reset_both +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram_256x128",
    "pce_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/chambray_pce.func.sdc"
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
