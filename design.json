{
  "top": "crp_top",
  "files": [
    "rtl/crp_clock_gate.sv",
    "rtl/crp_sync.sv",
    "rtl/crp_reset_sync.sv",
    "rtl/crp_sram_bank.sv",
    "rtl/crp_slice_in.sv",
    "rtl/crp_pattern.sv",
    "rtl/crp_encoder.sv",
    "rtl/crp_staging.sv",
    "rtl/crp_header_queue.sv",
    "rtl/crp_lock.sv",
    "rtl/crp_packer.sv",
    "rtl/crp_partition.sv",
    "rtl/crp_reset_ctrl.sv",
    "rtl/crp_port_arbiter.sv",
    "rtl/crp_credit.sv",
    "rtl/crp_xbar.sv",
    "rtl/crp_regs.sv",
    "rtl/crp_reg_port.sv",
    "rtl/crp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crp_top_tb",
    "files": [
      "tb/crp_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=rate",
      "+test=latency",
      "+test=raw",
      "+test=maxflits",
      "+test=contention",
      "+test=credits",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=disable",
      "+test=registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/crp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "crp_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/crp_top.tcl",
    "sdc": [
      "constraints/crp_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sector_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Continuous-Flow Mixed-Radix Dynamically-Configurable FFT Processor, sections 2.2 and 3.4"
    ]
  }
}
