{
  "top": "cid_top",
  "files": [
    "build/eco/src/rtl/cid_pkg.sv",
    "build/eco/src/rtl/cid_sync_bit.sv",
    "build/eco/src/rtl/cid_reset_sync.sv",
    "build/eco/src/rtl/cid_clock_gate.sv",
    "build/eco/src/rtl/cid_gray_sync.sv",
    "build/eco/src/rtl/cid_sram_2p_1024x32.sv",
    "build/eco/src/rtl/cid_rx_input.sv",
    "build/eco/src/rtl/cid_rx_framer.sv",
    "build/eco/src/rtl/cid_rx_hunt.sv",
    "build/eco/src/rtl/cid_rx_aligner.sv",
    "build/eco/src/rtl/cid_rx_descrambler.sv",
    "build/eco/src/rtl/cid_rx_bip.sv",
    "build/eco/src/rtl/cid_rx_confirm.sv",
    "build/eco/src/rtl/cid_rx.sv",
    "build/eco/src/rtl/cid_pi_frame.sv",
    "build/eco/src/rtl/cid_pi_pointer.sv",
    "build/eco/src/rtl/cid_pi_trace.sv",
    "build/eco/src/rtl/cid_pi_path.sv",
    "build/eco/src/rtl/cid_pi_otu.sv",
    "build/eco/src/rtl/cid_pi_au5.sv",
    "build/eco/src/rtl/cid_pointer_bank.sv",
    "build/eco/src/rtl/cid_event_acc.sv",
    "build/eco/src/rtl/cid_lane_events.sv",
    "build/eco/src/rtl/cid_lane_event_port.sv",
    "build/eco/src/rtl/cid_lane_regs.sv",
    "build/eco/src/rtl/cid_lane_regs_copy.sv",
    "build/eco/src/rtl/cid_lane_write.sv",
    "build/eco/src/rtl/cid_lane_read.sv",
    "build/eco/src/rtl/cid_lane.sv",
    "build/eco/src/rtl/cid_sram_1p_256x64.sv",
    "build/eco/src/rtl/cid_rate_gate.sv",
    "build/eco/src/rtl/cid_rate_meter.sv",
    "build/eco/src/rtl/cid_aligner.sv",
    "build/eco/src/rtl/cid_counter_engine.sv",
    "build/eco/src/rtl/cid_config_decoder.sv",
    "build/eco/src/rtl/cid_top_regs.sv",
    "build/eco/src/rtl/cid_top.sv"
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
      "build/eco/src/tb/cid_tb_pkg.sv",
      "build/eco/src/tb/cid_tb_client.sv",
      "build/eco/src/tb/cid_tb_host.sv",
      "build/eco/src/tb/cid_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco/src/tests/cases"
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
      "+test=j1_trace"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/cid_model.py",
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
