{
  "top": "swe_radon",
  "files": [
    "rtl/swe_pkg.sv",
    "rtl/swe_reset_sync.sv",
    "rtl/swe_clock_gate.sv",
    "rtl/swe_bank.sv",
    "rtl/swe_ingress.sv",
    "rtl/swe_addr_gen.sv",
    "rtl/swe_lane.sv",
    "rtl/swe_line_sum.sv",
    "rtl/swe_run_max.sv",
    "rtl/swe_peak.sv",
    "rtl/swe_egress.sv",
    "rtl/swe_radon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "swe_radon_tb",
    "files": [
      "tb/swe_radon_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=malformed +seed=1",
      "+test=malformed +seed=2",
      "+test=reset_in",
      "+test=reset_out",
      "+test=reset_min +seed=1",
      "+test=reset_min +seed=2",
      "+test=edges",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/swe_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/swe_radon.sdc"
    ]
  },
  "goal": {
    "figure": "bench_process_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
