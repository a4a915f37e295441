{
  "top": "feed_arbiter",
  "files": [
    "rtl/sram_128x64_2p.v",
    "rtl/sram_256x64_1p.v",
    "rtl/sram_64x64_2c.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/crossing_reset.v",
    "rtl/gf_mul.v",
    "rtl/gf_inv.v",
    "rtl/occ.v",
    "rtl/rx_port.v",
    "rtl/radio_ingress.v",
    "rtl/block_tracker.v",
    "rtl/syndrome_accumulator.v",
    "rtl/erasure_solver.v",
    "rtl/block_buffer.v",
    "rtl/merger_channel_map.v",
    "rtl/merger_bitmap.v",
    "rtl/merger_fiber_copy.v",
    "rtl/merger_radio_queue.v",
    "rtl/merger_rebuilt_queue.v",
    "rtl/merger_bank_copy.v",
    "rtl/merger.v",
    "rtl/egress.v",
    "rtl/event_counters.v",
    "rtl/ahb_regs.v",
    "rtl/feed_arbiter.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.853, "target_ns": 0.853},
    {"port": "clk_dec", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_rxa", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "clk_rxb", "period_ns": 2.56, "target_ns": 2.56},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_dec_n", "active": "low", "sync": false},
    {"port": "rst_rxa_n", "active": "low", "sync": false},
    {"port": "rst_rxb_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "feed_arbiter_tb",
    "files": ["tb/feed_arbiter_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=short_fiber",
      "+test=reset_core",
      "+test=reset_dec",
      "+test=reset_rxa",
      "+test=reset_rxb",
      "+test=ahb",
      "+test=blocks",
      "+test=review",
      "+test=window",
      "+test=credits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/feed_arbiter_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/feed_arbiter/settings.tcl", "sdc": ["constraints/feed_arbiter_func.sdc", "constraints/feed_arbiter_shift.sdc", "constraints/feed_arbiter_capture.sdc"]},
  "goal": {"figure": "bench_rebuild_latency_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
