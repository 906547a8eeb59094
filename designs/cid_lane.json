{
  "top": "cid_lane",
  "files": [
    "rtl/cid_pkg.sv",
    "rtl/cid_sync_bit.sv",
    "rtl/cid_reset_sync.sv",
    "rtl/cid_clock_gate.sv",
    "rtl/cid_gray_sync.sv",
    "rtl/cid_sram_2p_1024x32.sv",
    "rtl/cid_rx_input.sv",
    "rtl/cid_rx_framer.sv",
    "rtl/cid_rx_hunt.sv",
    "rtl/cid_rx_aligner.sv",
    "rtl/cid_rx_descrambler.sv",
    "rtl/cid_rx_bip.sv",
    "rtl/cid_rx_confirm.sv",
    "rtl/cid_rx.sv",
    "rtl/cid_pi_frame.sv",
    "rtl/cid_pi_pointer.sv",
    "rtl/cid_pi_trace.sv",
    "rtl/cid_pi_path.sv",
    "rtl/cid_pi_otu.sv",
    "rtl/cid_pi_au5.sv",
    "rtl/cid_pointer_bank.sv",
    "rtl/cid_event_acc.sv",
    "rtl/cid_lane_events.sv",
    "rtl/cid_lane_event_port.sv",
    "rtl/cid_lane_regs.sv",
    "rtl/cid_lane_regs_copy.sv",
    "rtl/cid_lane_write.sv",
    "rtl/cid_lane_read.sv",
    "rtl/cid_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "rclk",
      "period_ns": 12.003,
      "target_ns": 12.003
    }
  ],
  "reset": {
    "port": "cclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cid_lane_tb",
    "files": [
      "tb/cid_tb_pkg.sv",
      "tb/cid_tb_client.sv",
      "tb/cid_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stm16_types",
      "+test=stm4_types",
      "+test=otu",
      "+test=miss_limit",
      "+test=miss_leave",
      "+test=copy_miss",
      "+test=stm1_j1",
      "+test=pointer",
      "+test=false_lock",
      "+test=resets",
      "+test=scan_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cid_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}