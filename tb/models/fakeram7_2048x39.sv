// Behavioural model of the 2048 x 39 SRAM macro in which a write replaces the word.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // Read during write returns the old word, as the macro does.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  assert property (@(posedge clk) !(ce_in && $isunknown({we_in, addr_in})))
    else $error("fakeram7_2048x39: unknown control with ce_in high");

endmodule
