{
  "top": "das_fiber",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_512x64.sv",
    "build/eco1/src/rtl/fiber_input.sv",
    "build/eco1/src/rtl/gauge_delay.sv",
    "build/eco1/src/rtl/conj_product.sv",
    "build/eco1/src/rtl/spatial_avg.sv",
    "build/eco1/src/rtl/cordic_atan.sv",
    "build/eco1/src/rtl/phase_engine.sv",
    "build/eco1/src/rtl/fiber_output.sv",
    "build/eco1/src/rtl/ring_node.sv",
    "build/eco1/src/rtl/fiber_regs.sv",
    "build/eco1/src/rtl/das_fiber.sv"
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
      "build/eco1/src/rtl/sample_register.sv",
      "build/eco1/src/rtl/ref_subtract.sv",
      "build/eco1/src/rtl/top_regs.sv",
      "build/eco1/src/rtl/das_top.sv",
      "build/eco1/src/tb/das_top_tb.sv"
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
      "+test=ring,test_mode,frame_error"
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
