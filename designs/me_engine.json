{
  "top": "me_engine",
  "files": [
    "rtl/me_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/cand_seq.sv",
    "rtl/window_align.sv",
    "rtl/sad_array.sv",
    "rtl/cost_track.sv",
    "rtl/me_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "me_top_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/layer_table.sv",
      "rtl/fill_bcast.sv",
      "rtl/upsampler.sv",
      "rtl/dispatch.sv",
      "rtl/merge.sv",
      "rtl/ring_ctrl.sv",
      "rtl/me_top.sv",
      "model/me_ref_pkg.sv",
      "tb/me_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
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
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/me_engine.sdc"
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
