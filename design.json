{
  "top": "vlane",
  "files": [
    "rtl/vl_clock_gate.sv",
    "rtl/vl_sram_128x64.sv",
    "rtl/vl_sram_64x64.sv",
    "rtl/vl_reset.sv",
    "rtl/vl_issue.sv",
    "rtl/vl_select.sv",
    "rtl/vl_vrf_bank.sv",
    "rtl/vl_vrf.sv",
    "rtl/vl_xbar.sv",
    "rtl/vl_alu.sv",
    "rtl/vl_fma_f1.sv",
    "rtl/vl_fma_f2.sv",
    "rtl/vl_fma_f3.sv",
    "rtl/vl_fma_f4.sv",
    "rtl/vl_fma_f5.sv",
    "rtl/vl_fma_f6.sv",
    "rtl/vl_fma.sv",
    "rtl/vl_pipe.sv",
    "rtl/vl_wb.sv",
    "rtl/vl_mem.sv",
    "rtl/vl_rstack.sv",
    "rtl/vl_csr.sv",
    "rtl/vl_axi.sv",
    "rtl/vlane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "axi_clk", "period_ns": 1.356, "target_ns": 1.356}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vlane_tb",
    "files": ["model/vl_model_pkg.sv", "tb/vlane_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=fma", "+test=alu", "+test=masks", "+test=latency", "+test=mem +seed=3",
                 "+test=memrate", "+test=branch", "+test=axi", "+test=reset +seed=5", "+test=random +seed=7"]
  },
  "spec": "doc/spec.rst",
  "model": "model/vl_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_full_issue_cycles", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
