{
  "top": "fdu_tile",
  "files": [
    "rtl/fdu_pkg.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_clone_reg.sv",
    "rtl/fdu_csa.sv",
    "rtl/fdu_prefix_adder.sv",
    "rtl/fdu_booth_recoder.sv",
    "rtl/fdu_product_tree.sv",
    "rtl/fdu_align_shifter.sv",
    "rtl/fdu_lane.sv",
    "rtl/fdu_merge.sv",
    "rtl/fdu_accumulator.sv",
    "rtl/fdu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fdu_tile_tb",
    "files": [
      "tb/fdu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=random_t0",
      "+test=random_t7",
      "+test=random_t11",
      "+test=corners_t4",
      "+test=corners_t11",
      "+test=clear_reset_t6",
      "+test=workload_t2",
      "+test=workload_t9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdu_tile/config.mk",
    "sdc": [
      "constraints/fdu_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
