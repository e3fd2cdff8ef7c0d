{
  "top": "blc",
  "files": [
    "rtl/blc_async_fifo.sv",
    "rtl/blc_averager.sv",
    "rtl/blc_backward_pass.sv",
    "rtl/blc_clock_gate.sv",
    "rtl/blc_clock_mux.sv",
    "rtl/blc_clock_or.sv",
    "rtl/blc_clock_switch.sv",
    "rtl/blc_complex_multiplier.sv",
    "rtl/blc_core.sv",
    "rtl/blc_core_control.sv",
    "rtl/blc_egress.sv",
    "rtl/blc_forward_pass.sv",
    "rtl/blc_ingress.sv",
    "rtl/blc_lowpass.sv",
    "rtl/blc_pulse_sync.sv",
    "rtl/blc_reset_sync.sv",
    "rtl/blc_ring_client.sv",
    "rtl/blc_settings.sv",
    "rtl/blc_sram_512x16.sv",
    "rtl/blc_sram_512x32.sv",
    "rtl/blc_sram_512x64.sv",
    "rtl/blc_status_sync.sv",
    "rtl/blc_sync.sv",
    "rtl/blc_table_reader.sv",
    "rtl/blc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_a",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ref_b",
      "period_ns": 11.363,
      "target_ns": 11.363
    },
    {
      "port": "bin_clk",
      "period_ns": 17.391,
      "target_ns": 17.391
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bin_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blc_tb",
    "files": [
      "tb/blc_tb_pkg.sv",
      "tb/blc_tb_ring_monitor.sv",
      "tb/blc_tb_corr_checker.sv",
      "tb/blc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload_a +seed=1",
      "+test=workload_b +seed=2",
      "+test=min_n +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_bin +seed=5",
      "+test=reset_ring +seed=6",
      "+test=resets_together +seed=7",
      "+test=ring_traffic +seed=8",
      "+test=bin_count_change +seed=9",
      "+test=settings_in_passes +seed=10",
      "+test=power_up_tables +seed=11 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=mode_switch +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/blc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/blc_func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_bin_a",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BLC block specification",
      "BLC block interface specification"
    ]
  }
}
