{
  "top": "rie_top",
  "files": [
    "rtl/rie_sync.sv",
    "rtl/rie_reset_sync.sv",
    "rtl/rie_clock_gate.sv",
    "rtl/rie_sram_2p_256x32.sv",
    "rtl/rie_sram_1p_512x64.sv",
    "rtl/rie_async_fifo.sv",
    "rtl/rie_band_in.sv",
    "rtl/rie_config.sv",
    "rtl/rie_band_decoder_runs.sv",
    "rtl/rie_band_decoder_packbits.sv",
    "rtl/rie_band_decoder.sv",
    "rtl/rie_column_lane.sv",
    "rtl/rie_lane_array.sv",
    "rtl/rie_compactor.sv",
    "rtl/rie_staging.sv",
    "rtl/rie_drain.sv",
    "rtl/rie_axi_master.sv",
    "rtl/rie_merge_source.sv",
    "rtl/rie_merge_writer.sv",
    "rtl/rie_merge.sv",
    "rtl/rie_packbits_encoder.sv",
    "rtl/rie_sheet_out.sv",
    "rtl/rie_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_fabric",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rie_tb",
    "files": [
      "tb/rie_tb_axi_monitor.sv",
      "tb/rie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=narrow",
      "+test=wstall",
      "+test=multipass",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_sheet",
      "+test=errors",
      "+test=tall",
      "+test=packbits",
      "+test=random",
      "+test=positions"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rie_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rie_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "rotate_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
