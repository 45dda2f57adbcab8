{
  "top": "fdu_top",
  "files": [
    "rtl/fdu_pkg.sv",
    "rtl/fdu_accumulator.sv",
    "rtl/fdu_align_shifter.sv",
    "rtl/fdu_block_buffer.sv",
    "rtl/fdu_booth_recoder.sv",
    "rtl/fdu_cfg_port.sv",
    "rtl/fdu_clock_gate.sv",
    "rtl/fdu_clone_reg.sv",
    "rtl/fdu_column.sv",
    "rtl/fdu_control.sv",
    "rtl/fdu_copy.sv",
    "rtl/fdu_csa.sv",
    "rtl/fdu_decode.sv",
    "rtl/fdu_density_ram.sv",
    "rtl/fdu_drain.sv",
    "rtl/fdu_drain_out.sv",
    "rtl/fdu_issue.sv",
    "rtl/fdu_lane.sv",
    "rtl/fdu_merge.sv",
    "rtl/fdu_prefix_adder.sv",
    "rtl/fdu_product_tree.sv",
    "rtl/fdu_reset_sync.sv",
    "rtl/fdu_ring.sv",
    "rtl/fdu_sync.sv",
    "rtl/fdu_tile.sv",
    "rtl/fdu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fdu_top_tb",
    "files": [
      "tb/fdu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=arith",
      "+test=errors",
      "+test=overlap",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=cfg_sweep",
      "+test=cfg_edges",
      "+test=reset_min",
      "+test=random_a",
      "+test=random_b"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fdu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fdu_top/config.mk",
    "sdc": [
      "constraints/fdu_top/func.sdc",
      "constraints/fdu_top/shift.sdc"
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
