{
  "top": "iag_top",
  "files": [
    "build/grade/src/rtl/iag_pkg.sv",
    "build/grade/src/rtl/iag_sync.sv",
    "build/grade/src/rtl/iag_clock_gate.sv",
    "build/grade/src/rtl/iag_clock_mux.sv",
    "build/grade/src/rtl/iag_sram_64x64_2p.sv",
    "build/grade/src/rtl/iag_sram_256x64.sv",
    "build/grade/src/rtl/iag_sram_256x32.sv",
    "build/grade/src/rtl/iag_clk_rst.sv",
    "build/grade/src/rtl/iag_sampler.sv",
    "build/grade/src/rtl/iag_scanner.sv",
    "build/grade/src/rtl/iag_status_bank.sv",
    "build/grade/src/rtl/iag_dispatch.sv",
    "build/grade/src/rtl/iag_cfg_link.sv",
    "build/grade/src/rtl/iag_router.sv",
    "build/grade/src/rtl/iag_defer_queue.sv",
    "build/grade/src/rtl/iag_msg_fifo.sv",
    "build/grade/src/rtl/iag_axi_wr.sv",
    "build/grade/src/rtl/iag_aon_if.sv",
    "build/grade/src/rtl/iag_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_aon",
      "period_ns": 52.0833,
      "target_ns": 52.0833
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_aon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iag_tb",
    "files": [
      "build/grade/src/tb/iag_ref_model.sv",
      "build/grade/src/tb/iag_axi_slave.sv",
      "build/grade/src/tb/iag_cfg_driver.sv",
      "build/grade/src/tb/iag_pmc_model.sv",
      "build/grade/src/tb/iag_line_driver.sv",
      "build/grade/src/tb/iag_tb.sv"
    ],
    "inc": [
      "build/grade/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=burst +seed=3",
      "+test=order +seed=4",
      "+test=config:repairs +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_aon +seed=7",
      "+test=collapse +seed=8",
      "+test=chatter +seed=9",
      "+test=one_group +seed=10",
      "+test=random +seed=11 +rounds=2",
      "+test=prot +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/grade/src/tb/iag_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/iag_1g/setup.tcl",
    "sdc": [
      "constraints/iag_1g_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_axi_msgs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
