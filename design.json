{
  "top": "rse",
  "files": [
    "rtl/rse_sync.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_sram_128x64.sv",
    "rtl/rse_sram_64x64.sv",
    "rtl/rse_hash.sv",
    "rtl/rse_input_stage.sv",
    "rtl/rse_merge.sv",
    "rtl/rse_window.sv",
    "rtl/rse_bloom_partition.sv",
    "rtl/rse_bloom_array.sv",
    "rtl/rse_filter_test.sv",
    "rtl/rse_epoch.sv",
    "rtl/rse_report.sv",
    "rtl/rse_report_fifo.sv",
    "rtl/rse_counters.sv",
    "rtl/rse_cdc.sv",
    "rtl/rse_ahb_regs.sv",
    "rtl/rse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=epoch",
      "+test=merge",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=crossing_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse_setup.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "events_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dynamic hardware plugins: exploiting reconfigurable hardware for high-performance programmable routers",
      "A Stream-based Reconfigurable Router Prototype",
      "Towards Evolvable IP Cores for FPGAs"
    ]
  }
}
