{
  "top": "prec_slice",
  "files": [
    "rtl/common/prec_pkg.sv",
    "rtl/common/prec_clock_gate.sv",
    "rtl/common/prec_reset_sync.sv",
    "rtl/common/prec_sram_256x128.sv",
    "rtl/common/prec_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prec_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/prec_bench_pkg.sv",
      "tb/prec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codebook",
      "+test=wrap",
      "+test=dispatch",
      "+test=release",
      "+test=tables",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=vectors"
    ],
    "instance": "dut.u_slice_0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/prec_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.mk",
    "sdc": [
      "constraints/prec_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.211",
      "3GPP TS 38.214",
      "AMBA 3 AHB-Lite Protocol Specification"
    ]
  }
}
