{
  "top": "rawenc",
  "files": [
    "rtl/code_buffer.v",
    "rtl/config_core.v",
    "rtl/config_ring.v",
    "rtl/distributor.v",
    "rtl/merger.v",
    "rtl/rate_control.v",
    "rtl/rawenc.v",
    "rtl/recon.v",
    "rtl/reset_sync.v",
    "rtl/row_bus.v",
    "rtl/sram_code.v",
    "rtl/sram_stage.v",
    "rtl/stage_writer.v",
    "rtl/sync_bit.v",
    "rtl/rawenc_lane.v",
    "rtl/lane_coder.v",
    "rtl/lane_coefstore.v",
    "rtl/lane_colpass.v",
    "rtl/lane_control.v",
    "rtl/lane_dct8.v",
    "rtl/lane_estimator.v",
    "rtl/lane_length.v",
    "rtl/lane_packer.v",
    "rtl/lane_quant.v",
    "rtl/lane_rice.v",
    "rtl/lane_rowpass.v",
    "rtl/lane_transpose.v",
    "rtl/lane_zigzag.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "sync": true
    }
  ],
  "bench": {
    "top": "rawenc_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_128x64.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/rawenc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=dense",
      "+test=onelane",
      "+test=quality",
      "+test=backpressure",
      "+test=gaps",
      "+test=worst",
      "+test=saturate",
      "+test=config",
      "+test=framing",
      "+test=core_reset",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rawenc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "rawenc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/rawenc_func.sdc"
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
