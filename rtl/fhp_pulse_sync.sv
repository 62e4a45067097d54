// Toggle crossing that carries single-cycle events between clock domains.
module fhp_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  output logic src_link_up,

  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse,
  output logic dst_link_up
);

  logic [4:0] src_status;
  logic [4:0] dst_status;
  logic       src_clear;
  logic       src_toggle;
  logic       dst_toggle_sync;
  logic       dst_toggle_last;
  logic       dst_pulse_q;

  // RESET HANDSHAKE
  fhp_cdc_link u_src_link (
    .clk            (src_clk),
    .rst_n          (src_rst_n),
    .partner_status (dst_status),
    .status         (src_status),
    .link_up        (src_link_up),
    .clear          (src_clear)
  );

  fhp_cdc_link u_dst_link (
    .clk            (dst_clk),
    .rst_n          (dst_rst_n),
    .partner_status (src_status),
    .status         (dst_status),
    .link_up        (dst_link_up),
    .clear          ()
  );

  // SOURCE TOGGLE
  // Two events between the destination's samples of the toggle cancel, so events must be a few
  // destination cycles apart.
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      src_toggle <= 1'b0;
    end else if (src_pulse && src_link_up) begin
      src_toggle <= ~src_toggle;
    end
  end

  // DESTINATION EDGE DETECT
  fhp_sync2 #(
    .WIDTH (1)
  ) u_toggle_sync (
    .clk (dst_clk),
    .d   (src_toggle),
    .q   (dst_toggle_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_toggle_last <= 1'b0;
      dst_pulse_q <= 1'b0;
    end else begin
      dst_toggle_last <= dst_toggle_sync;
      dst_pulse_q <= dst_link_up & (dst_toggle_sync ^ dst_toggle_last);
    end
  end

  assign dst_pulse = dst_pulse_q;

endmodule
