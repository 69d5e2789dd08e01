{
  "top": "vychegda_rpt",
  "files": [
    "rtl/sync_bits.v",
    "rtl/reset_sync.v",
    "rtl/reset_release.v",
    "rtl/clock_gate.v",
    "rtl/sram_1p_256x32.v",
    "rtl/sram_1p_64x64.v",
    "rtl/sram_2p_256x32.v",
    "rtl/reset_gen.v",
    "rtl/rx_frontend.v",
    "rtl/packet_log.v",
    "rtl/pkt_capture.v",
    "rtl/delay_line.v",
    "rtl/pipe_bus.v",
    "rtl/rule_table.v",
    "rtl/kept_buffer.v",
    "rtl/audio_fifo.v",
    "rtl/host_store.v",
    "rtl/general_control_packet.v",
    "rtl/island_scheduler.v",
    "rtl/packet_assembler.v",
    "rtl/tmds_encoder.v",
    "rtl/tx_output.v",
    "rtl/tx_editor.v",
    "rtl/csr.v",
    "rtl/reg_if.v",
    "rtl/mbist.v",
    "rtl/vychegda_rpt.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.882,
      "target_ns": 5.882
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "VRPT_NUM_OUTPUTS=4"
  ],
  "bench": {
    "top": "vychegda_rpt_tb",
    "files": [
      "model/vrpt_model_pkg.sv",
      "tb/vychegda_rpt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "VRPT_NUM_OUTPUTS=4"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=bch",
      "+test=rules_host",
      "+test=audio",
      "+test=vblank",
      "+test=resets",
      "+test=regport",
      "+test=clkstop",
      "+test=bist +sram_fault=g_out[0].u_editor.u_kept",
      "+test=workload",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/vrpt_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_170.sdc"
    ]
  },
  "goal": {
    "figure": "latency_clocks",
    "claimed": 272
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
