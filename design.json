{
  "top": "tunny_oce",
  "files": [
    "rtl/oce_gf_mul.sv",
    "rtl/oce_gf_inv.sv",
    "rtl/oce_sync.sv",
    "rtl/oce_reset_sync.sv",
    "rtl/oce_clock_gate.sv",
    "rtl/oce_sram_256x128.sv",
    "rtl/oce_sram_256x256.sv",
    "rtl/oce_syndrome_accumulator.sv",
    "rtl/oce_buffer_manager.sv",
    "rtl/oce_column_issue.sv",
    "rtl/oce_decoder_lane.sv",
    "rtl/oce_sequencer.sv",
    "rtl/oce_ring_node.sv",
    "rtl/tunny_oce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "tunny_oce_tb",
    "files": [
      "tb/tunny_oce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=decode",
      "+test=update",
      "+test=encode",
      "+test=backpressure",
      "+test=refusals",
      "+test=framing",
      "+test=abort",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=indices",
      "+test=reset_timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
