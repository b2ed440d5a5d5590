{
  "top": "asc_top",
  "files": ["rtl/*.v"],
  "inc": [],
  "clocks": [
    {"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "asc_tb",
    "files": ["tb/cluster_pll_pkg.sv", "tb/asc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=odd", "+test=errors", "+test=axi_errors", "+test=config", "+test=abort",
                 "+test=stress", "+test=reset_hclk", "+test=reset_core", "+test=reset_port", "+test=latency", "+test=registers"]
  },
  "spec": "doc/spec.rst",
  "model": "model/asc_model.py",
  "macros": ["asc_slice", "cluster_pll", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/asc_top/config.mk", "sdc": ["constraints/asc_top.sdc"]},
  "goal": {"figure": "pass2_slots_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
