{
  "top": "iecc",
  "files": [],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "pwr_ecc_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "iecc_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/iecc/config.mk", "sdc": ["constraints/iecc_ecc_on.sdc"]},
  "goal": {"figure": "bench_read_sectors_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Fast problem-size-independent parallel prefix circuits", "Analysis of H-Parallel Prefix Circuits with Dense Faulty Nodes"]}
}
