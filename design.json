{
  "top": "tps",
  "files": [
    "rtl/tps_bist.sv",
    "rtl/tps_clock_gate.sv",
    "rtl/tps_factor.sv",
    "rtl/tps_factor_exponent.sv",
    "rtl/tps_factor_mac.sv",
    "rtl/tps_factor_normalize.sv",
    "rtl/tps_factor_pack.sv",
    "rtl/tps_factor_rsqrt.sv",
    "rtl/tps_factor_scale.sv",
    "rtl/tps_factor_sequencer.sv",
    "rtl/tps_ingress.sv",
    "rtl/tps_lane.sv",
    "rtl/tps_registers.sv",
    "rtl/tps_report.sv",
    "rtl/tps_score.sv",
    "rtl/tps_score_form.sv",
    "rtl/tps_score_product.sv",
    "rtl/tps_sram_1p_256x64.sv",
    "rtl/tps_sram_2p_128x64.sv",
    "rtl/tps_sync.sv",
    "rtl/tps_whiten.sv",
    "rtl/tps_whiten_gram.sv",
    "rtl/tps_whiten_mac.sv",
    "rtl/tps_whiten_recip.sv",
    "rtl/tps_whiten_scale.sv",
    "rtl/tps_whiten_solve.sv",
    "rtl/tps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.017,
      "target_ns": 1.017
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tps_tb",
    "files": [
      "tb/tps_tb_protocol.sv",
      "tb/tps_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset",
      "+test=resetrandom",
      "+test=edges",
      "+test=egress",
      "+test=shortue",
      "+test=overrun",
      "+test=heldclose",
      "+test=bistorder",
      "+test=edgeue",
      "+test=uestarts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tps_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "vector_interval_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
