// Symbol time: strobe capture on tx_clk and the core's current symbol.
module fhp_symtime (
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        sym_strobe,
  input  logic [23:0] sym_time,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        strobe,
  output logic [23:0] cur_sym,
  output logic        time_valid,
  output logic [16:0] elapsed
);

  logic        strobe_in;
  logic        strobe_seen;
  logic [23:0] time_in;
  logic [23:0] held_time;
  logic        strobe_event;
  logic        core_event;
  logic        core_link_up;

  // TRANSMIT CLOCK SIDE
  always_ff @(posedge tx_clk) begin
    time_in <= sym_time;
    if (strobe_event) begin
      held_time <= time_in;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      strobe_in <= 1'b0;
      strobe_seen <= 1'b0;
    end else begin
      strobe_in <= sym_strobe;
      strobe_seen <= strobe_in;
    end
  end

  assign strobe_event = strobe_in & ~strobe_seen;

  // CROSSING
  // held_time is reloaded at every strobe and read by the core three to five core cycles after it was
  // loaded. Consecutive strobes must be at least six core cycles plus one tx_clk cycle apart, so that the
  // held word is stable when taken and no two toggles fall between the core's samples.
  fhp_pulse_sync u_strobe_sync (
    .src_clk     (tx_clk),
    .src_rst_n   (tx_rst_n),
    .src_pulse   (strobe_event),
    .src_link_up (),
    .dst_clk     (core_clk),
    .dst_rst_n   (core_rst_n),
    .dst_pulse   (core_event),
    .dst_link_up (core_link_up)
  );

  // CORE SIDE
  // elapsed saturates at 131,071, above the sum of any two symbol lengths, so a saturated count still
  // makes every packet for N+1 or N+2 late.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      strobe <= 1'b0;
      cur_sym <= '0;
      time_valid <= 1'b0;
      elapsed <= '0;
    end else begin
      strobe <= core_event;
      if (core_event) begin
        cur_sym <= held_time;
        time_valid <= 1'b1;
        elapsed <= '0;
      end else begin
        if (!core_link_up) begin
          time_valid <= 1'b0;
        end
        if (elapsed != 17'h1FFFF) begin
          elapsed <= elapsed + 17'd1;
        end
      end
    end
  end

endmodule
