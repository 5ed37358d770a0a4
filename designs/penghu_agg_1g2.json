{
  "top": "penghu_agg",
  "files": [
    "rtl/agg_clock_gate.sv",
    "rtl/agg_sram_256x128.sv",
    "rtl/agg_reset.sv",
    "rtl/agg_ingest.sv",
    "rtl/agg_window.sv",
    "rtl/agg_issue.sv",
    "rtl/agg_lane.sv",
    "rtl/agg_lanes.sv",
    "rtl/agg_flush_queue.sv",
    "rtl/agg_merge.sv",
    "rtl/agg_scale.sv",
    "rtl/agg_output.sv",
    "rtl/penghu_agg.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}],
  "defines": ["PENGHU_AGG_1G2"],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "penghu_agg_tb",
    "files": ["tb/penghu_agg_tb.sv"],
    "inc": [],
    "data": ["tests/cases/scale_vectors.hex"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=lengths", "+test=backpressure", "+test=scale", "+test=reset", "+test=review_runs",
                 "+test=review_empty", "+test=review_prefetch", "+test=review_readout", "+test=review_d64", "+test=short_runs",
                 "+test=malformed"]
  },
  "spec": "doc/specification.rst",
  "model": "model/agg_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/levels/penghu_agg_1g2.mk", "sdc": ["constraints/penghu_agg_1g2/flow.sdc"]},
  "goal": {"figure": "macs_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["HyGCN: A GCN Accelerator with Hybrid Architecture"]}
}
