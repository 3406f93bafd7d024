{
  "top": "lce",
  "files": [
    "build/eco/src/rtl/lce_sync.sv",
    "build/eco/src/rtl/lce_reset_sync.sv",
    "build/eco/src/rtl/lce_event_sync.sv",
    "build/eco/src/rtl/lce_clock_gate.sv",
    "build/eco/src/rtl/lce_sram_256x32.sv",
    "build/eco/src/rtl/lce_sram_256x64.sv",
    "build/eco/src/rtl/lce_bank_pair.sv",
    "build/eco/src/rtl/lce_pixel_buffer.sv",
    "build/eco/src/rtl/lce_param_fetch.sv",
    "build/eco/src/rtl/lce_lane_carry_save.sv",
    "build/eco/src/rtl/lce_lane_multiplier.sv",
    "build/eco/src/rtl/lce_lane_divider_step.sv",
    "build/eco/src/rtl/lce_lane.sv",
    "build/eco/src/rtl/lce_output_stage.sv",
    "build/eco/src/rtl/lce_writeback.sv",
    "build/eco/src/rtl/lce_aligner.sv",
    "build/eco/src/rtl/lce_ahb_regs.sv",
    "build/eco/src/rtl/lce_cdc_bridge.sv",
    "build/eco/src/rtl/lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "build/eco/src/tb/lce_tb_pkg.sv",
      "build/eco/src/tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/arith_vectors.txt"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=tready",
      "+test=starved",
      "+test=regions",
      "+test=framing",
      "+test=enable",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=regs",
      "+test=random",
      "+test=zero_pixels"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/settings.tcl",
    "sdc": [
      "constraints/lce_1125.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gpix_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
