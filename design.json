{
  "top": "jibe_dem",
  "files": [
    "rtl/fir_coefficients_pkg.sv",
    "rtl/carrier_position_rom.sv",
    "rtl/carrier_random_rom.sv",
    "rtl/carrier_mapper.sv",
    "rtl/prbs_init_rom.sv",
    "rtl/bin_capture.sv",
    "rtl/sync_cell.sv",
    "rtl/bin_fifo.sv",
    "rtl/carrier_budget_check.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/ddr_out.sv",
    "rtl/clock_gate.sv",
    "rtl/di_arbiter.sv",
    "rtl/di_pointers.sv",
    "rtl/di_bank_port.sv",
    "rtl/din_capture.sv",
    "rtl/equalizer.sv",
    "rtl/fir_coefficients.sv",
    "rtl/freq_interp.sv",
    "rtl/eq_core.sv",
    "rtl/out_formatter.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_supply.sv",
    "rtl/pad_tristate.sv",
    "rtl/phase_search.sv",
    "rtl/pilot_path.sv",
    "rtl/regs.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_2048x64.sv",
    "rtl/symbol_bank.sv",
    "rtl/time_deint.sv",
    "rtl/jibe_dem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.764,
      "target_ns": 11.764
    },
    {
      "port": "din_clk",
      "period_ns": 23.529,
      "target_ns": 23.529
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jibe_dem_tb",
    "files": [
      "tb/din_driver.sv",
      "tb/spi_master.sv",
      "tb/dout_monitor.sv",
      "tb/jibe_dem_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=stream +case=workload +din_ppm=200 +figure",
      "+test=stream +case=edges_mode1",
      "+test=stream +case=edges_mode2",
      "+test=stream +case=slow_input +din_ppm=-200",
      "+test=stream +case=deep_mode3",
      "+test=stream +case=deep_mode12",
      "+test=stream +case=pilots_mode1",
      "+test=stream +case=abort_mode1",
      "+test=reset +case=short_mode1 +symbols=12",
      "+test=sweep",
      "+test=spi +case=short_mode1 +symbols=12",
      "+test=framing +case=short_mode1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jibe_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_2048x64_c2_bm_bist",
    "eq_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jibe_dem/jibe_dem.mk",
    "sdc": [
      "flow/constraints/jibe_dem_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
