{
  "top": "xae_top",
  "files": [
    "rtl/xae_sram_64x256.sv",
    "rtl/xae_sram_64x28.sv",
    "rtl/xae_clock_gate.sv",
    "rtl/xae_bcast_stage*.sv",
    "rtl/xae_tile_loader*.sv",
    "rtl/xae_score*.sv",
    "rtl/xae_softmax*.sv",
    "rtl/xae_accum*.sv",
    "rtl/xae_state_io*.sv",
    "rtl/xae_norm*.sv",
    "rtl/xae_row_stage*.sv",
    "rtl/xae_slice*.sv",
    "rtl/xae_sync.sv",
    "rtl/xae_sram_256x64.sv",
    "rtl/xae_reset_ctrl*.sv",
    "rtl/xae_apb*.sv",
    "rtl/xae_param_mem*.sv",
    "rtl/xae_penc*.sv",
    "rtl/xae_ingress*.sv",
    "rtl/xae_bcast_head*.sv",
    "rtl/xae_row_merge*.sv",
    "rtl/xae_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xae_tb",
    "files": [
      "tb/xae_tb_stream_check.sv",
      "tb/xae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=basic +case=basic",
      "+test=stalls +case=workload",
      "+test=tokrate +case=longest",
      "+test=core_reset +case=basic",
      "+test=apb_reset +case=basic",
      "+test=both_resets +case=basic",
      "+test=apb +case=basic",
      "+test=onetile +case=onetile",
      "+test=tokphase +case=saturate",
      "+test=extremes +case=extremes",
      "+test=poweron +case=workload +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xae_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeram_256x64",
    "xae_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xae_top/config.mk",
    "sdc": [
      "constraints/xae_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": 8192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
