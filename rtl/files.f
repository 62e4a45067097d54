rtl/fhp_pkg.sv
rtl/fhp_sync2.sv
rtl/fhp_reset_sync.sv
rtl/fhp_clock_gate.sv
rtl/fhp_cdc_link.sv
rtl/fhp_cdc_fifo.sv
rtl/fhp_pulse_sync.sv
rtl/fhp_sram_2048x39.sv
rtl/fhp_sram_256x64.sv
rtl/fhp_rx_lane.sv
rtl/fhp_tx_ddr_out.sv
rtl/fhp_tx_lane.sv
rtl/fhp_symtime.sv
rtl/fhp_ul_compress.sv
rtl/fhp_ul_packetizer.sv
rtl/fhp_ul_framebuf.sv
rtl/fhp_dl_classify.sv
rtl/fhp_dl_parser.sv
rtl/fhp_reorder_buf.sv
rtl/fhp_playout.sv
rtl/fhp_downlink.sv
rtl/fhp_regs.sv
rtl/fhp_counters.sv
rtl/sennar_fhp.sv
