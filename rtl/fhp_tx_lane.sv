// Transmit lane: element-pair serialiser with frame bit, idle and underflow.
module fhp_tx_lane (
  input  logic        tx_clk,
  input  logic        tx_rst_n,

  output logic        fifo_rd_en,
  input  logic [65:0] fifo_rd_data,      // {first, last, I0, Q0, I1, Q1}
  input  logic        fifo_rd_empty,
  input  logic        fifo_link_up,

  output logic        tx_fclk,
  output logic [3:0]  tx_d,
  output logic        tx_frm,
  output logic        underflow          // one tx_clk cycle per missing entry
);

  logic [2:0]  slot_cycle;
  logic        slot_end;
  logic        in_symbol;
  logic        entry_first;
  logic        entry_last;
  logic        take_entry;
  logic        drop_entry;
  logic        underflow_q;
  logic [63:0] nibbles;
  logic [3:0]  frame_cycles;
  logic [4:0]  high_data;
  logic [4:0]  low_data;

  // SLOT TIMING
  // One FIFO entry fills 8 cycles. The decision for the next slot is taken in the last cycle of a slot.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      slot_cycle <= '0;
    end else begin
      slot_cycle <= slot_cycle + 3'd1;
    end
  end

  assign slot_end = (slot_cycle == 3'd7);

  // ENTRY SELECTION
  assign entry_first = fifo_rd_data[65];
  assign entry_last = fifo_rd_data[64];
  assign take_entry = slot_end & fifo_link_up & ~fifo_rd_empty & (in_symbol | entry_first);
  assign drop_entry = slot_end & fifo_link_up & ~fifo_rd_empty & ~in_symbol & ~entry_first;
  assign fifo_rd_en = take_entry | drop_entry;

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      in_symbol <= 1'b0;
      underflow_q <= 1'b0;
    end else begin
      underflow_q <= 1'b0;
      if (!fifo_link_up) begin
        in_symbol <= 1'b0;
      end else if (take_entry) begin
        in_symbol <= ~entry_last;
      end else if (slot_end && in_symbol && fifo_rd_empty) begin
        underflow_q <= 1'b1;
      end
    end
  end

  assign underflow = underflow_q;

  // SERIALISER
  // Idle and underflow slots both load zeros with the frame bit low.
  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      nibbles <= '0;
      frame_cycles <= '0;
    end else if (slot_end) begin
      nibbles <= take_entry ? fifo_rd_data[63:0] : 64'd0;
      frame_cycles <= {4{take_entry & entry_first}};
    end else begin
      nibbles <= {nibbles[55:0], 8'h00};
      frame_cycles <= {frame_cycles[2:0], 1'b0};
    end
  end

  always_ff @(posedge tx_clk) begin
    if (!tx_rst_n) begin
      high_data <= '0;
      low_data <= '0;
    end else begin
      high_data <= {frame_cycles[3], nibbles[63:60]};
      low_data <= {frame_cycles[3], nibbles[59:56]};
    end
  end

  // OUTPUT STAGE
  // The forwarded clock runs through the same flops and XOR as the data, with constant levels.
  fhp_tx_ddr_out #(
    .WIDTH (6)
  ) u_out (
    .clk       (tx_clk),
    .rst_n     (tx_rst_n),
    .high_data ({1'b1, high_data}),
    .low_data  ({1'b0, low_data}),
    .pin       ({tx_fclk, tx_frm, tx_d})
  );

endmodule
