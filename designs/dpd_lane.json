{
  "top": "dpd_lane",
  "files": ["rtl/dpd_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk", "period_ns": 0.941176, "target_ns": 0.941176}
  ],
  "reset": {"port": "lane_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "dpd_lane_tb",
    "files": ["rtl/dpd_pkg.sv", "tb/dpd_golden_pkg.sv", "tb/lane/lane_model_pkg.sv", "tb/lane/dpd_lane_tb.sv"],
    "inc": ["tb/lane"],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": ["+test=workload", "+test=loads", "+test=gaps", "+test=lane_reset", "+test=core_reset", "+test=both_resets", "+test=reset_load", "+test=overflow", "+test=underflow", "+test=capture", "+test=random +seed=1", "+test=random +seed=2"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dpd_lane.mk", "sdc": ["constraints/dpd_lane_func.sdc"]},
  "goal": {"figure": "bench_dac_codes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
