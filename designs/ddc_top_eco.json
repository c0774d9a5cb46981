{
  "top": "ddc_top",
  "files": [
    "build/eco/rtl/ddc_pkg.sv",
    "build/eco/rtl/ddc_sync.sv",
    "build/eco/rtl/ddc_reset_sync.sv",
    "build/eco/rtl/ddc_clock_gate.sv",
    "build/eco/rtl/ddc_sram_256x64.sv",
    "build/eco/rtl/ddc_sram_256x32.sv",
    "build/eco/rtl/ddc_sincos_table.sv",
    "build/eco/rtl/ddc_nco.sv",
    "build/eco/rtl/ddc_mixer.sv",
    "build/eco/rtl/ddc_cic.sv",
    "build/eco/rtl/ddc_mac_lane.sv",
    "build/eco/rtl/ddc_bank_arbiter.sv",
    "build/eco/rtl/ddc_fir_bank.sv",
    "build/eco/rtl/ddc_channel_bus.sv",
    "build/eco/rtl/ddc_band_out.sv",
    "build/eco/rtl/ddc_channel.sv",
    "build/eco/rtl/ddc_sram_512x64.sv",
    "build/eco/rtl/ddc_seq_if.sv",
    "build/eco/rtl/ddc_broadcast.sv",
    "build/eco/rtl/ddc_bus_copy.sv",
    "build/eco/rtl/ddc_timestamp.sv",
    "build/eco/rtl/ddc_reg_port.sv",
    "build/eco/rtl/ddc_reg_file.sv",
    "build/eco/rtl/ddc_stream_arbiter.sv",
    "build/eco/rtl/ddc_packer.sv",
    "build/eco/rtl/ddc_out_fifo.sv",
    "build/eco/rtl/ddc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddc_top_tb",
    "files": [
      "build/eco/tb/ddc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tests/cases",
      "+test=timing +cases=build/eco/tests/cases",
      "+test=starve +cases=build/eco/tests/cases",
      "+test=config +overrange +cases=build/eco/tests/cases",
      "+test=command +cases=build/eco/tests/cases",
      "+test=saturate +overrange +cases=build/eco/tests/cases",
      "+test=reset_sample +cases=build/eco/tests/cases",
      "+test=reset_register +cases=build/eco/tests/cases",
      "+test=reset_sweep +cases=build/eco/tests/cases",
      "+test=reset_register +seed=5 +cases=build/eco/tests/cases",
      "+test=reset_sweep +seed=9 +cases=build/eco/tests/cases",
      "+test=measure +cases=build/eco/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/ddc_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ddc_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ddc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_busy_per_64",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ]
}
