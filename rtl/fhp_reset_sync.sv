// Reset synchroniser with asynchronous assertion and synchronous release.
module fhp_reset_sync (
  input  logic clk,
  input  logic rst_n_i,
  input  logic test_mode,
  output logic rst_n_o
);

  logic sync_meta;
  logic sync_q;

  // These are the only flops of the block with an asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_i) begin
    if (!rst_n_i) begin
      sync_meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q <= sync_meta;
    end
  end

  // Scan needs the port reset directly
  assign rst_n_o = test_mode ? rst_n_i : sync_q;

endmodule
