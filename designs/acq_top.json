{
  "top": "acq_top",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/corr_wipe.sv",
    "rtl/corr_code.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_energy.sv",
    "rtl/corr_peak.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_clock_reset.sv",
    "rtl/acq_rx_capture.sv",
    "rtl/acq_rx_fifo.sv",
    "rtl/acq_capture_banks.sv",
    "rtl/acq_residual.sv",
    "rtl/acq_broadcast.sv",
    "rtl/acq_cancel.sv",
    "rtl/acq_sequencer.sv",
    "rtl/acq_cmd_decoder.sv",
    "rtl/acq_result_port.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_fclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=edges +seed=2",
      "+test=bursts",
      "+test=bursts +seed=2",
      "+test=collisions",
      "+test=collisions +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=rxphase",
      "+test=bank_order",
      "+test=lanes"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "acq_corr"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_search_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}