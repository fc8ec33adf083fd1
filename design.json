{
  "top": "kauai_dpd",
  "files": ["rtl/dpd_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk0", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk1", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk2", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "lane_clk3", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "obs_clk", "period_ns": 1.882353, "target_ns": 1.882353},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lane_rst_n0", "active": "low", "sync": false},
    {"port": "lane_rst_n1", "active": "low", "sync": false},
    {"port": "lane_rst_n2", "active": "low", "sync": false},
    {"port": "lane_rst_n3", "active": "low", "sync": false},
    {"port": "obs_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "kauai_dpd_tb",
    "files": ["tb/*.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=adapt", "+test=lms", "+test=align", "+test=reset_alone", "+test=reset_all +seed=3", "+test=reset_sweep", "+test=lane_reset_load", "+test=flags"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model.py",
  "macros": ["dpd_lane", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/kauai_dpd.mk", "sdc": ["constraints/kauai_dpd_func.sdc"]},
  "goal": {"figure": "bench_dac_codes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
