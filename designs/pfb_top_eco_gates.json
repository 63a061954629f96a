{
  "top": "pfb_top",
  "files": [
    "build/pfb_top_eco/source/rtl/common/pfb_pkg.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_clock_gate.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_crc16.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_reset_retime.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_reset_sync.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_secded_dec.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_secded_enc.sv",
    "build/pfb_top_eco/source/rtl/common/pfb_sync.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_checksum_energy.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_coef_bank.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_delay_line.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_lane.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_mac_pipe.sv",
    "build/pfb_top_eco/source/rtl/lane/pfb_slot_control.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_branch_map.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_check_compare.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_energy_check.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_golden_store.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_register_file.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_reorder_buffer.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_ring_crossing.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_ring_ctrl.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_sample_fanout.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_scrubber.sv",
    "build/pfb_top_eco/source/rtl/top/pfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfb_tb",
    "files": [
      "build/pfb_top_eco/source/tests/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=row_write",
      "+test=scrub +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pfb_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfb_top.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
