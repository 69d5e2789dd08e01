rtl/sync_bits.v
rtl/reset_sync.v
rtl/reset_release.v
rtl/clock_gate.v
rtl/sram_1p_256x32.v
rtl/sram_1p_64x64.v
rtl/sram_2p_256x32.v
rtl/reset_gen.v
rtl/rx_frontend.v
rtl/packet_log.v
rtl/pkt_capture.v
rtl/delay_line.v
rtl/pipe_bus.v
rtl/rule_table.v
rtl/kept_buffer.v
rtl/audio_fifo.v
rtl/host_store.v
rtl/general_control_packet.v
rtl/island_scheduler.v
rtl/packet_assembler.v
rtl/tmds_encoder.v
rtl/tx_output.v
rtl/tx_editor.v
rtl/csr.v
rtl/reg_if.v
rtl/mbist.v
rtl/vychegda_rpt.v
