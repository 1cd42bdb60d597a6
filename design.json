{
  "top": "iecc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/iso_clamp.sv",
    "rtl/reg_slice.sv",
    "rtl/prefix_adder.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv",
    "rtl/rf_64x64.sv",
    "rtl/ecc_encode.sv",
    "rtl/ecc_decode.sv",
    "rtl/ecc_remap.sv",
    "rtl/ecc_rdtrack.sv",
    "rtl/ecc_rsp.sv",
    "rtl/ecc_pairq.sv",
    "rtl/ecc_rmw.sv",
    "rtl/ecc_pcache.sv",
    "rtl/ecc_channel.sv",
    "rtl/ecc_mbist.sv",
    "rtl/iecc_ecc.sv",
    "rtl/shell_ports.sv",
    "rtl/shell_bypass.sv",
    "rtl/shell_cfg.sv",
    "rtl/shell_rsp.sv",
    "rtl/shell_guard.sv",
    "rtl/iecc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "pwr_ecc_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "iecc_tb",
    "files": [
      "tb/iecc_ref_pkg.sv",
      "tb/iecc_fabric.sv",
      "tb/iecc_dram.sv",
      "tb/iecc_scoreboard.sv",
      "tb/iecc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=wstream",
      "+test=mixed",
      "+test=hazards",
      "+test=errors",
      "+test=bypass",
      "+test=config",
      "+test=reset_ecc",
      "+test=reset_all",
      "+test=reset_both",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/iecc_model.py",
  "macros": [
    "iecc_ecc",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iecc/config.mk",
    "sdc": [
      "constraints/iecc_ecc_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast problem-size-independent parallel prefix circuits",
      "Analysis of H-Parallel Prefix Circuits with Dense Faulty Nodes"
    ]
  }
}
