{
  "top": "das_fiber",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/fiber_input.sv",
    "rtl/gauge_delay.sv",
    "rtl/conj_product.sv",
    "rtl/spatial_avg.sv",
    "rtl/cordic_atan.sv",
    "rtl/phase_engine.sv",
    "rtl/fiber_output.sv",
    "rtl/ring_node.sv",
    "rtl/fiber_regs.sv",
    "rtl/das_fiber.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "das_top_tb",
    "files": [
      "rtl/sample_register.sv",
      "rtl/ref_subtract.sv",
      "rtl/top_regs.sv",
      "rtl/das_top.sv",
      "tb/das_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_fiber0",
    "plusargs": [
      "+case=workload",
      "+case=average",
      "+case=gauge",
      "+case=gaps",
      "+case=back_to_back",
      "+case=short_pulse",
      "+case=priming",
      "+case=reference",
      "+case=core_reset",
      "+case=ring_reset",
      "+case=config_midpulse",
      "+test=ring,test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fiber/settings.tcl",
    "sdc": [
      "constraints/das_fiber.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fiber_channels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
