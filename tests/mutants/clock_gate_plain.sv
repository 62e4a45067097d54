// Clock gate of the playout miter, which passes the plain clock.
module fhp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic gclk
);

  // Every register behind the playout's gate has a load enable of its own that is part of the gate's
  // enable, so the gate changes no register value.
  assign gclk = clk;

endmodule
