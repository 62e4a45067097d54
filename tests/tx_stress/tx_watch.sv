`timescale 1ns/1ps

// TRANSMIT LANE SLOTS
// The fill is taken at every slot decision inside a symbol until the symbol's last pair has been written,
// because the FIFO drains to nothing at the end of every symbol. The seen fill counts the entries that the
// lane can take, the one it takes included, so an underflow slot is a seen fill of zero.
module tx_lane_watch #(
  parameter int POINTER_BITS = 5,
  parameter int PAIRS = 1638
) (
  input logic                    core_clk,
  input logic                    wr_en,
  input logic                    wr_last,
  input logic                    tx_clk,
  input logic                    link_up,
  input logic                    slot_end,
  input logic                    in_symbol,
  input logic                    take,
  input logic                    drop,
  input logic                    entry_first,
  input logic                    entry_last,
  input logic                    underflow,
  input logic [POINTER_BITS-1:0] wr_binary,
  input logic [POINTER_BITS-1:0] wr_gray_sync,
  input logic [POINTER_BITS-1:0] rd_binary
);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  int tails_written = 0;
  int symbols = 0;
  int pairs = 0;
  int short_symbols = 0;
  int underflows = 0;
  int drops = 0;
  int decisions = 0;
  int min_seen = 1 << 30;
  int min_real = 1 << 30;
  int seen_count [64] = '{default: 0};

  always @(posedge core_clk) begin
    if (wr_en && wr_last) tails_written++;
  end

  always @(posedge tx_clk) begin
    int seen;
    int fill;

    if (link_up && slot_end && in_symbol && tails_written == symbols) begin
      seen = int'(POINTER_BITS'(gray_to_binary(wr_gray_sync) - rd_binary));
      fill = int'(POINTER_BITS'(wr_binary - rd_binary));
      decisions++;
      if (seen < 64) seen_count[seen]++;
      if (seen < min_seen) min_seen = seen;
      if (fill < min_real) min_real = fill;
    end

    if (underflow) begin
      underflows++;
      if (underflows <= 5) $display("%0.1f ns %m: underflow slot in symbol %0d", $realtime, symbols);
    end
    if (drop) drops++;

    if (take) begin
      pairs = entry_first ? 1 : pairs + 1;
      if (entry_last) begin
        if (pairs != PAIRS) begin
          short_symbols++;
          $display("%0.1f ns %m: symbol %0d played with %0d pairs, expected %0d", $realtime, symbols, pairs, PAIRS);
        end
        symbols++;
      end
    end
  end

endmodule

// READ POINTER DELAY
// Stands in for the registered read pointer on the write side, delay core cycles later. It is held at zero
// while the link is down, as the register is, and a delay of 0 gives the register itself.
module pointer_delay #(
  parameter int POINTER_BITS = 5,
  parameter int MAX_DELAY = 255
) (
  input  logic                    clk,
  input  logic                    link_up,
  input  int                      delay,
  input  logic [POINTER_BITS-1:0] gray,
  output logic [POINTER_BITS-1:0] binary
);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  logic [POINTER_BITS-1:0] line [MAX_DELAY+1];

  always @(posedge clk) begin
    line[0] <= link_up ? gray_to_binary(gray) : '0;
    for (int k = 1; k <= MAX_DELAY; k++) begin
      line[k] <= link_up ? line[k-1] : '0;
    end
  end

  assign binary = line[delay];

endmodule
