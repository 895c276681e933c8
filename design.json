{
  "top": "cocoon",
  "files": [
    "rtl/cocoon_pkg.sv",
    "rtl/clock_buf.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/sync_reset_edge.sv",
    "rtl/sram_wrap.sv",
    "rtl/shift_phase.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress.sv",
    "rtl/whiten.sv",
    "rtl/detect.sv",
    "rtl/history.sv",
    "rtl/covariance.sv",
    "rtl/coef_update.sv",
    "rtl/match_engine.sv",
    "rtl/event_out.sv",
    "rtl/ring.sv",
    "rtl/host_access.sv",
    "rtl/bist_ctrl.sv",
    "rtl/bist_session.sv",
    "rtl/cocoon_core.sv",
    "rtl/cocoon.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "smp_clk", "period_ns": 130.2, "target_ns": 130.2},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "smp_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cocoon_tb",
    "files": ["tb/cocoon_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 32,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=host",
      "+test=update",
      "+test=resets_fifo",
      "+test=resets +seed=1",
      "+test=bist",
      "+test=shift",
      "+test=noise_cut"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cocoon_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_trigger_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
