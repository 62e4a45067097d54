{
  "top": "sennar_fhp",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.9412, "target_ns": 0.9412},
    {"port": "tx_clk", "period_ns": 2.0346, "target_ns": 2.0346},
    {"port": "rx_fclk0", "period_ns": 2.0346, "target_ns": 2.0346},
    {"port": "rx_fclk1", "period_ns": 2.0346, "target_ns": 2.0346},
    {"port": "rx_fclk2", "period_ns": 2.0346, "target_ns": 2.0346},
    {"port": "rx_fclk3", "period_ns": 2.0346, "target_ns": 2.0346}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sennar_fhp_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhp_ref_pkg.sv",
  "macros": ["fakeram7_2048x39", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/sennar_fhp_func.sdc"]},
  "goal": {"figure": "bench_ul_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
