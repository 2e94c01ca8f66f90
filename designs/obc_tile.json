{
  "top": "obc_tile",
  "files": [
    "rtl/obc_pkg.sv",
    "rtl/obc_clock_gate.sv",
    "rtl/obc_tile.sv",
    "rtl/obc_tile_adder.sv",
    "rtl/obc_tile_booth_encode.sv",
    "rtl/obc_tile_booth_rows.sv",
    "rtl/obc_tile_csa_tree.sv",
    "rtl/obc_tile_leading_zeros.sv",
    "rtl/obc_tile_quat.sv",
    "rtl/obc_tile_recip.sv",
    "rtl/obc_tile_reduce.sv",
    "rtl/obc_tile_relay.sv",
    "rtl/obc_tile_rotate.sv",
    "rtl/obc_tile_seed_table.sv",
    "rtl/obc_tile_slab.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "obc_tile_tb",
    "files": [
      "tb/obc_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ii",
      "+test=ii_plus_one",
      "+test=random +seed=1",
      "+test=gaps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/obc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/obc_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
