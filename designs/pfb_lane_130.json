{
  "top": "pfb_lane",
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
    "rtl/lane/pfb_slot_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pfb_lane_tb",
    "files": [
      "tests/lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 1,
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=ecc_line",
      "+test=ecc_bank",
      "+test=energy",
      "+test=inject",
      "+test=resets_61",
      "+test=resets_62",
      "+test=random_71",
      "+test=random_72",
      "+test=hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfb_lane.func.sdc"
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
