// Receive lane: DDR nibble capture, frame alignment and element assembly.
module fhp_rx_lane (
  input  logic        rx_fclk,
  input  logic        rx_rst_n,
  input  logic [3:0]  rx_d,
  input  logic        rx_frm,
  input  logic [8:0]  prbs_per_symbol,   // static, changed only while uplink is disabled

  output logic        fifo_wr_en,
  output logic [32:0] fifo_wr_data,      // {first, I[15:0], Q[15:0]}
  input  logic        fifo_wr_full,
  input  logic        fifo_link_up
);

  logic [4:0]  capture_rise;            // {frame, nibble}
  logic [4:0]  capture_fall;
  logic [4:0]  pair_early;
  logic [4:0]  pair_late;
  logic [4:0]  carry;

  logic        start_early;
  logic        start_late;
  logic        element_cut;
  logic        element_done;
  logic [3:0]  aligned_high;
  logic [3:0]  aligned_low;

  logic [11:0] last_element;
  logic        active;
  logic        phase;
  logic [1:0]  pair_index;
  logic [11:0] element_count;
  logic        first_pending;
  logic [23:0] assembly;
  logic        element_valid;
  logic [32:0] element_data;

  // PIN CAPTURE
  // No reset on the pin flops. The falling-edge flops have no scan twin in the kit.
  always_ff @(posedge rx_fclk) begin
    capture_rise <= {rx_frm, rx_d};
  end

  always_ff @(negedge rx_fclk) begin
    capture_fall <= {rx_frm, rx_d};
  end

  // NIBBLE PAIRS IN WIRE ORDER
  // Each pair holds a rising-edge nibble and the falling-edge nibble that followed it.
  always_ff @(posedge rx_fclk) begin
    pair_early <= capture_rise;
    pair_late <= capture_fall;
  end

  // The reset value marks a frame bit of 1, so that a frame bit already high at reset release is not
  // taken as the start of a symbol.
  always_ff @(posedge rx_fclk) begin
    if (!rx_rst_n) begin
      carry <= 5'b1_0000;
    end else begin
      carry <= pair_late;
    end
  end

  // FRAME ALIGNMENT
  assign start_early = ~carry[4] & pair_early[4];
  assign start_late = ~pair_early[4] & pair_late[4];
  assign aligned_high = phase ? carry[3:0] : pair_early[3:0];
  assign aligned_low = phase ? pair_early[3:0] : pair_late[3:0];

  // With phase 1 a frame bit on the falling-edge nibble belongs to the element after the one that completes
  // in this cycle, so it starts the next symbol without cutting the current element.
  assign element_cut = start_early | (start_late & ~phase);
  assign element_done = active & ~element_cut & (pair_index == 2'd3);

  always_ff @(posedge rx_fclk) begin
    last_element <= 12'({prbs_per_symbol, 3'b000}) + 12'({prbs_per_symbol, 2'b00}) - 12'd1;
  end

  // ELEMENT ASSEMBLY
  always_ff @(posedge rx_fclk) begin
    if (!rx_rst_n) begin
      active <= 1'b0;
      phase <= 1'b0;
      pair_index <= '0;
      element_count <= '0;
      first_pending <= 1'b0;
      element_valid <= 1'b0;
    end else begin
      element_valid <= element_done;
      if (element_done) begin
        first_pending <= 1'b0;
        element_count <= element_count + 12'd1;
        if (element_count >= last_element) begin
          active <= 1'b0;
        end
      end

      if (start_early) begin
        active <= 1'b1;
        phase <= 1'b0;
        pair_index <= 2'd1;
        element_count <= '0;
        first_pending <= 1'b1;
      end else if (start_late) begin
        active <= 1'b1;
        phase <= 1'b1;
        pair_index <= 2'd0;
        element_count <= '0;
        first_pending <= 1'b1;
      end else if (active) begin
        pair_index <= pair_index + 2'd1;
      end
    end
  end

  always_ff @(posedge rx_fclk) begin
    if (start_early) begin
      assembly <= {16'h0000, pair_early[3:0], pair_late[3:0]};
    end else begin
      assembly <= {assembly[15:0], aligned_high, aligned_low};
    end
    if (element_done) begin
      element_data <= {first_pending, assembly, aligned_high, aligned_low};
    end
  end

  // FIFO WRITE
  // An element that finds no room is dropped. That happens only while the core side is down.
  assign fifo_wr_en = element_valid & ~fifo_wr_full;
  assign fifo_wr_data = element_data;

  assert property (@(posedge rx_fclk) disable iff (!rx_rst_n) !(element_valid && fifo_link_up && fifo_wr_full))
    else $error("fhp_rx_lane: receive FIFO overrun");

endmodule
