{
  "top": "poyang_rf",
  "files": [
    "rtl/rf_sync.v",
    "rtl/rf_reset_sync.v",
    "rtl/rf_clock_gate.v",
    "rtl/rf_sram_64x256.v",
    "rtl/rf_issue.v",
    "rtl/rf_swap_tracker.v",
    "rtl/rf_bank_arbiter.v",
    "rtl/rf_bank.v",
    "rtl/rf_read_xbar.v",
    "rtl/rf_collector.v",
    "rtl/rf_dispatch.v",
    "rtl/rf_write_path.v",
    "rtl/rf_csr.v",
    "rtl/rf_cdc.v",
    "rtl/rf_core_regs.v",
    "rtl/poyang_rf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "poyang_rf_tb",
    "files": ["sim/fakeram7_64x256.v", "tb/poyang_rf_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=issue", "+test=loads", "+test=apb", "+test=reset", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=bind_order", "+test=reset_pending", "+test=reset_edge"]
  },
  "spec": "doc/interface.rst",
  "model": "model/rf_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_dispatch_rate_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
