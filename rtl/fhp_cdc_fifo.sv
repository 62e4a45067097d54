// Asynchronous FIFO in flops with Gray-coded pointers and a reset handshake. With GATED set, each entry of
// the storage is written through a clock gate of its own on the write clock, opened by the push to that
// entry; without it, every bit holds its value through a multiplexer and is clocked every cycle.
module fhp_cdc_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16,
  parameter bit GATED = 1'b1,
  localparam int ADDR_BITS = $clog2(DEPTH),
  localparam int POINTER_BITS = ADDR_BITS + 1
) (
  input  logic                    wr_clk,
  input  logic                    wr_rst_n,
  input  logic                    test_en,
  input  logic                    wr_en,
  input  logic [WIDTH-1:0]        wr_data,
  output logic                    wr_full,
  output logic [POINTER_BITS-1:0] wr_free,
  output logic                    wr_link_up,

  input  logic                    rd_clk,
  input  logic                    rd_rst_n,
  input  logic                    rd_en,
  output logic [WIDTH-1:0]        rd_data,
  output logic                    rd_empty,
  output logic [POINTER_BITS-1:0] rd_count,
  output logic                    rd_link_up
);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [4:0] wr_status;
  logic wr_clear;
  logic [4:0] rd_status;
  logic rd_clear;

  // Packed, so that storage written from one clock gate an entry is read as plain flops and not as a
  // memory with a write port on each gated clock.
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] wr_binary;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_binary_next;
  logic [POINTER_BITS-1:0] rd_gray_sync;
  logic [POINTER_BITS-1:0] rd_binary_sync;
  logic                    wr_push;

  logic [POINTER_BITS-1:0] rd_binary;
  logic [POINTER_BITS-1:0] rd_gray;
  logic [POINTER_BITS-1:0] rd_binary_next;
  logic [POINTER_BITS-1:0] wr_gray_sync;
  logic [POINTER_BITS-1:0] wr_binary_sync;
  logic                    rd_pop;

  // RESET HANDSHAKE
  fhp_cdc_link u_wr_link (
    .clk            (wr_clk),
    .rst_n          (wr_rst_n),
    .partner_status (rd_status),
    .status         (wr_status),
    .link_up        (wr_link_up),
    .clear          (wr_clear)
  );

  fhp_cdc_link u_rd_link (
    .clk            (rd_clk),
    .rst_n          (rd_rst_n),
    .partner_status (wr_status),
    .status         (rd_status),
    .link_up        (rd_link_up),
    .clear          (rd_clear)
  );

  // WRITE SIDE
  fhp_sync2 #(
    .WIDTH (POINTER_BITS)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // The converted pointer is registered to keep the XOR chain out of the credit path, and held at zero
  // while the link is down. Free space is then one cycle old or low, which only errs on the safe side.
  always_ff @(posedge wr_clk) begin
    if (!wr_link_up) begin
      rd_binary_sync <= '0;
    end else begin
      rd_binary_sync <= gray_to_binary(rd_gray_sync);
    end
  end

  assign wr_free = wr_link_up ? POINTER_BITS'(DEPTH) - (wr_binary - rd_binary_sync) : '0;
  assign wr_full = (wr_free == '0);
  assign wr_push = wr_en & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  // Pointers are cleared by the handshake and never by the local reset, so that they only move while the
  // partner is known to be down.
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // The storage has no reset. A gate's enable is the push decoded from the registered write pointer, so it
  // is a short path from registers of the write clock; the test enable opens every gate for scan shift.
  if (GATED) begin : g_gated
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic entry_clk;

      fhp_clock_gate u_gate (
        .clk     (wr_clk),
        .enable  (wr_push && (wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(e))),
        .test_en (test_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        storage[e] <= wr_data;
      end
    end
  end else begin : g_held
    always_ff @(posedge wr_clk) begin
      if (wr_push) begin
        storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
      end
    end
  end

  // READ SIDE
  fhp_sync2 #(
    .WIDTH (POINTER_BITS)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_link_up) begin
      wr_binary_sync <= '0;
    end else begin
      wr_binary_sync <= gray_to_binary(wr_gray_sync);
    end
  end

  assign rd_empty = ~rd_link_up | (rd_gray == wr_gray_sync);
  assign rd_count = rd_link_up ? wr_binary_sync - rd_binary : '0;
  assign rd_pop = rd_en & ~rd_empty;
  assign rd_binary_next = rd_binary + 1'b1;
  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  // ASSERTIONS
  assert property (@(posedge wr_clk) disable iff (!wr_rst_n) !(wr_en && wr_full))
    else $error("fhp_cdc_fifo: write while full");
  assert property (@(posedge rd_clk) disable iff (!rd_rst_n) !(rd_en && rd_empty))
    else $error("fhp_cdc_fifo: read while empty");

endmodule
