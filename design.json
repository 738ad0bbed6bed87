{
  "top": "me_top",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/cand_seq.sv",
    "rtl/window_align.sv",
    "rtl/sad_array.sv",
    "rtl/cost_track.sv",
    "rtl/me_engine.sv",
    "rtl/layer_table.sv",
    "rtl/fill_bcast.sv",
    "rtl/upsampler.sv",
    "rtl/dispatch.sv",
    "rtl/merge.sv",
    "rtl/ring_ctrl.sv",
    "rtl/me_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "me_top_tb",
    "files": [
      "model/me_ref_pkg.sv",
      "tb/me_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=backpressure",
      "+test=edge",
      "+test=base",
      "+test=ties",
      "+test=early_pred",
      "+test=cfg_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/me_ref_pkg.sv",
  "macros": [
    "me_engine",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/me_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scores_per_32_cycles",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
