{
  "top": "wimble_cli",
  "files": [
    "rtl/wimble_pkg.sv",
    "rtl/wimble_alignment.sv",
    "rtl/wimble_alignment_link.sv",
    "rtl/wimble_alignment_marking.sv",
    "rtl/wimble_cli.sv",
    "rtl/wimble_clock_gate.sv",
    "rtl/wimble_clock_mux2.sv",
    "rtl/wimble_covariance.sv",
    "rtl/wimble_covariance_accumulator.sv",
    "rtl/wimble_covariance_product.sv",
    "rtl/wimble_covariance_sum.sv",
    "rtl/wimble_estimator.sv",
    "rtl/wimble_estimator_divider.sv",
    "rtl/wimble_estimator_log8.sv",
    "rtl/wimble_estimator_multiplier.sv",
    "rtl/wimble_estimator_power.sv",
    "rtl/wimble_ingress.sv",
    "rtl/wimble_ingress_clock_select.sv",
    "rtl/wimble_ingress_control.sv",
    "rtl/wimble_ingress_fifo.sv",
    "rtl/wimble_ingress_phase.sv",
    "rtl/wimble_ingress_reader.sv",
    "rtl/wimble_ingress_writer.sv",
    "rtl/wimble_map.sv",
    "rtl/wimble_regs.sv",
    "rtl/wimble_report.sv",
    "rtl/wimble_reset_sync.sv",
    "rtl/wimble_sram_256x32.sv",
    "rtl/wimble_sram_512x32.sv",
    "rtl/wimble_sync.sv",
    "rtl/wimble_tracker.sv",
    "rtl/wimble_tracker_acs.sv",
    "rtl/wimble_tracker_branch.sv",
    "rtl/wimble_tracker_slots.sv",
    "rtl/wimble_tracker_tables.sv",
    "rtl/wimble_tracker_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_w",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_n",
      "period_ns": 21.701,
      "target_ns": 21.701
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "ahb_hresetn",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wimble_cli_tb",
    "files": [
      "tb/wimble_tb_pkg.sv",
      "tb/wimble_cli_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mode_n",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=restart",
      "+test=ssb_sweep",
      "+test=interferer",
      "+test=slot_loss",
      "+test=stress",
      "+test=tracker",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wimble_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_w.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
