{
  "top": "ddc_channel",
  "files": [
    "rtl/ddc_pkg.sv",
    "rtl/ddc_sync.sv",
    "rtl/ddc_reset_sync.sv",
    "rtl/ddc_clock_gate.sv",
    "rtl/ddc_sram_256x64.sv",
    "rtl/ddc_sram_256x32.sv",
    "rtl/ddc_sincos_table.sv",
    "rtl/ddc_nco.sv",
    "rtl/ddc_mixer.sv",
    "rtl/ddc_cic.sv",
    "rtl/ddc_mac_lane.sv",
    "rtl/ddc_bank_arbiter.sv",
    "rtl/ddc_fir_bank.sv",
    "rtl/ddc_channel_bus.sv",
    "rtl/ddc_band_out.sv",
    "rtl/ddc_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_channel_tb",
    "files": [
      "tb/ddc_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=starve",
      "+test=fairness",
      "+test=overload1",
      "+test=stall +seed=3",
      "+test=reset",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ddc_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_busy_per_64",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
