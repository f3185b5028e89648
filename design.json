{
  "top": "lookahead",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_control.sv",
    "rtl/register_port.sv",
    "rtl/pixel_padding.sv",
    "rtl/intake.sv",
    "rtl/search_window.sv",
    "rtl/cost_lane.sv",
    "rtl/intra_cost.sv",
    "rtl/current_block.sv",
    "rtl/search_control.sv",
    "rtl/propagate_multiplier.sv",
    "rtl/propagate_divider.sv",
    "rtl/propagate.sv",
    "rtl/qp_logarithm.sv",
    "rtl/qp_output.sv",
    "rtl/memory_bist.sv",
    "rtl/tap_controller.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x128.sv",
    "rtl/lookahead.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "tb/lookahead_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
  "model": "model/lookahead_model.py",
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
