{
  "top": "freesia_ralt",
  "files": [
    "rtl/ralt_clock_gate.sv",
    "rtl/ralt_sync.sv",
    "rtl/ralt_reset_sync.sv",
    "rtl/ralt_clock_mux.sv",
    "rtl/ralt_scan_out.sv",
    "rtl/ralt_sram.sv",
    "rtl/ralt_capture.sv",
    "rtl/ralt_sample_fifo.sv",
    "rtl/ralt_offset.sv",
    "rtl/ralt_replica.sv",
    "rtl/ralt_code_tx.sv",
    "rtl/ralt_corr_lane.sv",
    "rtl/ralt_corr_bank.sv",
    "rtl/ralt_square.sv",
    "rtl/ralt_profile_pair.sv",
    "rtl/ralt_profile.sv",
    "rtl/ralt_detector.sv",
    "rtl/ralt_track.sv",
    "rtl/ralt_gain.sv",
    "rtl/ralt_sequencer.sv",
    "rtl/ralt_spi.sv",
    "rtl/ralt_regs.sv",
    "rtl/ralt_core.sv",
    "rtl/freesia_ralt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adc_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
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
    "top": "freesia_ralt_tb",
    "files": [
      "tb/freesia_ralt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=profile",
      "+test=workload",
      "+test=track",
      "+test=lock",
      "+test=lock_loss",
      "+test=sweeps",
      "+test=research",
      "+test=reset_traffic",
      "+test=reset_sweep",
      "+test=spi_regs",
      "+test=fifo_slip",
      "+test=freeze_swap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ralt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings/common.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}