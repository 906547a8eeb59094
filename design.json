{
  "top": "cid_top",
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
    "rtl/cid_lane.sv",
    "rtl/cid_sram_1p_256x64.sv",
    "rtl/cid_rate_gate.sv",
    "rtl/cid_rate_meter.sv",
    "rtl/cid_aligner.sv",
    "rtl/cid_counter_engine.sv",
    "rtl/cid_config_decoder.sv",
    "rtl/cid_top_regs.sv",
    "rtl/cid_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cclk",
      "period_ns": 8.573,
      "target_ns": 8.573
    },
    {
      "port": "rclk0",
      "period_ns": 12.003,
      "target_ns": 12.003
    },
    {
      "port": "rclk1",
      "period_ns": 12.003,
      "target_ns": 12.003
    },
    {
      "port": "rclk2",
      "period_ns": 12.003,
      "target_ns": 12.003
    },
    {
      "port": "rclk3",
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
      "port": "rclk0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cid_tb",
    "files": [
      "tb/cid_tb_pkg.sv",
      "tb/cid_tb_client.sv",
      "tb/cid_tb_host.sv",
      "tb/cid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=types",
      "+test=stm1_rate",
      "+test=resets_rclk",
      "+test=reset_cclk",
      "+test=group_otu",
      "+test=miss_limit",
      "+test=group_stm16",
      "+test=false_slow",
      "+test=pointer",
      "+test=j1_trace",
      "+test=join_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cid_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "cid_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": null,
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}