{
  "top": "fme",
  "files": [
    "build/fme_eco2/src/rtl/fme.v",
    "build/fme_eco2/src/rtl/fme_aligner.v",
    "build/fme_eco2/src/rtl/fme_candidates.v",
    "build/fme_eco2/src/rtl/fme_clock_gate.v",
    "build/fme_eco2/src/rtl/fme_compare.v",
    "build/fme_eco2/src/rtl/fme_config_ring.v",
    "build/fme_eco2/src/rtl/fme_current_writer.v",
    "build/fme_eco2/src/rtl/fme_descriptor.v",
    "build/fme_eco2/src/rtl/fme_interpolator.v",
    "build/fme_eco2/src/rtl/fme_mode_decision.v",
    "build/fme_eco2/src/rtl/fme_prediction_out.v",
    "build/fme_eco2/src/rtl/fme_predictor.v",
    "build/fme_eco2/src/rtl/fme_rate_cost.v",
    "build/fme_eco2/src/rtl/fme_reset_sync.v",
    "build/fme_eco2/src/rtl/fme_result.v",
    "build/fme_eco2/src/rtl/fme_satd.v",
    "build/fme_eco2/src/rtl/fme_sequencer.v",
    "build/fme_eco2/src/rtl/fme_skid_out.v",
    "build/fme_eco2/src/rtl/fme_sram_sp256x64.v",
    "build/fme_eco2/src/rtl/fme_sram_tp256x32.v",
    "build/fme_eco2/src/rtl/fme_sync.v",
    "build/fme_eco2/src/rtl/fme_window_reader.v",
    "build/fme_eco2/src/rtl/fme_window_writer.v"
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
    "files": ["build/fme_eco2/src/tb/fme_tb.sv"],
    "inc": [],
    "data": ["build/fme_eco2/src/tests/cases"],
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
      "+test=sequence_wrap +replays=514 +restarts=255,512"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/fme_eco2/src/model/fme_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/fme.sdc"]},
  "goal": {"figure": "bench_mb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
