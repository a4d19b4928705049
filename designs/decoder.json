{
  "top": "decoder",
  "files": [
    "rtl/tile_pkg.sv",
    "rtl/sync_fifo.sv",
    "rtl/node_element.sv",
    "rtl/node_mesh.sv",
    "rtl/tile_ctrl.sv",
    "rtl/pair_unit.sv",
    "rtl/decoder_tile.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_collar.sv",
    "rtl/readout_if.sv",
    "rtl/weight_lane.sv",
    "rtl/weight_unit.sv",
    "rtl/wbus_slice.sv",
    "rtl/ring_ctrl.sv",
    "rtl/pair_slice.sv",
    "rtl/pair_collect.sv",
    "rtl/cfg_shadow.sv",
    "rtl/ahb_regs.sv",
    "rtl/mbist_slice.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "decoder_tb",
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/decoder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=burst_workload",
      "+test=latency",
      "+test=random",
      "+test=model_cases",
      "+test=backpressure",
      "+test=malformed",
      "+test=flush_full",
      "+test=registers",
      "+test=jtag_mbist",
      "+test=mbist_traffic",
      "+test=reset_core",
      "+test=reset_fabric_tap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/decoder_model.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram_256x64",
    "decoder_tile"
  ],
  "flow": {
    "config": "flow/decoder/config.mk",
    "sdc": [
      "constraints/decoder/func.sdc"
    ]
  },
  "goal": {
    "figure": "power_mw",
    "claimed": null
  }
}
