// One crossing FIFO with the reset synchronisers of its two sides, without the storage.
module fhp_handshake_pair #(
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH) + 1
) (
  input  logic                    wr_clk,
  input  logic                    wr_rst_n,
  input  logic                    wr_en,
  input  logic                    wr_data,
  output logic                    wr_full,
  output logic [POINTER_BITS-1:0] wr_free,
  output logic                    wr_link_up,

  input  logic                    rd_clk,
  input  logic                    rd_rst_n,
  input  logic                    rd_en,
  output logic                    rd_empty,
  output logic [POINTER_BITS-1:0] rd_count,
  output logic                    rd_link_up
);

  logic wr_rst_n_sync;
  logic rd_rst_n_sync;

  fhp_reset_sync u_wr_reset_sync (
    .clk       (wr_clk),
    .rst_n_i   (wr_rst_n),
    .test_mode (1'b0),
    .rst_n_o   (wr_rst_n_sync)
  );

  fhp_reset_sync u_rd_reset_sync (
    .clk       (rd_clk),
    .rst_n_i   (rd_rst_n),
    .test_mode (1'b0),
    .rst_n_o   (rd_rst_n_sync)
  );

  // The read data is left open, so the storage and its clock gates have no load and drop out. The write
  // data comes from a port, so that storage read by the handshake would stay in the netlist and stop the
  // model instead of being folded to a constant.
  fhp_cdc_fifo #(
    .WIDTH (1),
    .DEPTH (DEPTH)
  ) u_fifo (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n_sync),
    .test_en    (1'b0),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .wr_full    (wr_full),
    .wr_free    (wr_free),
    .wr_link_up (wr_link_up),
    .rd_clk     (rd_clk),
    .rd_rst_n   (rd_rst_n_sync),
    .rd_en      (rd_en),
    .rd_data    (),
    .rd_empty   (rd_empty),
    .rd_count   (rd_count),
    .rd_link_up (rd_link_up)
  );

endmodule
