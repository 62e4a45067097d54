// Playout against its mutated copy, with every output compared in every cycle.
module miter_playout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             strobe,
  input  logic [23:0]      cur_sym,
  input  logic [8:0]       prbs_per_symbol,
  input  logic [7:0]       lane_map,
  input  logic             init_done,
  input  logic [1:0]       write_busy,
  input  logic [7:0][35:0] rd_data,
  input  logic [3:0][4:0]  tx_wr_free,
  input  logic [3:0]       tx_link_up
);

  typedef struct packed {
    logic [1:0]       lock;
    logic             play_ce;
    logic             play_we;
    logic             play_parity;
    logic [10:0]      play_addr;
    logic [3:0]       tx_wr_en;
    logic [3:0][65:0] tx_wr_data;
    logic [7:0]       lat_last;
    logic [7:0]       lat_max;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  fhp_playout u_original (
    .clk, .rst_n, .scan_en, .strobe, .cur_sym, .prbs_per_symbol, .lane_map, .init_done, .write_busy,
    .lock (original.lock), .play_ce (original.play_ce), .play_we (original.play_we),
    .play_parity (original.play_parity), .play_addr (original.play_addr), .rd_data,
    .tx_wr_en (original.tx_wr_en), .tx_wr_data (original.tx_wr_data), .tx_wr_free, .tx_link_up,
    .lat_last (original.lat_last), .lat_max (original.lat_max)
  );

  fhp_playout_mutant u_mutant (
    .clk, .rst_n, .scan_en, .strobe, .cur_sym, .prbs_per_symbol, .lane_map, .init_done, .write_busy,
    .lock (mutant.lock), .play_ce (mutant.play_ce), .play_we (mutant.play_we),
    .play_parity (mutant.play_parity), .play_addr (mutant.play_addr), .rd_data,
    .tx_wr_en (mutant.tx_wr_en), .tx_wr_data (mutant.tx_wr_data), .tx_wr_free, .tx_link_up,
    .lat_last (mutant.lat_last), .lat_max (mutant.lat_max)
  );

  always_comb begin
    assert (original == mutant);
  end

endmodule
