{
  "top": "fme",
  "files": [
    "rtl/fme.v",
    "rtl/fme_aligner.v",
    "rtl/fme_candidates.v",
    "rtl/fme_clock_gate.v",
    "rtl/fme_compare.v",
    "rtl/fme_config_ring.v",
    "rtl/fme_current_writer.v",
    "rtl/fme_descriptor.v",
    "rtl/fme_interpolator.v",
    "rtl/fme_mode_decision.v",
    "rtl/fme_prediction_out.v",
    "rtl/fme_predictor.v",
    "rtl/fme_rate_cost.v",
    "rtl/fme_reset_sync.v",
    "rtl/fme_result.v",
    "rtl/fme_satd.v",
    "rtl/fme_sequencer.v",
    "rtl/fme_skid_out.v",
    "rtl/fme_sram_sp256x64.v",
    "rtl/fme_sram_tp256x32.v",
    "rtl/fme_sync.v",
    "rtl/fme_window_reader.v",
    "rtl/fme_window_writer.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 7.27, "target_ns": 7.27},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fme_tb",
    "files": ["tb/fme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config_update",
      "+test=masks",
      "+test=edges",
      "+test=idle",
      "+test=rate_1080p15",
      "+test=ring_reset +test_mode",
      "+test=sequence_wrap +replays=257"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fme_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/fme.sdc"]},
  "goal": {"figure": "bench_mb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
