// Playout with the transmit data shown only in the cycles that write it, as the FIFO takes it.
module playout_written
  import fhp_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             strobe,
  input  logic [23:0]      cur_sym,
  input  logic [8:0]       prbs_per_symbol,
  input  logic [7:0]       lane_map,
  input  logic             init_done,
  input  logic [1:0]       write_busy,
  output logic [1:0]       lock,
  output logic             play_ce,
  output logic             play_we,
  output logic             play_parity,
  output logic [10:0]      play_addr,
  input  logic [7:0][35:0] rd_data,
  output logic [3:0]       tx_wr_en,
  output logic [3:0][65:0] tx_wr_written,
  input  logic [3:0][4:0]  tx_wr_free,
  input  logic [3:0]       tx_link_up,
  output logic [7:0]       lat_last,
  output logic [7:0]       lat_max
);

  logic [3:0][65:0] tx_wr_data;

  if (MUTANT) begin : g_mutant
    fhp_playout_mutant u_playout (.*);
  end else begin : g_original
    fhp_playout u_playout (.*);
  end

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign tx_wr_written[l] = tx_wr_en[l] ? tx_wr_data[l] : '0;
  end

endmodule
