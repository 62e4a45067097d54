// Downlink core: parser, reorder buffer and playout.
module fhp_downlink
  import fhp_pkg::*;
#(
  parameter int FREE_BITS = 5         // width of a transmit FIFO's free count: its depth is 2**(FREE_BITS-1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MAC STREAM
  input  logic [63:0]      dl_axis_tdata,
  input  logic [7:0]       dl_axis_tkeep,
  input  logic             dl_axis_tlast,
  input  logic             dl_axis_tvalid,
  output logic             dl_axis_tready,

  // SYMBOL TIME
  input  logic             strobe,
  input  logic [23:0]      cur_sym,
  input  logic             time_valid,
  input  logic [16:0]      elapsed,

  // CONFIGURATION
  input  logic             dl_enable,
  input  logic [8:0]       prbs_per_symbol,
  input  logic [11:0]      range_limit,
  input  logic [15:0]      full_payload_size,
  input  logic [15:0]      lead,
  input  logic [15:0]      symbol_len0,
  input  logic [15:0]      symbol_len,
  input  logic [7:0]       lane_map,
  input  logic [3:0][15:0] eaxc_id,

  // STATUS
  output logic             init_done,
  output logic [7:0]       playout_lat_last,
  output logic [7:0]       playout_lat_max,

  // PACKET COUNTS
  output logic [3:0]       dl_early_inc,
  output logic [3:0]       dl_ontime_inc,
  output logic [3:0]       dl_late_inc,
  output logic [3:0]       dl_seqerr_inc,
  output logic             dl_malformed_inc,
  output logic             dl_unknown_inc,

  // TRANSMIT FIFOS
  output logic [3:0]       tx_wr_en,
  output logic [3:0][65:0] tx_wr_data,
  input  logic [3:0][FREE_BITS-1:0] tx_wr_free,
  input  logic [3:0]       tx_link_up
);

  logic             rec_valid;
  logic             rec_ready;
  logic             rec_prb;
  logic             rec_end;
  logic [1:0]       rec_stream;
  logic             rec_parity;
  logic [10:0]      rec_pair_addr;
  logic [10:0]      rec_tag_addr;
  logic [23:0]      rec_tag;
  logic [3:0]       rec_exponent;
  logic [215:0]     rec_pairs;
  logic             rec_early;
  logic             rec_ontime;
  logic             rec_late;
  logic             rec_malformed;
  logic             rec_unknown;
  logic             rec_seqerr;
  logic [1:0]       lock;
  logic [1:0]       parser_lock;
  logic [1:0]       write_busy;
  logic             play_ce;
  logic             play_we;
  logic             play_parity;
  logic [10:0]      play_addr;
  logic [7:0][35:0] rd_data;

  // PARSER
  // The strobe moves cur_sym a cycle before the playout raises the new symbol's lock, so the
  // classifier sees that lock from the strobe cycle on and never takes N+2 of the old symbol as on time.
  assign parser_lock = lock | ({2{strobe}} & {cur_sym[0], ~cur_sym[0]});

  fhp_dl_parser u_parser (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dl_axis_tdata(dl_axis_tdata),
    .dl_axis_tkeep(dl_axis_tkeep),
    .dl_axis_tlast(dl_axis_tlast),
    .dl_axis_tvalid(dl_axis_tvalid),
    .dl_axis_tready(dl_axis_tready),
    .dl_enable(dl_enable),
    .prbs_per_symbol(prbs_per_symbol),
    .range_limit(range_limit),
    .full_payload_size(full_payload_size),
    .lead(lead),
    .symbol_len0(symbol_len0),
    .symbol_len(symbol_len),
    .eaxc_id(eaxc_id),
    .cur_sym(cur_sym),
    .time_valid(time_valid),
    .elapsed(elapsed),
    .lock(parser_lock),
    .init_done(init_done),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_prb(rec_prb),
    .rec_end(rec_end),
    .rec_stream(rec_stream),
    .rec_parity(rec_parity),
    .rec_pair_addr(rec_pair_addr),
    .rec_tag_addr(rec_tag_addr),
    .rec_tag(rec_tag),
    .rec_exponent(rec_exponent),
    .rec_pairs(rec_pairs),
    .rec_early(rec_early),
    .rec_ontime(rec_ontime),
    .rec_late(rec_late),
    .rec_malformed(rec_malformed),
    .rec_unknown(rec_unknown),
    .rec_seqerr(rec_seqerr)
  );

  // REORDER BUFFER
  fhp_reorder_buf u_reorder (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_prb(rec_prb),
    .rec_end(rec_end),
    .rec_stream(rec_stream),
    .rec_parity(rec_parity),
    .rec_pair_addr(rec_pair_addr),
    .rec_tag_addr(rec_tag_addr),
    .rec_tag(rec_tag),
    .rec_exponent(rec_exponent),
    .rec_pairs(rec_pairs),
    .rec_early(rec_early),
    .rec_ontime(rec_ontime),
    .rec_late(rec_late),
    .rec_malformed(rec_malformed),
    .rec_unknown(rec_unknown),
    .rec_seqerr(rec_seqerr),
    .cur_sym(cur_sym),
    .time_valid(time_valid),
    .lock(lock),
    .write_busy(write_busy),
    .init_done(init_done),
    .play_ce(play_ce),
    .play_we(play_we),
    .play_parity(play_parity),
    .play_addr(play_addr),
    .rd_data(rd_data),
    .dl_early_inc(dl_early_inc),
    .dl_ontime_inc(dl_ontime_inc),
    .dl_late_inc(dl_late_inc),
    .dl_seqerr_inc(dl_seqerr_inc),
    .dl_malformed_inc(dl_malformed_inc),
    .dl_unknown_inc(dl_unknown_inc)
  );

  // PLAYOUT
  fhp_playout #(
    .FREE_BITS (FREE_BITS)
  ) u_playout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .strobe(strobe),
    .cur_sym(cur_sym),
    .prbs_per_symbol(prbs_per_symbol),
    .lane_map(lane_map),
    .init_done(init_done),
    .write_busy(write_busy),
    .lock(lock),
    .play_ce(play_ce),
    .play_we(play_we),
    .play_parity(play_parity),
    .play_addr(play_addr),
    .rd_data(rd_data),
    .tx_wr_en(tx_wr_en),
    .tx_wr_data(tx_wr_data),
    .tx_wr_free(tx_wr_free),
    .tx_link_up(tx_link_up),
    .lat_last(playout_lat_last),
    .lat_max(playout_lat_max)
  );

endmodule
