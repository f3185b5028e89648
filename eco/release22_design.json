{
  "top": "lookahead",
  "files": [
    "build/v2.2/src/rtl/sync_2ff.sv",
    "build/v2.2/src/rtl/reset_sync.sv",
    "build/v2.2/src/rtl/clock_gate.sv",
    "build/v2.2/src/rtl/clock_mux.sv",
    "build/v2.2/src/rtl/clock_control.sv",
    "build/v2.2/src/rtl/register_port.sv",
    "build/v2.2/src/rtl/pixel_padding.sv",
    "build/v2.2/src/rtl/intake.sv",
    "build/v2.2/src/rtl/search_window.sv",
    "build/v2.2/src/rtl/cost_lane.sv",
    "build/v2.2/src/rtl/intra_cost.sv",
    "build/v2.2/src/rtl/current_block.sv",
    "build/v2.2/src/rtl/search_control.sv",
    "build/v2.2/src/rtl/propagate_multiplier.sv",
    "build/v2.2/src/rtl/propagate_divider.sv",
    "build/v2.2/src/rtl/propagate.sv",
    "build/v2.2/src/rtl/qp_logarithm.sv",
    "build/v2.2/src/rtl/qp_output.sv",
    "build/v2.2/src/rtl/memory_bist.sv",
    "build/v2.2/src/rtl/tap_controller.sv",
    "build/v2.2/src/rtl/sram_2048x39.sv",
    "build/v2.2/src/rtl/sram_256x256.sv",
    "build/v2.2/src/rtl/sram_256x128.sv",
    "build/v2.2/src/rtl/lookahead.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lookahead_tb",
    "files": [
      "build/v2.2/src/tb/lookahead_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/v2.2/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=shift +shift_period_ns=2.5",
      "+test=resets",
      "+test=bist +sram_fault=u_band_1,201,130",
      "+test=bist_fault +sram_fault=u_frame_store_2,1234,17",
      "+test=stall",
      "+test=tall",
      "+test=edges",
      "+test=flat",
      "+test=sequences",
      "+test=midwrite",
      "+test=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/v2.2/src/model/lookahead_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
