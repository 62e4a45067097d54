// One side of the reset handshake that holds a clock-domain crossing down.
module fhp_cdc_link (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_req,   // other domain, asynchronous
  input  logic partner_ack,   // other domain, asynchronous
  output logic req,
  output logic ack,
  output logic link_up,
  output logic clear
);

  logic partner_req_sync;
  logic partner_ack_sync;
  logic pending;
  logic granted;
  logic ack_q;

  // HAZARD
  // A reset of one side must reach the other side even if that clock is stopped or the reset is shorter
  // than a partner cycle, so req is raised by the reset level itself and held by pending until the partner
  // has answered. A side clears its own state only while it sees the partner's request or acknowledge,
  // because the partner is known to be down then and cannot mistake the cleared pointer for data.

  fhp_sync2 #(
    .WIDTH (2)
  ) u_sync (
    .clk (clk),
    .d   ({partner_req, partner_ack}),
    .q   ({partner_req_sync, partner_ack_sync})
  );

  // OWN REQUEST AND ANSWER TO THE PARTNER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b1;
      granted <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      ack_q <= partner_req_sync;
      granted <= pending & partner_ack_sync;
      if (granted) begin
        pending <= 1'b0;
      end
    end
  end

  // The reset synchroniser keeps rst_n low for two edges, so pending is already set when rst_n rises and
  // req cannot glitch.
  assign req = ~rst_n | pending;
  assign ack = ack_q;

  // LINK STATE
  assign clear = partner_req_sync | partner_ack_sync;
  assign link_up = rst_n & ~pending & ~ack_q & ~partner_req_sync & ~partner_ack_sync;

endmodule
