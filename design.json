{
  "top": "pfb_top",
  "files": [
    "rtl/common/pfb_pkg.sv",
    "rtl/common/pfb_clock_gate.sv",
    "rtl/common/pfb_crc16.sv",
    "rtl/common/pfb_reset_retime.sv",
    "rtl/common/pfb_reset_sync.sv",
    "rtl/common/pfb_secded_dec.sv",
    "rtl/common/pfb_secded_enc.sv",
    "rtl/common/pfb_sync.sv",
    "rtl/lane/pfb_checksum_energy.sv",
    "rtl/lane/pfb_coef_bank.sv",
    "rtl/lane/pfb_delay_line.sv",
    "rtl/lane/pfb_lane.sv",
    "rtl/lane/pfb_mac_pipe.sv",
    "rtl/lane/pfb_slot_control.sv",
    "rtl/top/pfb_branch_map.sv",
    "rtl/top/pfb_check_compare.sv",
    "rtl/top/pfb_energy_check.sv",
    "rtl/top/pfb_golden_store.sv",
    "rtl/top/pfb_register_file.sv",
    "rtl/top/pfb_reorder_buffer.sv",
    "rtl/top/pfb_ring_crossing.sv",
    "rtl/top/pfb_ring_ctrl.sv",
    "rtl/top/pfb_sample_fanout.sv",
    "rtl/top/pfb_scrubber.sv",
    "rtl/top/pfb_top.sv"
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
      "tests/pfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=mismatch",
      "+test=vote",
      "+test=energy",
      "+test=pause",
      "+test=backpressure +seed=3",
      "+test=ring",
      "+test=rollover",
      "+test=scrub +seed=4",
      "+test=row_write"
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
