`timescale 1ns/1ps

module reset_x_tb;

  localparam int LANES = 4;
  localparam real CORE_HALF = 0.4706;
  localparam real TX_HALF = 1.0173;
  localparam real RX_HALF [LANES] = '{1.0170, 1.0176, 1.0172, 1.0174};
  localparam int RESET_CYCLES = 8;        // of each clock, while every reset is asserted
  localparam real WATCH_NS = 3000.0;      // covers the reorder initialisation pass and the crossing handshakes
  localparam real LATE_START_NS = 500.0;
  localparam int TX_SETTLE_EDGES = 4;
  localparam int MIN_FCLK_EDGES = 1000;
  localparam int MAX_REPORTS = 8;
  localparam bit [31:0] ID_VALUE = 32'h46485001;
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h040;
  localparam int INIT_DONE_BIT = 0;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic tx_clk = 1'b0;
  logic tx_rst_n;
  logic [LANES-1:0] rx_fclk = '0;
  logic [LANES-1:0] rx_rst_n;
  logic [3:0] rx_d [LANES] = '{default: '0};
  logic [LANES-1:0] rx_frm = '0;
  wire [LANES-1:0] tx_fclk;
  wire [3:0] tx_d [LANES];
  wire [LANES-1:0] tx_frm;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
  logic ul_axis_tready = 1'b1;
  logic [63:0] dl_axis_tdata = '0;
  logic [7:0] dl_axis_tkeep = '0;
  logic dl_axis_tlast = 1'b0;
  logic dl_axis_tvalid = 1'b0;
  wire dl_axis_tready;
  logic sym_strobe = 1'b0;
  logic [23:0] sym_time = '0;
  logic reg_req = 1'b0;
  logic reg_wr = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  sennar_fhp dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_d0          (rx_d[0]),
    .rx_d1          (rx_d[1]),
    .rx_d2          (rx_d[2]),
    .rx_d3          (rx_d[3]),
    .rx_frm0        (rx_frm[0]),
    .rx_frm1        (rx_frm[1]),
    .rx_frm2        (rx_frm[2]),
    .rx_frm3        (rx_frm[3]),
    .tx_fclk0       (tx_fclk[0]),
    .tx_fclk1       (tx_fclk[1]),
    .tx_fclk2       (tx_fclk[2]),
    .tx_fclk3       (tx_fclk[3]),
    .tx_d0          (tx_d[0]),
    .tx_d1          (tx_d[1]),
    .tx_d2          (tx_d[2]),
    .tx_d3          (tx_d[3]),
    .tx_frm0        (tx_frm[0]),
    .tx_frm1        (tx_frm[1]),
    .tx_frm2        (tx_frm[2]),
    .tx_frm3        (tx_frm[3]),
    .ul_axis_tdata  (ul_axis_tdata),
    .ul_axis_tkeep  (ul_axis_tkeep),
    .ul_axis_tlast  (ul_axis_tlast),
    .ul_axis_tvalid (ul_axis_tvalid),
    .ul_axis_tready (ul_axis_tready),
    .dl_axis_tdata  (dl_axis_tdata),
    .dl_axis_tkeep  (dl_axis_tkeep),
    .dl_axis_tlast  (dl_axis_tlast),
    .dl_axis_tvalid (dl_axis_tvalid),
    .dl_axis_tready (dl_axis_tready),
    .sym_strobe     (sym_strobe),
    .sym_time       (sym_time),
    .reg_req        (reg_req),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // With +late_clocks the transmit and receive clocks stay stopped until well after every reset port is
  // released, as for a clock that starts after its reset. The domains must then still come up known.
  bit lane_clocks_on;

  initial forever #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    if ($test$plusargs("late_clocks")) begin
      wait (lane_clocks_on);
    end
    forever #(TX_HALF) tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    initial begin
      if ($test$plusargs("late_clocks")) begin
        wait (lane_clocks_on);
      end
      #(0.25 * lane);
      forever #(RX_HALF[lane]) rx_fclk[lane] = ~rx_fclk[lane];
    end
  end

  // CHECK BOOKKEEPING
  int checks;
  int failures;
  int reports;
  bit watching;
  bit watching_tx;

  task automatic expect_known(input string what, input logic [63:0] value);
    checks++;
    if ($isunknown(value)) begin
      failures++;
      if (reports < MAX_REPORTS) begin
        reports++;
        $display("%t reset_x: %s is unknown (%0h)", $realtime, what, value);
      end
    end
  endtask

  task automatic expect_value(input string what, input logic [63:0] value, input logic [63:0] wanted);
    checks++;
    if (value !== wanted) begin
      failures++;
      if (reports < MAX_REPORTS) begin
        reports++;
        $display("%t reset_x: %s is %0h, expected %0h", $realtime, what, value, wanted);
      end
    end
  endtask

  // CORE OUTPUTS
  always @(posedge core_clk) begin
    if (watching) begin
      expect_known("dl_axis_tready", dl_axis_tready);
      expect_known("ul_axis_tvalid", ul_axis_tvalid);
      expect_known("ul_axis_tlast", ul_axis_tlast);
      expect_known("reg_ack", reg_ack);
    end
  end

  // TRANSMIT PINS
  // The pins change on both edges, so they are sampled a quarter period after each edge.
  int fclk_edges [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tx_watch
    always @(tx_clk) begin
      #(TX_HALF / 2.0);
      if (watching_tx) begin
        expect_known($sformatf("tx_fclk%0d", lane), tx_fclk[lane]);
        expect_value($sformatf("tx_d%0d", lane), tx_d[lane], '0);
        expect_value($sformatf("tx_frm%0d", lane), tx_frm[lane], '0);
      end
    end

    always @(tx_fclk[lane]) begin
      if (watching_tx && !$isunknown(tx_fclk[lane])) begin
        fclk_edges[lane]++;
      end
    end
  end

  // REGISTER ACCESS
  task automatic register_read(input bit [11:0] address, output logic [31:0] data);
    reg_addr = address;
    reg_wr = 1'b0;
    #(5.0);
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #(5.0);
    data = reg_rdata;
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    #(5.0);
  endtask

  // SEQUENCE
  logic [31:0] read_data;

  initial begin
    #(LATE_START_NS + WATCH_NS + 20000.0);
    $error("reset_x: time-out, %0d checks, %0d failed so far", checks, failures);
    $finish;
  end

  initial begin
    // The macro enables come from flops with a synchronous reset and stay unknown until the first core
    // edges, so the macro models' control checks start only after the reset has been held for a while.
    $assertoff;

    // The reset ports start unknown and fall just after time zero, so that the asynchronous assertion of
    // the reset synchronisers sees an edge even where no clock runs yet.
    #(0.1);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;

    if ($test$plusargs("late_clocks")) begin
      repeat (RESET_CYCLES) @(posedge core_clk);
    end else begin
      fork
        repeat (RESET_CYCLES) @(posedge core_clk);
        repeat (RESET_CYCLES) @(posedge tx_clk);
        repeat (RESET_CYCLES) @(posedge rx_fclk[0]);
        repeat (RESET_CYCLES) @(posedge rx_fclk[1]);
        repeat (RESET_CYCLES) @(posedge rx_fclk[2]);
        repeat (RESET_CYCLES) @(posedge rx_fclk[3]);
      join
    end
    $asserton;
    #(0.3);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    watching = 1'b1;
    $display("%t reset_x: resets released", $realtime);

    if ($test$plusargs("late_clocks")) begin
      #(LATE_START_NS);
      lane_clocks_on = 1'b1;
      $display("%t reset_x: transmit and receive clocks started", $realtime);
      repeat (TX_SETTLE_EDGES) @(posedge tx_clk);
    end
    watching_tx = 1'b1;

    #(WATCH_NS);
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (fclk_edges[lane] < MIN_FCLK_EDGES) begin
        failures++;
        $display("reset_x: tx_fclk%0d made %0d known edges, fewer than %0d", lane, fclk_edges[lane], MIN_FCLK_EDGES);
      end
    end
    expect_value("dl_axis_tready after initialisation", dl_axis_tready, 1'b1);
    expect_value("ul_axis_tvalid when idle", ul_axis_tvalid, 1'b0);

    // Every counter sits behind a gated clock, so a gate left closed in reset shows up here.
    register_read(REG_ID, read_data);
    expect_value("ID", read_data, ID_VALUE);
    register_read(REG_STATUS, read_data);
    expect_known("STATUS", read_data);
    expect_value("STATUS.INIT_DONE", read_data[INIT_DONE_BIT], 1'b1);
    for (bit [11:0] address = 12'h100; address < 12'h1B0; address += 12'h4) begin
      if (address >= 12'h148 && address < 12'h180) begin
        continue;
      end
      register_read(address, read_data);
      expect_value($sformatf("counter at 0x%03h", address), read_data, '0);
    end

    watching = 1'b0;
    watching_tx = 1'b0;
    $display("reset_x: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $error("reset_x: unknown or wrong control outputs after reset");
    end
    $finish;
  end

endmodule
