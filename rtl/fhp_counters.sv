// Event counters of the block, read through the register port.
module fhp_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // INCREMENT PULSES
  input  logic [3:0]  dl_early_inc,
  input  logic [3:0]  dl_ontime_inc,
  input  logic [3:0]  dl_late_inc,
  input  logic [3:0]  dl_seqerr_inc,
  input  logic        dl_malformed_inc,
  input  logic        dl_unknown_inc,
  input  logic [3:0]  ul_drop_inc,
  input  logic [3:0]  ul_packets_inc,
  input  logic [3:0]  tx_underflow_inc,

  // READ PORT
  input  logic        read_en,
  input  logic [5:0]  read_offset,       // word offset from 0x100
  output logic [31:0] read_data
);

  localparam int COUNTERS = 30;

  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] increment_q;
  logic                bank_enable;
  logic                bank_clk;
  logic [31:0]         count [COUNTERS];
  logic                read_hit;
  logic [4:0]          read_slot;

  // INCREMENT ORDER
  // Slots 0 to 15 follow the downlink word offsets (four per stream), and the
  // uplink and transmit counters follow from slot 18 on.
  for (genvar s = 0; s < 4; s++) begin : g_dl_stream
    assign increment[4*s]   = dl_early_inc[s];
    assign increment[4*s+1] = dl_ontime_inc[s];
    assign increment[4*s+2] = dl_late_inc[s];
    assign increment[4*s+3] = dl_seqerr_inc[s];
  end

  assign increment[16]    = dl_malformed_inc;
  assign increment[17]    = dl_unknown_inc;
  assign increment[21:18] = ul_drop_inc;
  assign increment[25:22] = ul_packets_inc;
  assign increment[29:26] = tx_underflow_inc;

  // PULSE REGISTER
  // The pulses are registered first so that the gate enable comes from flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // BANK CLOCK GATE
  assign bank_enable = (|increment_q) | ~rst_n;

  fhp_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .test_en (scan_en),
    .gclk    (bank_clk)
  );

  // COUNTERS
  for (genvar i = 0; i < COUNTERS; i++) begin : g_count
    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        count[i] <= '0;
      end else if (increment_q[i]) begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // READ SELECT
  always_comb begin
    read_hit = 1'b1;
    read_slot = read_offset[4:0];
    if (read_offset >= 6'd32 && read_offset < 6'd44) begin
      read_slot = 5'(read_offset - 6'd14);
    end else if (read_offset >= 6'd18) begin
      read_hit = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else if (read_en) begin
      read_data <= read_hit ? count[read_slot] : 32'd0;
    end
  end

endmodule
