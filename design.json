{
  "top": "sre",
  "files": [
    "rtl/sre_pkg.sv",
    "rtl/sre_resize_pkg.sv",
    "rtl/sre.sv",
    "rtl/sre_back.sv",
    "rtl/sre_block_store.sv",
    "rtl/sre_clock_gate.sv",
    "rtl/sre_ctrl.sv",
    "rtl/sre_dequant.sv",
    "rtl/sre_fill_writer.sv",
    "rtl/sre_front.sv",
    "rtl/sre_gated_register.sv",
    "rtl/sre_huff_dec.sv",
    "rtl/sre_huff_enc.sv",
    "rtl/sre_huff_match.sv",
    "rtl/sre_mac_lane.sv",
    "rtl/sre_out_band.sv",
    "rtl/sre_packer.sv",
    "rtl/sre_pulse_toggle.sv",
    "rtl/sre_read_seq.sv",
    "rtl/sre_regfile.sv",
    "rtl/sre_requant.sv",
    "rtl/sre_reset_level.sv",
    "rtl/sre_reset_sync.sv",
    "rtl/sre_resizer.sv",
    "rtl/sre_rotator.sv",
    "rtl/sre_sram_256x32.sv",
    "rtl/sre_sram_256x64.sv",
    "rtl/sre_sram_512x16.sv",
    "rtl/sre_sram_512x32.sv",
    "rtl/sre_sram_512x64.sv",
    "rtl/sre_stream_in.sv",
    "rtl/sre_tie_low.sv",
    "rtl/sre_tile_buf.sv",
    "rtl/sre_transform.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "axil_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sre_tb",
    "files": [
      "tb/sre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 85,
    "plusargs": [
      "+test=workload",
      "+test=resize",
      "+test=scales",
      "+test=held",
      "+test=codes",
      "+test=malformed",
      "+test=races",
      "+test=resets",
      "+test=slots",
      "+test=pauses"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sre_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sre_func.sdc",
      "constraints/sre_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
