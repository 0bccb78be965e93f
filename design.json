{
  "top": "nufenen_chip",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/period_timer.sv",
    "rtl/link_rx.sv",
    "rtl/spi_regs.sv",
    "rtl/mbist.sv",
    "rtl/init_clear.sv",
    "rtl/fault_ctrl.sv",
    "rtl/recip_seed.sv",
    "rtl/mac_lane.sv",
    "rtl/coil_assign.sv",
    "rtl/force_solver.sv",
    "rtl/adc_reader.sv",
    "rtl/current_loop.sv",
    "rtl/pwm_bank.sv",
    "rtl/ref_copy.sv",
    "rtl/scc_core.sv",
    "rtl/nufenen_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5106,
      "target_ns": 8.5106
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nufenen_chip_tb",
    "files": [
      "model/nufenen_model.sv",
      "tb/nufenen_chip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=link",
      "+test=drift",
      "+test=copy",
      "+test=sram",
      "+test=overcurrent",
      "+test=bist",
      "+test=latency",
      "+test=errors",
      "+test=registers",
      "+test=loop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nufenen_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/nufenen_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
