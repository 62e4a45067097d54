// O-RAN 7.2x fronthaul U-plane packetizer and reorder engine.
module sennar_fhp #(
  parameter int EPC = 2,
  parameter int SCAN_CHAINS = 16,
  // Crossing FIFO depths from the plan's derivation (receive 12 entries needed, transmit 7), and whether the
  // transmit storage is written through clock gates as the receive storage is.
  parameter int RX_FIFO_DEPTH = 16,
  parameter int TX_FIFO_DEPTH = 16,
  parameter bit TX_FIFO_GATED = 1'b1,
  localparam int TX_FREE_BITS = $clog2(TX_FIFO_DEPTH) + 1
) (
  // CLOCKS AND RESETS
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   tx_clk,
  input  logic                   tx_rst_n,
  input  logic                   rx_fclk0,
  input  logic                   rx_fclk1,
  input  logic                   rx_fclk2,
  input  logic                   rx_fclk3,
  input  logic                   rx_rst_n0,
  input  logic                   rx_rst_n1,
  input  logic                   rx_rst_n2,
  input  logic                   rx_rst_n3,

  // RECEIVE LANES
  input  logic [3:0]             rx_d0,
  input  logic [3:0]             rx_d1,
  input  logic [3:0]             rx_d2,
  input  logic [3:0]             rx_d3,
  input  logic                   rx_frm0,
  input  logic                   rx_frm1,
  input  logic                   rx_frm2,
  input  logic                   rx_frm3,

  // TRANSMIT LANES
  output logic                   tx_fclk0,
  output logic                   tx_fclk1,
  output logic                   tx_fclk2,
  output logic                   tx_fclk3,
  output logic [3:0]             tx_d0,
  output logic [3:0]             tx_d1,
  output logic [3:0]             tx_d2,
  output logic [3:0]             tx_d3,
  output logic                   tx_frm0,
  output logic                   tx_frm1,
  output logic                   tx_frm2,
  output logic                   tx_frm3,

  // MAC UPLINK
  output logic [63:0]            ul_axis_tdata,
  output logic [7:0]             ul_axis_tkeep,
  output logic                   ul_axis_tlast,
  output logic                   ul_axis_tvalid,
  input  logic                   ul_axis_tready,

  // MAC DOWNLINK
  input  logic [63:0]            dl_axis_tdata,
  input  logic [7:0]             dl_axis_tkeep,
  input  logic                   dl_axis_tlast,
  input  logic                   dl_axis_tvalid,
  output logic                   dl_axis_tready,

  // SYMBOL TIME
  input  logic                   sym_strobe,
  input  logic [23:0]            sym_time,

  // REGISTER PORT
  input  logic                   reg_req,
  input  logic                   reg_wr,
  input  logic [11:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic              core_rst_n_sync;
  logic              tx_rst_n_sync;
  logic [3:0]        rx_rst_n_sync;

  // Port handshake registers
  logic              ul_axis_tvalid_q;
  logic              dl_axis_tready_q;
  logic              reg_ack_q;

  // Receive lanes and their FIFOs
  logic [3:0]        rx_wr_en;
  logic [3:0][32:0]  rx_wr_data;
  logic [3:0]        rx_wr_full;
  logic [3:0]        rx_wr_link_up;
  logic [3:0]        rx_rd_link_up;
  logic [3:0]        rx_rd_en;
  logic [3:0][32:0]  rx_rd_data;
  logic [3:0]        rx_rd_empty;
  logic [3:0]        rx_rd_valid;

  // Compressor to packetizer
  logic              rb_valid;
  logic              rb_ready;
  logic [1:0]        rb_stream;
  logic              rb_flush;
  logic              rb_first;
  logic              rb_last;
  logic [8:0]        rb_prb;
  logic [3:0]        rb_exponent;
  logic [215:0]      rb_mantissa;
  logic [23:0]       rb_time;

  // Packetizer to frame buffer
  logic              frame_wr_valid;
  logic              frame_wr_ready;
  logic [1:0]        frame_wr_stream;
  logic [5:0]        frame_wr_addr;
  logic [63:0]       frame_wr_data;
  logic              frame_wr_open;
  logic              frame_wr_close;
  logic [8:0]        frame_wr_length;

  // Symbol time
  logic              strobe;
  logic [23:0]       cur_sym;
  logic              time_valid;
  logic [16:0]       elapsed;

  // Transmit FIFOs and lanes
  logic [3:0]        tx_wr_en;
  logic [3:0][65:0]  tx_wr_data;
  logic [3:0][TX_FREE_BITS-1:0] tx_wr_free;
  logic [3:0]        tx_wr_link_up;
  logic [3:0]        tx_rd_en;
  logic [3:0][65:0]  tx_rd_data;
  logic [3:0]        tx_rd_empty;
  logic [3:0]        tx_rd_link_up;
  logic [3:0]        tx_underflow;

  // Configuration and status
  logic              ul_enable;
  logic              dl_enable;
  logic [8:0]        prbs_per_symbol;
  logic [11:0]       range_limit;
  logic [15:0]       full_payload_size;
  logic [4:0]        prbs_per_packet;
  logic [3:0]        rx_latency;
  logic [15:0]       lead;
  logic [15:0]       symbol_len0;
  logic [15:0]       symbol_len;
  logic [7:0]        lane_map;
  logic [3:0][15:0]  eaxc_id;
  logic              init_done;
  logic [7:0]        playout_lat_last;
  logic [7:0]        playout_lat_max;

  // Counter pulses and read port
  logic [3:0]        dl_early_inc;
  logic [3:0]        dl_ontime_inc;
  logic [3:0]        dl_late_inc;
  logic [3:0]        dl_seqerr_inc;
  logic              dl_malformed_inc;
  logic              dl_unknown_inc;
  logic [3:0]        ul_drop_inc;
  logic [3:0]        ul_packets_inc;
  logic [3:0]        tx_underflow_inc;
  logic              counter_read_en;
  logic [5:0]        counter_read_offset;
  logic [31:0]       counter_read_data;

  // RESET SYNCHRONISERS
  fhp_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_i   (core_rst_n),
    .test_mode (test_mode),
    .rst_n_o   (core_rst_n_sync)
  );

  fhp_reset_sync u_tx_reset_sync (
    .clk       (tx_clk),
    .rst_n_i   (tx_rst_n),
    .test_mode (test_mode),
    .rst_n_o   (tx_rst_n_sync)
  );

  fhp_reset_sync u_rx_reset_sync0 (
    .clk       (rx_fclk0),
    .rst_n_i   (rx_rst_n0),
    .test_mode (test_mode),
    .rst_n_o   (rx_rst_n_sync[0])
  );

  fhp_reset_sync u_rx_reset_sync1 (
    .clk       (rx_fclk1),
    .rst_n_i   (rx_rst_n1),
    .test_mode (test_mode),
    .rst_n_o   (rx_rst_n_sync[1])
  );

  fhp_reset_sync u_rx_reset_sync2 (
    .clk       (rx_fclk2),
    .rst_n_i   (rx_rst_n2),
    .test_mode (test_mode),
    .rst_n_o   (rx_rst_n_sync[2])
  );

  fhp_reset_sync u_rx_reset_sync3 (
    .clk       (rx_fclk3),
    .rst_n_i   (rx_rst_n3),
    .test_mode (test_mode),
    .rst_n_o   (rx_rst_n_sync[3])
  );

  // PORT HANDSHAKES
  // The handshake registers clear only at a core_clk edge, and core_clk may be stopped through a reset. Each
  // is therefore gated with the synchronised reset, which falls with core_rst_n, so that no port takes a
  // transfer from the fall until the core is out of reset.
  assign ul_axis_tvalid = ul_axis_tvalid_q & core_rst_n_sync;
  assign dl_axis_tready = dl_axis_tready_q & core_rst_n_sync;
  assign reg_ack = reg_ack_q & core_rst_n_sync;

  // RECEIVE LANES
  // PRBS_PER_SYMBOL reaches the lanes without a synchroniser, because it may
  // change only while the uplink is disabled.
  fhp_rx_lane u_rx_lane0 (
    .rx_fclk         (rx_fclk0),
    .rx_rst_n        (rx_rst_n_sync[0]),
    .rx_d            (rx_d0),
    .rx_frm          (rx_frm0),
    .prbs_per_symbol (prbs_per_symbol),
    .fifo_wr_en      (rx_wr_en[0]),
    .fifo_wr_data    (rx_wr_data[0]),
    .fifo_wr_full    (rx_wr_full[0]),
    .fifo_link_up    (rx_wr_link_up[0])
  );

  fhp_rx_lane u_rx_lane1 (
    .rx_fclk         (rx_fclk1),
    .rx_rst_n        (rx_rst_n_sync[1]),
    .rx_d            (rx_d1),
    .rx_frm          (rx_frm1),
    .prbs_per_symbol (prbs_per_symbol),
    .fifo_wr_en      (rx_wr_en[1]),
    .fifo_wr_data    (rx_wr_data[1]),
    .fifo_wr_full    (rx_wr_full[1]),
    .fifo_link_up    (rx_wr_link_up[1])
  );

  fhp_rx_lane u_rx_lane2 (
    .rx_fclk         (rx_fclk2),
    .rx_rst_n        (rx_rst_n_sync[2]),
    .rx_d            (rx_d2),
    .rx_frm          (rx_frm2),
    .prbs_per_symbol (prbs_per_symbol),
    .fifo_wr_en      (rx_wr_en[2]),
    .fifo_wr_data    (rx_wr_data[2]),
    .fifo_wr_full    (rx_wr_full[2]),
    .fifo_link_up    (rx_wr_link_up[2])
  );

  fhp_rx_lane u_rx_lane3 (
    .rx_fclk         (rx_fclk3),
    .rx_rst_n        (rx_rst_n_sync[3]),
    .rx_d            (rx_d3),
    .rx_frm          (rx_frm3),
    .prbs_per_symbol (prbs_per_symbol),
    .fifo_wr_en      (rx_wr_en[3]),
    .fifo_wr_data    (rx_wr_data[3]),
    .fifo_wr_full    (rx_wr_full[3]),
    .fifo_link_up    (rx_wr_link_up[3])
  );

  // RECEIVE FIFOS
  fhp_cdc_fifo #(
    .WIDTH (33),
    .DEPTH (RX_FIFO_DEPTH),
    .GATED (1'b1)
  ) u_rx_fifo0 (
    .wr_clk     (rx_fclk0),
    .wr_rst_n   (rx_rst_n_sync[0]),
    .test_en    (scan_en),
    .wr_en      (rx_wr_en[0]),
    .wr_data    (rx_wr_data[0]),
    .wr_full    (rx_wr_full[0]),
    .wr_free    (),
    .wr_link_up (rx_wr_link_up[0]),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n_sync),
    .rd_en      (rx_rd_en[0]),
    .rd_data    (rx_rd_data[0]),
    .rd_empty   (rx_rd_empty[0]),
    .rd_count   (),
    .rd_link_up (rx_rd_link_up[0])
  );

  fhp_cdc_fifo #(
    .WIDTH (33),
    .DEPTH (RX_FIFO_DEPTH),
    .GATED (1'b1)
  ) u_rx_fifo1 (
    .wr_clk     (rx_fclk1),
    .wr_rst_n   (rx_rst_n_sync[1]),
    .test_en    (scan_en),
    .wr_en      (rx_wr_en[1]),
    .wr_data    (rx_wr_data[1]),
    .wr_full    (rx_wr_full[1]),
    .wr_free    (),
    .wr_link_up (rx_wr_link_up[1]),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n_sync),
    .rd_en      (rx_rd_en[1]),
    .rd_data    (rx_rd_data[1]),
    .rd_empty   (rx_rd_empty[1]),
    .rd_count   (),
    .rd_link_up (rx_rd_link_up[1])
  );

  fhp_cdc_fifo #(
    .WIDTH (33),
    .DEPTH (RX_FIFO_DEPTH),
    .GATED (1'b1)
  ) u_rx_fifo2 (
    .wr_clk     (rx_fclk2),
    .wr_rst_n   (rx_rst_n_sync[2]),
    .test_en    (scan_en),
    .wr_en      (rx_wr_en[2]),
    .wr_data    (rx_wr_data[2]),
    .wr_full    (rx_wr_full[2]),
    .wr_free    (),
    .wr_link_up (rx_wr_link_up[2]),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n_sync),
    .rd_en      (rx_rd_en[2]),
    .rd_data    (rx_rd_data[2]),
    .rd_empty   (rx_rd_empty[2]),
    .rd_count   (),
    .rd_link_up (rx_rd_link_up[2])
  );

  fhp_cdc_fifo #(
    .WIDTH (33),
    .DEPTH (RX_FIFO_DEPTH),
    .GATED (1'b1)
  ) u_rx_fifo3 (
    .wr_clk     (rx_fclk3),
    .wr_rst_n   (rx_rst_n_sync[3]),
    .test_en    (scan_en),
    .wr_en      (rx_wr_en[3]),
    .wr_data    (rx_wr_data[3]),
    .wr_full    (rx_wr_full[3]),
    .wr_free    (),
    .wr_link_up (rx_wr_link_up[3]),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n_sync),
    .rd_en      (rx_rd_en[3]),
    .rd_data    (rx_rd_data[3]),
    .rd_empty   (rx_rd_empty[3]),
    .rd_count   (),
    .rd_link_up (rx_rd_link_up[3])
  );

  assign rx_rd_valid = ~rx_rd_empty;

  // UPLINK
  fhp_ul_compress #(
    .EPC (EPC)
  ) u_ul_compress (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .ul_enable       (ul_enable),
    .prbs_per_symbol (prbs_per_symbol),
    .rx_latency      (rx_latency),
    .time_valid      (time_valid),
    .cur_sym         (cur_sym),
    .rx_rd_valid     (rx_rd_valid),
    .rx_rd_data      (rx_rd_data),
    .rx_rd_en        (rx_rd_en),
    .rx_link_up      (rx_rd_link_up),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_stream       (rb_stream),
    .rb_flush        (rb_flush),
    .rb_first        (rb_first),
    .rb_last         (rb_last),
    .rb_prb          (rb_prb),
    .rb_exponent     (rb_exponent),
    .rb_mantissa     (rb_mantissa),
    .rb_time         (rb_time)
  );

  fhp_ul_packetizer u_ul_packetizer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .prbs_per_packet (prbs_per_packet),
    .eaxc_id         (eaxc_id),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .rb_stream       (rb_stream),
    .rb_flush        (rb_flush),
    .rb_first        (rb_first),
    .rb_last         (rb_last),
    .rb_prb          (rb_prb),
    .rb_exponent     (rb_exponent),
    .rb_mantissa     (rb_mantissa),
    .rb_time         (rb_time),
    .wr_valid        (frame_wr_valid),
    .wr_ready        (frame_wr_ready),
    .wr_stream       (frame_wr_stream),
    .wr_addr         (frame_wr_addr),
    .wr_data         (frame_wr_data),
    .wr_open         (frame_wr_open),
    .wr_close        (frame_wr_close),
    .wr_length       (frame_wr_length)
  );

  fhp_ul_framebuf u_ul_framebuf (
    .clk            (core_clk),
    .rst_n          (core_rst_n_sync),
    .scan_en        (scan_en),
    .wr_valid       (frame_wr_valid),
    .wr_ready       (frame_wr_ready),
    .wr_stream      (frame_wr_stream),
    .wr_addr        (frame_wr_addr),
    .wr_data        (frame_wr_data),
    .wr_open        (frame_wr_open),
    .wr_close       (frame_wr_close),
    .wr_length      (frame_wr_length),
    .ul_axis_tdata  (ul_axis_tdata),
    .ul_axis_tkeep  (ul_axis_tkeep),
    .ul_axis_tlast  (ul_axis_tlast),
    .ul_axis_tvalid (ul_axis_tvalid_q),
    .ul_axis_tready (ul_axis_tready),
    .ul_drop        (ul_drop_inc),
    .ul_packets     (ul_packets_inc)
  );

  // SYMBOL TIME
  fhp_symtime u_symtime (
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_rst_n_sync),
    .sym_strobe (sym_strobe),
    .sym_time   (sym_time),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .strobe     (strobe),
    .cur_sym    (cur_sym),
    .time_valid (time_valid),
    .elapsed    (elapsed)
  );

  // DOWNLINK
  fhp_downlink #(
    .FREE_BITS (TX_FREE_BITS)
  ) u_downlink (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .dl_axis_tdata    (dl_axis_tdata),
    .dl_axis_tkeep    (dl_axis_tkeep),
    .dl_axis_tlast    (dl_axis_tlast),
    .dl_axis_tvalid   (dl_axis_tvalid),
    .dl_axis_tready   (dl_axis_tready_q),
    .strobe           (strobe),
    .cur_sym          (cur_sym),
    .time_valid       (time_valid),
    .elapsed          (elapsed),
    .dl_enable        (dl_enable),
    .prbs_per_symbol  (prbs_per_symbol),
    .range_limit      (range_limit),
    .full_payload_size (full_payload_size),
    .lead             (lead),
    .symbol_len0      (symbol_len0),
    .symbol_len       (symbol_len),
    .lane_map         (lane_map),
    .eaxc_id          (eaxc_id),
    .init_done        (init_done),
    .playout_lat_last (playout_lat_last),
    .playout_lat_max  (playout_lat_max),
    .dl_early_inc     (dl_early_inc),
    .dl_ontime_inc    (dl_ontime_inc),
    .dl_late_inc      (dl_late_inc),
    .dl_seqerr_inc    (dl_seqerr_inc),
    .dl_malformed_inc (dl_malformed_inc),
    .dl_unknown_inc   (dl_unknown_inc),
    .tx_wr_en         (tx_wr_en),
    .tx_wr_data       (tx_wr_data),
    .tx_wr_free       (tx_wr_free),
    .tx_link_up       (tx_wr_link_up)
  );

  // TRANSMIT FIFOS
  fhp_cdc_fifo #(
    .WIDTH (66),
    .DEPTH (TX_FIFO_DEPTH),
    .GATED (TX_FIFO_GATED)
  ) u_tx_fifo0 (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n_sync),
    .test_en    (scan_en),
    .wr_en      (tx_wr_en[0]),
    .wr_data    (tx_wr_data[0]),
    .wr_full    (),
    .wr_free    (tx_wr_free[0]),
    .wr_link_up (tx_wr_link_up[0]),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n_sync),
    .rd_en      (tx_rd_en[0]),
    .rd_data    (tx_rd_data[0]),
    .rd_empty   (tx_rd_empty[0]),
    .rd_count   (),
    .rd_link_up (tx_rd_link_up[0])
  );

  fhp_cdc_fifo #(
    .WIDTH (66),
    .DEPTH (TX_FIFO_DEPTH),
    .GATED (TX_FIFO_GATED)
  ) u_tx_fifo1 (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n_sync),
    .test_en    (scan_en),
    .wr_en      (tx_wr_en[1]),
    .wr_data    (tx_wr_data[1]),
    .wr_full    (),
    .wr_free    (tx_wr_free[1]),
    .wr_link_up (tx_wr_link_up[1]),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n_sync),
    .rd_en      (tx_rd_en[1]),
    .rd_data    (tx_rd_data[1]),
    .rd_empty   (tx_rd_empty[1]),
    .rd_count   (),
    .rd_link_up (tx_rd_link_up[1])
  );

  fhp_cdc_fifo #(
    .WIDTH (66),
    .DEPTH (TX_FIFO_DEPTH),
    .GATED (TX_FIFO_GATED)
  ) u_tx_fifo2 (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n_sync),
    .test_en    (scan_en),
    .wr_en      (tx_wr_en[2]),
    .wr_data    (tx_wr_data[2]),
    .wr_full    (),
    .wr_free    (tx_wr_free[2]),
    .wr_link_up (tx_wr_link_up[2]),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n_sync),
    .rd_en      (tx_rd_en[2]),
    .rd_data    (tx_rd_data[2]),
    .rd_empty   (tx_rd_empty[2]),
    .rd_count   (),
    .rd_link_up (tx_rd_link_up[2])
  );

  fhp_cdc_fifo #(
    .WIDTH (66),
    .DEPTH (TX_FIFO_DEPTH),
    .GATED (TX_FIFO_GATED)
  ) u_tx_fifo3 (
    .wr_clk     (core_clk),
    .wr_rst_n   (core_rst_n_sync),
    .test_en    (scan_en),
    .wr_en      (tx_wr_en[3]),
    .wr_data    (tx_wr_data[3]),
    .wr_full    (),
    .wr_free    (tx_wr_free[3]),
    .wr_link_up (tx_wr_link_up[3]),
    .rd_clk     (tx_clk),
    .rd_rst_n   (tx_rst_n_sync),
    .rd_en      (tx_rd_en[3]),
    .rd_data    (tx_rd_data[3]),
    .rd_empty   (tx_rd_empty[3]),
    .rd_count   (),
    .rd_link_up (tx_rd_link_up[3])
  );

  // TRANSMIT LANES
  fhp_tx_lane u_tx_lane0 (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n_sync),
    .fifo_rd_en    (tx_rd_en[0]),
    .fifo_rd_data  (tx_rd_data[0]),
    .fifo_rd_empty (tx_rd_empty[0]),
    .fifo_link_up  (tx_rd_link_up[0]),
    .tx_fclk       (tx_fclk0),
    .tx_d          (tx_d0),
    .tx_frm        (tx_frm0),
    .underflow     (tx_underflow[0])
  );

  fhp_tx_lane u_tx_lane1 (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n_sync),
    .fifo_rd_en    (tx_rd_en[1]),
    .fifo_rd_data  (tx_rd_data[1]),
    .fifo_rd_empty (tx_rd_empty[1]),
    .fifo_link_up  (tx_rd_link_up[1]),
    .tx_fclk       (tx_fclk1),
    .tx_d          (tx_d1),
    .tx_frm        (tx_frm1),
    .underflow     (tx_underflow[1])
  );

  fhp_tx_lane u_tx_lane2 (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n_sync),
    .fifo_rd_en    (tx_rd_en[2]),
    .fifo_rd_data  (tx_rd_data[2]),
    .fifo_rd_empty (tx_rd_empty[2]),
    .fifo_link_up  (tx_rd_link_up[2]),
    .tx_fclk       (tx_fclk2),
    .tx_d          (tx_d2),
    .tx_frm        (tx_frm2),
    .underflow     (tx_underflow[2])
  );

  fhp_tx_lane u_tx_lane3 (
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n_sync),
    .fifo_rd_en    (tx_rd_en[3]),
    .fifo_rd_data  (tx_rd_data[3]),
    .fifo_rd_empty (tx_rd_empty[3]),
    .fifo_link_up  (tx_rd_link_up[3]),
    .tx_fclk       (tx_fclk3),
    .tx_d          (tx_d3),
    .tx_frm        (tx_frm3),
    .underflow     (tx_underflow[3])
  );

  // UNDERFLOW CROSSINGS
  fhp_pulse_sync u_underflow_sync0 (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n_sync),
    .src_pulse   (tx_underflow[0]),
    .src_link_up (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_pulse   (tx_underflow_inc[0]),
    .dst_link_up ()
  );

  fhp_pulse_sync u_underflow_sync1 (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n_sync),
    .src_pulse   (tx_underflow[1]),
    .src_link_up (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_pulse   (tx_underflow_inc[1]),
    .dst_link_up ()
  );

  fhp_pulse_sync u_underflow_sync2 (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n_sync),
    .src_pulse   (tx_underflow[2]),
    .src_link_up (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_pulse   (tx_underflow_inc[2]),
    .dst_link_up ()
  );

  fhp_pulse_sync u_underflow_sync3 (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n_sync),
    .src_pulse   (tx_underflow[3]),
    .src_link_up (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n_sync),
    .dst_pulse   (tx_underflow_inc[3]),
    .dst_link_up ()
  );

  // REGISTERS AND COUNTERS
  fhp_regs u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_sync),
    .reg_req             (reg_req),
    .reg_wr              (reg_wr),
    .reg_addr            (reg_addr[11:2]),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack_q),
    .reg_rdata           (reg_rdata),
    .ul_enable           (ul_enable),
    .dl_enable           (dl_enable),
    .prbs_per_symbol     (prbs_per_symbol),
    .range_limit         (range_limit),
    .full_payload_size   (full_payload_size),
    .prbs_per_packet     (prbs_per_packet),
    .rx_latency          (rx_latency),
    .lead                (lead),
    .symbol_len0         (symbol_len0),
    .symbol_len          (symbol_len),
    .lane_map            (lane_map),
    .eaxc_id             (eaxc_id),
    .init_done           (init_done),
    .time_valid          (time_valid),
    .playout_lat_last    (playout_lat_last),
    .playout_lat_max     (playout_lat_max),
    .counter_read_en     (counter_read_en),
    .counter_read_offset (counter_read_offset),
    .counter_read_data   (counter_read_data)
  );

  fhp_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .dl_early_inc     (dl_early_inc),
    .dl_ontime_inc    (dl_ontime_inc),
    .dl_late_inc      (dl_late_inc),
    .dl_seqerr_inc    (dl_seqerr_inc),
    .dl_malformed_inc (dl_malformed_inc),
    .dl_unknown_inc   (dl_unknown_inc),
    .ul_drop_inc      (ul_drop_inc),
    .ul_packets_inc   (ul_packets_inc),
    .tx_underflow_inc (tx_underflow_inc),
    .read_en          (counter_read_en),
    .read_offset      (counter_read_offset),
    .read_data        (counter_read_data)
  );

  // SCAN
  // The chains are stitched in the flow, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule
