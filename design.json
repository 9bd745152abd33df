{
  "top": "itp",
  "files": [
    "rtl/itp_reset_synchronizer.v",
    "rtl/itp_synchronizer.v",
    "rtl/itp_clock_gate.v",
    "rtl/itp_sram_64x256.v",
    "rtl/itp_sram_256x128.v",
    "rtl/itp_crossing_detector.v",
    "rtl/itp_recent_pages.v",
    "rtl/itp_crossing_queue.v",
    "rtl/itp_walk_context.v",
    "rtl/itp_l2_port.v",
    "rtl/itp_walk_cache.v",
    "rtl/itp_walk_cache_check.v",
    "rtl/itp_nested_tlb.v",
    "rtl/itp_nested_tlb_check.v",
    "rtl/itp_walk_pipeline.v",
    "rtl/itp_walk_limit_check.v",
    "rtl/itp_prefetch_tlb.v",
    "rtl/itp_fill_pipeline.v",
    "rtl/itp_registers.v",
    "rtl/itp.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "itp_tb",
    "files": ["model/itp_model.sv", "tb/itp_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=walks", "+test=aliases", "+test=redirect", "+test=invalidate", "+test=l2,limit", "+test=reset_clk", "+test=reset_pclk", "+test=reset_both", "+test=apb_back_to_back", "+test=walks +seed=2", "+test=reset_both +seed=4"]
  },
  "spec": "doc/plan.rst",
  "model": "model/itp_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_crossing_rate_permille", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
