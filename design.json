{
  "top": "sundance_scd",
  "files": [
    "rtl/scd_pkg.sv",
    "rtl/scd_clock_gate.sv",
    "rtl/scd_sram_256x256.sv",
    "rtl/scd_sram_256x128.sv",
    "rtl/scd_sram_128x64.sv",
    "rtl/scd_reset.sv",
    "rtl/scd_intake.sv",
    "rtl/scd_config.sv",
    "rtl/scd_decimate.sv",
    "rtl/scd_line_above.sv",
    "rtl/scd_intra_ref.sv",
    "rtl/scd_intra_lane.sv",
    "rtl/scd_intra_cost.sv",
    "rtl/scd_intra.sv",
    "rtl/scd_ring.sv",
    "rtl/scd_sad_clamp.sv",
    "rtl/scd_sad_window.sv",
    "rtl/scd_sad_row.sv",
    "rtl/scd_sad_reduce.sv",
    "rtl/scd_search.sv",
    "rtl/scd_strip.sv",
    "rtl/scd_result.sv",
    "rtl/sundance_scd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74,
      "target_ns": 0.74
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sundance_scd_tb",
    "files": [
      "tb/sundance_scd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_a +seed=1",
      "+test=random_b +seed=2",
      "+test=config_swap",
      "+test=edge_rows",
      "+test=malformed",
      "+test=reset_mid",
      "+test=narrow",
      "+test=narrow +ready=pattern",
      "+test=random_a +gaps=sweep",
      "+test=ring_wrap +gaps=strips",
      "+test=pan +gaps=dense"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/scd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sundance_scd_1500_func.sdc"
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
