{
  "top": "slice_compositor",
  "files": [
    "rtl/compositor_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/line_memory.sv",
    "rtl/radix4_divider.sv",
    "rtl/shared_divider.sv",
    "rtl/dark_channel.sv",
    "rtl/airlight_estimator.sv",
    "rtl/box_moments.sv",
    "rtl/coefficient_divider.sv",
    "rtl/coefficient_filter.sv",
    "rtl/scatter_inverter.sv",
    "rtl/slice_lane.sv",
    "rtl/input_stage.sv",
    "rtl/fusion_normalizer.sv",
    "rtl/config_ring.sv",
    "rtl/config_crossing.sv",
    "rtl/slice_compositor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slice_compositor_tb",
    "files": [
      "tb/slice_compositor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=uneven",
      "+test=ring",
      "+test=resets",
      "+test=sweep_both",
      "+test=sweep_alone",
      "+test=blanking",
      "+test=faults",
      "+test=lanes",
      "+test=fullwidth",
      "+test=extremes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/compositor_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
