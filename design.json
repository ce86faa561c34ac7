{
  "top": "fce",
  "files": ["rtl/fce_pkg.sv", "rtl/fce.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram_256x128", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/fce_func.sdc", "constraints/fce_shift.sdc"]},
  "goal": {"figure": "bench_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
