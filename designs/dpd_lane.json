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
    "top": "kauai_dpd_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=adapt", "+test=lms", "+test=align", "+test=reset_alone", "+test=reset_all +seed=3", "+test=reset_sweep", "+test=lane_reset_load", "+test=flags"],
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
