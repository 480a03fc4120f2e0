{
  "top": "l2c_bank",
  "files": ["rtl/l2c_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.937, "target_ns": 0.937},
    {"port": "pclk", "period_ns": 5.0,   "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "l2c_bank_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": null,
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/l2c_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_hit_bytes_per_cycle", "claimed": 64.0},
  "lineage": {"kind": "own", "documents": []}
}
