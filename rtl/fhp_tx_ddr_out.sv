// XOR DDR output stage that keeps the clock out of the data path.
module fhp_tx_ddr_out #(
  parameter int WIDTH = 6
) (
  input  logic             clk,
  input  logic             rst_n,       // synchronised, asserted at once
  input  logic [WIDTH-1:0] high_data,   // shown while clk is high
  input  logic [WIDTH-1:0] low_data,    // shown while clk is low
  output logic [WIDTH-1:0] pin
);

  logic [WIDTH-1:0] rise_q;
  logic [WIDTH-1:0] fall_q;
  logic [WIDTH-1:0] low_hold;

  // Each flop loads the wanted level XORed with the other flop, so that the XOR of both shows the
  // wanted level after either edge. Paths between the two flops are half-cycle paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_q <= '0;
      low_hold <= '0;
    end else begin
      rise_q <= high_data ^ fall_q;
      low_hold <= low_data;
    end
  end

  // The falling-edge flops follow the rising ones to zero during reset and need no reset of their own.
  always_ff @(negedge clk) begin
    fall_q <= low_hold ^ rise_q;
  end

  // RESET GATE
  // The rising flops clear only at a clock edge and the falling ones follow them half a period later, so every
  // pin is gated with the reset, which falls at once. The gate follows the XOR alike on every bit, the
  // forwarded clock included, so the lane's pins keep matched cells.
  assign pin = (rise_q ^ fall_q) & {WIDTH{rst_n}};

endmodule
