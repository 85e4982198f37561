{
  "top": "tfo_top",
  "files": [
    "rtl/common/tfo_pkg.sv",
    "rtl/common/tfo_clock_gate.sv",
    "rtl/common/tfo_reset_sync.sv",
    "rtl/common/tfo_sync.sv",
    "rtl/tile/tfo_chip_delay.sv",
    "rtl/tile/tfo_lane.sv",
    "rtl/tile/tfo_magnitude.sv",
    "rtl/tile/tfo_ranker.sv",
    "rtl/tile/tfo_rotator.sv",
    "rtl/tile/tfo_tile_ctrl.sv",
    "rtl/tile/tfo_tile.sv",
    "rtl/top/tfo_capture_ctrl.sv",
    "rtl/top/tfo_ingress_fifo.sv",
    "rtl/top/tfo_mbist.sv",
    "rtl/top/tfo_packet_decoder.sv",
    "rtl/top/tfo_reference_ctrl.sv",
    "rtl/top/tfo_refine_ctrl.sv",
    "rtl/top/tfo_result_tx.sv",
    "rtl/top/tfo_spine_stage.sv",
    "rtl/top/tfo_sram_2048x39.sv",
    "rtl/top/tfo_sram_256x128.sv",
    "rtl/top/tfo_surface_ctrl.sv",
    "rtl/top/tfo_top.sv"
  ],
  "inc": [],
  "defines": {
    "TFO_GRADE_FAST": "1"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "s_axis_aclk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axis_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tfo_tb",
    "files": [
      "tb/sram/fakeram7_2048x39.sv",
      "tb/sram/fakeram_256x128.sv",
      "tb/tfo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/cases_fast"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=estimate",
      "+test=sustained",
      "+test=corners",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ingress",
      "+test=reset_both",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_reference",
      "+test=mbist_traffic",
      "+test=workload +cases=tests/cases_fast"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tfo_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "tfo_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tfo_top/setup.tcl",
    "sdc": [
      "constraints/tfo_top_fast.func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
