`timescale 1ns/1ps

module tx_reset_tb;

  import fhp_ref_pkg::*;

  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_PRBS_PER_SYMBOL = 12'h008;
  localparam bit [11:0] REG_LEAD = 12'h014;
  localparam bit [11:0] REG_SYMBOL_LEN0 = 12'h018;
  localparam bit [11:0] REG_SYMBOL_LEN = 12'h01C;
  localparam bit [11:0] REG_STATUS = 12'h040;
  localparam real TX_HALF = 1.0173;
  localparam real RX_HALF = 1.0172;
  localparam int PRBS = 4;
  localparam int LEAD = 100;
  localparam int LENGTH = 1000;                          // core cycles of every symbol
  localparam int RESETS = 24;
  localparam real SYMBOL_NS = PRBS * RB_ELEMENTS * 4 * 2.0 * TX_HALF;
  localparam real TIME_LIMIT_NS = 400000.0;

  // DUT
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic [3:0] rx_fclk = '0;
  logic [3:0] rx_rst_n = '1;
  wire [3:0] tx_fclk;
  wire [3:0] tx_d [4];
  wire [3:0] tx_frm;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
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
  wire [15:0] scan_out;

  sennar_fhp dut (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .rx_fclk0(rx_fclk[0]), .rx_fclk1(rx_fclk[1]), .rx_fclk2(rx_fclk[2]), .rx_fclk3(rx_fclk[3]),
    .rx_rst_n0(rx_rst_n[0]), .rx_rst_n1(rx_rst_n[1]), .rx_rst_n2(rx_rst_n[2]), .rx_rst_n3(rx_rst_n[3]),
    .rx_d0(4'h0), .rx_d1(4'h0), .rx_d2(4'h0), .rx_d3(4'h0),
    .rx_frm0(1'b0), .rx_frm1(1'b0), .rx_frm2(1'b0), .rx_frm3(1'b0),
    .tx_fclk0(tx_fclk[0]), .tx_fclk1(tx_fclk[1]), .tx_fclk2(tx_fclk[2]), .tx_fclk3(tx_fclk[3]),
    .tx_d0(tx_d[0]), .tx_d1(tx_d[1]), .tx_d2(tx_d[2]), .tx_d3(tx_d[3]),
    .tx_frm0(tx_frm[0]), .tx_frm1(tx_frm[1]), .tx_frm2(tx_frm[2]), .tx_frm3(tx_frm[3]),
    .ul_axis_tdata, .ul_axis_tkeep, .ul_axis_tlast, .ul_axis_tvalid, .ul_axis_tready(1'b1),
    .dl_axis_tdata, .dl_axis_tkeep, .dl_axis_tlast, .dl_axis_tvalid, .dl_axis_tready,
    .sym_strobe, .sym_time,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out
  );

  // CLOCKS
  real core_period = 0.8;

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    high = $floor(core_period * 500.0) / 1000.0;
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(high);
      core_clk = 1'b0;
      #(core_period - high);
    end
  end

  initial begin
    #0.7;
    forever #(TX_HALF) tx_clk = ~tx_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.2 + 0.35 * lane);
      forever #(RX_HALF) rx_fclk[lane] = ~rx_fclk[lane];
    end
  end

  // ERRORS
  int errors = 0;
  int reports = 0;

  function automatic void error(string text);
    errors++;
    if (reports < 40) begin
      reports++;
      $display("DIRECTED error at %0.3f ns: %s", $realtime, text);
    end
  endfunction

  initial begin
    #(TIME_LIMIT_NS);
    $display("DIRECTED stopped at %0.1f ns", $realtime);
    $display("DIRECTED %0d errors", errors);
    $display("DIRECTED FAIL");
    $finish;
  end

  // PIN WATCH
  // From the fall of tx_rst_n until the second tx_clk rising edge after its release, when the reset
  // synchroniser lets the transmit side out, every nibble launched by a tx_clk edge must be idle and every
  // tx_fclk low. The pins are sampled just after each edge and checked on every change after the fall.
  bit watching = 1'b0;
  real fall_time = 0.0;
  int nibbles_bad = 0;                                    // {frame, data} not zero, over the lanes
  int frames_bad = 0;                                     // of which with the frame bit set
  int fclk_bad = 0;                                       // tx_fclk samples not low, over the lanes
  int changes_bad = 0;

  always @(posedge tx_clk or negedge tx_clk) begin
    if (watching && $realtime > fall_time) begin
      #0.2;
      for (int lane = 0; lane < 4; lane++) begin
        if ({tx_frm[lane], tx_d[lane]} !== 5'b0) begin
          nibbles_bad++;
          if (tx_frm[lane] !== 1'b0) frames_bad++;
          error($sformatf("lane %0d: nibble {%b, 0x%h} launched %0.3f ns after tx_rst_n fell", lane,
                          tx_frm[lane], tx_d[lane], $realtime - 0.2 - fall_time));
        end
        if (tx_fclk[lane] !== 1'b0) begin
          fclk_bad++;
          error($sformatf("tx_fclk%0d %b %0.3f ns after tx_rst_n fell", lane, tx_fclk[lane],
                          $realtime - fall_time));
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_pin_watch
    always @(tx_d[lane] or tx_frm[lane] or tx_fclk[lane]) begin
      if (watching && $realtime > fall_time && {tx_fclk[lane], tx_frm[lane], tx_d[lane]} !== 6'b0) begin
        changes_bad++;
        error($sformatf("lane %0d: pins {fclk, frm, d} moved to {%b, %b, 0x%h} in reset", lane, tx_fclk[lane],
                        tx_frm[lane], tx_d[lane]));
      end
    end
  end

  // RELEASE OF THE PIN GATE
  // The constraints leave the path from the transmit reset synchroniser through the pin gates untimed. That
  // holds only if the synchroniser's output rises at a tx_clk edge where both flops of every pin hold the same
  // level, so that no pin moves with it. Checked at every release.
  int releases = 0;
  wire gate_reset = dut.u_tx_reset_sync.rst_n_o;

  always @(posedge gate_reset) begin
    releases++;
    if (dut.u_tx_lane0.u_out.rise_q !== dut.u_tx_lane0.u_out.fall_q
        || dut.u_tx_lane1.u_out.rise_q !== dut.u_tx_lane1.u_out.fall_q
        || dut.u_tx_lane2.u_out.rise_q !== dut.u_tx_lane2.u_out.fall_q
        || dut.u_tx_lane3.u_out.rise_q !== dut.u_tx_lane3.u_out.fall_q) begin
      error("transmit reset released with a pin's output flops at different levels");
    end
  end

  // Totals over the case.
  int total_nibbles = 0;
  int total_frames = 0;
  int total_fclk = 0;
  int resets_fclk = 0;
  int resets_with_nibbles = 0;

  task automatic reset_transmit(string what);
    real hold = $urandom_range(8000, 60000) / 1000.0;
    real after;
    int fclk_at_fall = 0;
    tx_rst_n = 1'b0;
    fall_time = $realtime;
    nibbles_bad = 0;
    frames_bad = 0;
    fclk_bad = 0;
    changes_bad = 0;
    watching = 1'b1;
    #0.001;
    for (int lane = 0; lane < 4; lane++) begin
      if (tx_fclk[lane] !== 1'b0) begin
        fclk_at_fall++;
        error($sformatf("tx_fclk%0d %b just after tx_rst_n fell", lane, tx_fclk[lane]));
      end
    end
    #(hold - 0.001);
    tx_rst_n = 1'b1;
    repeat (2) @(posedge tx_clk);
    #0.3;
    watching = 1'b0;
    $display("DIRECTED %s, held %0.2f ns: %0d non-zero nibbles (%0d with frame bit 1), tx_fclk high at %0d samples",
             what, hold, nibbles_bad, frames_bad, fclk_bad + fclk_at_fall);
    total_nibbles += nibbles_bad;
    total_frames += frames_bad;
    total_fclk += fclk_bad + fclk_at_fall;
    if (fclk_bad + fclk_at_fall > 0) resets_fclk++;
    if (nibbles_bad > 0) resets_with_nibbles++;
    check_forwarded_clock(what);
  endtask

  // After the release every forwarded clock must follow tx_clk again.
  task automatic check_forwarded_clock(string what);
    int wrong = 0;
    repeat (6) @(posedge tx_clk);
    repeat (8) begin
      @(tx_clk);
      #(TX_HALF / 2.0);
      for (int lane = 0; lane < 4; lane++) if (tx_fclk[lane] !== tx_clk) wrong++;
    end
    if (wrong > 0) error($sformatf("%s: tx_fclk does not follow tx_clk after the release (%0d samples)", what, wrong));
  endtask

  // REGISTER PORT
  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    real limit;
    reg_addr = address;
    reg_wr = write;
    reg_wdata = data;
    #0.37;
    reg_req = 1'b1;
    limit = $realtime + 4000.0;
    while (reg_ack !== 1'b1 && $realtime < limit) #0.5;
    if (reg_ack !== 1'b1) error($sformatf("access to 0x%03x: no acknowledge", address));
    #0.2;
    result = reg_rdata;
    reg_req = 1'b0;
    limit = $realtime + 4000.0;
    while (reg_ack !== 1'b0 && $realtime < limit) #0.5;
    #0.3;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_status(int bit_index, string what);
    bit [31:0] status = '0;
    real limit = $realtime + 20000.0;
    while (!status[bit_index] && $realtime < limit) reg_access(1'b0, REG_STATUS, '0, status);
    if (!status[bit_index]) error($sformatf("STATUS bit %0d (%s) never set", bit_index, what));
  endtask

  // SYMBOL STROBE
  task automatic strobe(symbol_time_t symbol);
    @(negedge tx_clk);
    sym_strobe = 1'b1;
    sym_time = symbol;
    @(negedge tx_clk);
    sym_strobe = 1'b0;
  endtask

  // DOWNLINK
  // A whole-symbol packet of random PRBs for one stream. Beats change at the falling edge of core_clk.
  bit [7:0] seq_id [4] = '{8'd0, 8'd0, 8'd0, 8'd0};

  task automatic send(int stream, symbol_time_t symbol);
    fh_packet packet = new(1'b1);
    byte_queue_t bytes;
    int beats;
    packet.pc_id = 16'(stream);
    packet.seq_id = seq_id[stream]++;
    packet.time_fields = symbol;
    packet.num_prbu = 8'(PRBS);
    for (int k = 0; k < PRBS; k++) begin
      prb_t prb;
      prb.exponent = 4'($urandom_range(0, 7));
      for (int v = 0; v < RB_VALUES; v++) prb.mantissa[v] = 9'($urandom());
      packet.prbs.push_back(prb);
    end
    packet.to_bytes(bytes);
    beats = (bytes.size() + 7) / 8;
    @(negedge core_clk);
    for (int beat = 0; beat < beats; beat++) begin
      dl_axis_tvalid = 1'b1;
      dl_axis_tlast = (beat == beats - 1);
      dl_axis_tkeep = '0;
      dl_axis_tdata = '0;
      for (int i = 0; i < 8; i++) begin
        if (8 * beat + i < bytes.size()) begin
          dl_axis_tdata[8 * i +: 8] = bytes[8 * beat + i];
          dl_axis_tkeep[i] = 1'b1;
        end
      end
      @(negedge core_clk);
      while (dl_axis_tready !== 1'b1) @(negedge core_clk);
    end
    dl_axis_tvalid = 1'b0;
    dl_axis_tlast = 1'b0;
  endtask

  // START
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
  end

  task automatic start_up();
    #40.0;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    #3.3;
    core_rst_n = 1'b1;
    wait_status(0, "INIT_DONE");
    reg_write(REG_PRBS_PER_SYMBOL, PRBS);
    reg_write(REG_LEAD, LEAD);
    reg_write(REG_SYMBOL_LEN0, LENGTH);
    reg_write(REG_SYMBOL_LEN, LENGTH);
    reg_write(REG_CONTROL, 2);
  endtask

  // CASES
  // No strobe is given, so every lane sends idle. tx_rst_n falls at random times.
  task automatic idle();
    start_up();
    for (int k = 0; k < RESETS; k++) begin
      #($urandom_range(20000, 200000) / 1000.0);
      reset_transmit($sformatf("reset %0d, lanes idle", k));
    end
  endtask

  // Each reset falls at a random time inside a symbol of random data: a strobe for N makes time valid, every
  // stream sends its packet for N+1, and the strobe for N+1 plays it. The strobe for N plays zeros.
  task automatic playing();
    symbol_time_t symbol = make_symbol_time(17, 4, 0, 2);
    start_up();
    for (int k = 0; k < RESETS; k++) begin
      real strobe_time;
      real into;
      real limit;
      int data_seen;
      #200.0;
      strobe(symbol);
      strobe_time = $realtime;
      wait_status(1, "TIME_VALID");
      for (int stream = 0; stream < 4; stream++) send(stream, symbol_add(symbol, 1));
      #(strobe_time + LENGTH * core_period - $realtime);
      strobe(symbol_add(symbol, 1));

      limit = $realtime + 2000.0;
      while (tx_frm[0] !== 1'b1 && $realtime < limit) @(tx_clk);
      if (tx_frm[0] !== 1'b1) error($sformatf("reset %0d: the symbol never started on lane 0", k));
      into = $urandom_range(1000, int'(1000.0 * SYMBOL_NS) - 30000) / 1000.0;
      data_seen = 0;
      repeat ($rtoi(into / 0.25)) begin
        #0.25;
        for (int lane = 0; lane < 4; lane++) if (tx_d[lane] !== 4'h0) data_seen++;
      end
      #(into - 0.25 * $rtoi(into / 0.25));
      if (data_seen == 0) error($sformatf("reset %0d: no data on the lanes in the %0.1f ns before the fall", k, into));
      reset_transmit($sformatf("reset %0d, %0.2f ns into a symbol", k, into));
      symbol = symbol_add(symbol, 5);
    end
  endtask

  // RUN
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("case=%s", name)) name = "idle";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #0.002;
    $display("DIRECTED case %s, core_clk period %0.4f ns", name, core_period);

    case (name)
      "idle": idle();
      "playing": playing();
      default: error($sformatf("no case named %s", name));
    endcase

    $display("DIRECTED %0d resets: %0d non-zero nibbles in %0d of them (%0d with frame bit 1), tx_fclk high in %0d",
             RESETS, total_nibbles, resets_with_nibbles, total_frames, resets_fclk);
    $display("DIRECTED %0d releases of the pin gate checked", releases);
    if (releases < RESETS) error($sformatf("%0d releases of the pin gate seen, expected at least %0d", releases, RESETS));
    $display("DIRECTED %0d errors", errors);
    $display("DIRECTED %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
