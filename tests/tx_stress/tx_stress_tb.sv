`timescale 1ns/1ps

module tx_stress_tb #(
  parameter int RX_FIFO_DEPTH = 16,
  parameter int TX_FIFO_DEPTH = 16
);

  localparam int LANES = 4;
  localparam real TX_PERIOD = 2.0346;
  localparam int PRBS = 273;
  localparam int PAIRS = PRBS * 6;
  localparam int SYMBOL_CYCLES = 17536;   // tx_clk cycles of a symbol other than the first of a slot
  localparam int POINTER_BITS = $clog2(TX_FIFO_DEPTH) + 1;
  localparam int CORE_SIDE_CYCLES = 11;    // read pointer crossing and conversion 3, restart to FIFO write 8

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [LANES-1:0] rx_fclk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
  wire [LANES-1:0] tx_fclk;
  wire [3:0] tx_d [LANES];
  wire [LANES-1:0] tx_frm;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
  wire dl_axis_tready;
  logic sym_strobe = 1'b0;
  logic [23:0] sym_time = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;

  sennar_fhp #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH),
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) dut (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .rx_fclk0 (rx_fclk[0]), .rx_fclk1 (rx_fclk[1]), .rx_fclk2 (rx_fclk[2]), .rx_fclk3 (rx_fclk[3]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx_d0 ('0), .rx_d1 ('0), .rx_d2 ('0), .rx_d3 ('0),
    .rx_frm0 (1'b0), .rx_frm1 (1'b0), .rx_frm2 (1'b0), .rx_frm3 (1'b0),
    .tx_fclk0 (tx_fclk[0]), .tx_fclk1 (tx_fclk[1]), .tx_fclk2 (tx_fclk[2]), .tx_fclk3 (tx_fclk[3]),
    .tx_d0 (tx_d[0]), .tx_d1 (tx_d[1]), .tx_d2 (tx_d[2]), .tx_d3 (tx_d[3]),
    .tx_frm0 (tx_frm[0]), .tx_frm1 (tx_frm[1]), .tx_frm2 (tx_frm[2]), .tx_frm3 (tx_frm[3]),
    .ul_axis_tdata, .ul_axis_tkeep, .ul_axis_tlast, .ul_axis_tvalid, .ul_axis_tready (1'b1),
    .dl_axis_tdata ('0), .dl_axis_tkeep ('0), .dl_axis_tlast (1'b0), .dl_axis_tvalid (1'b0), .dl_axis_tready,
    .sym_strobe, .sym_time,
    .reg_req (1'b0), .reg_wr (1'b0), .reg_addr ('0), .reg_wdata ('0), .reg_ack, .reg_rdata,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out
  );

  // CASE
  real core_period = 0.9412;              // ns, from +period_ns
  int seed = 1;
  int symbols = 3;
  int symbol_cycles = SYMBOL_CYCLES;
  int pointer_delay = 0;
  real core_side_ns;
  real phase_fraction;
  real core_ppm = 0.0;
  real tx_ppm = 0.0;
  real core_phase;
  real tx_phase;
  real core_jitter = 0.0;
  int core_half_ps;
  int tx_half_ps;
  int state;
  bit case_ready = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0) $fatal(1, "core_clk period %0.4f ns", core_period);
    $display("STRESS core_clk period %0.4f ns", core_period);
    void'($value$plusargs("seed=%d", seed));
    state = seed;
    core_phase = core_period * ($unsigned($random(state)) % 1000) / 1000.0;
    tx_phase = TX_PERIOD * ($unsigned($random(state)) % 1000) / 1000.0;
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("symbol_cycles=%d", symbol_cycles));
    void'($value$plusargs("pointer_delay=%d", pointer_delay));
    void'($value$plusargs("core_ppm=%f", core_ppm));
    void'($value$plusargs("tx_ppm=%f", tx_ppm));
    void'($value$plusargs("core_phase=%f", core_phase));
    if ($value$plusargs("core_phase_fraction=%f", phase_fraction)) core_phase = core_period * phase_fraction;
    if (core_phase < 0.0 || core_phase >= core_period) begin
      $fatal(1, "core_clk phase %0.3f ns outside the period of %0.4f ns", core_phase, core_period);
    end
    void'($value$plusargs("tx_phase=%f", tx_phase));
    void'($value$plusargs("core_jitter=%f", core_jitter));
    // The core side of the credit round trip is a time, while the RTL's own part of it is a fixed number of
    // cycles, so only the rest is made up by the late pointer, to the nearest cycle at the run's period.
    if ($value$plusargs("core_side_ns=%f", core_side_ns)) begin
      if ($test$plusargs("pointer_delay=")) $fatal(1, "both pointer_delay and core_side_ns given");
      pointer_delay = int'(core_side_ns / core_period) - CORE_SIDE_CYCLES;
      if (pointer_delay < 0) $fatal(1, "core side of %0.2f ns shorter than %0d cycles", core_side_ns, CORE_SIDE_CYCLES);
    end
    core_half_ps = int'(core_period * 500.0);
    tx_half_ps = int'(TX_PERIOD * 500.0);
    $display("STRESS depths receive %0d, transmit %0d; core_clk %0.6f ns from %0.3f ns, jitter %0.3f ns; tx_clk %0.6f ns from %0.3f ns; read pointer delay %0d",
             RX_FIFO_DEPTH, TX_FIFO_DEPTH, core_period * (1.0 + core_ppm * 1e-6), core_phase, core_jitter,
             TX_PERIOD * (1.0 + tx_ppm * 1e-6), tx_phase, pointer_delay);
    case_ready = 1'b1;
  end

  // CLOCKS
  // Half periods are whole picoseconds. An offset is kept as a remainder and paid out in 1 ps steps, since
  // a half period scaled by it would round back to the nominal one below about 500 ppm. Jitter moves every
  // core edge by up to half its peak-to-peak value, rounded to 1 ps and summed, so the phase against tx_clk
  // wanders on top of the drift and the drift check can take the wander out.
  real core_owed = 0.0;
  real tx_owed = 0.0;
  longint core_wander_ps = 0;

  initial begin
    int shift;
    int step;

    wait (case_ready);
    #(core_phase + 0.05);
    forever begin
      shift = int'(1000.0 * core_jitter * (($unsigned($random(state)) % 1001) / 1000.0 - 0.5));
      core_owed += core_half_ps * core_ppm * 1e-6;
      step = int'(core_owed);
      core_owed -= step;
      #((core_half_ps + step + shift) / 1000.0);
      core_wander_ps += shift;
      core_clk = ~core_clk;
    end
  end

  initial begin
    int step;

    wait (case_ready);
    #(tx_phase + 0.05);
    forever begin
      tx_owed += tx_half_ps * tx_ppm * 1e-6;
      step = int'(tx_owed);
      tx_owed -= step;
      #((tx_half_ps + step) / 1000.0);
      tx_clk = ~tx_clk;
    end
  end

  // DRIFT
  // Rising edges counted from the first, against whole nominal periods.
  realtime core_first;
  realtime core_last;
  longint core_first_wander;
  longint core_last_wander;
  int core_cycles = 0;
  realtime tx_first;
  realtime tx_last;
  int tx_cycles = 0;

  initial begin
    wait (case_ready);
    @(posedge core_clk);
    core_first = $realtime;
    core_last = $realtime;
    core_first_wander = core_wander_ps;
    core_last_wander = core_wander_ps;
    forever begin
      @(posedge core_clk);
      core_last = $realtime;
      core_last_wander = core_wander_ps;
      core_cycles++;
    end
  end

  initial begin
    wait (case_ready);
    @(posedge tx_clk);
    tx_first = $realtime;
    tx_last = $realtime;
    forever begin
      @(posedge tx_clk);
      tx_last = $realtime;
      tx_cycles++;
    end
  end

  // Prints the drift of one clock and returns 1 when it is more than 1 ps from what its offset gives. Each
  // edge lies within 0.5 ps of where the offset puts it.
  function automatic int drift_check(string name, int cycles, int half_ps, realtime first, realtime last,
                                     longint wander_ps, real ppm);
    longint nominal_ps;
    longint drift_ps;
    real expected_ps;

    nominal_ps = longint'(cycles) * 2 * half_ps;
    drift_ps = longint'((last - first) * 1000.0) - nominal_ps - wander_ps;
    expected_ps = nominal_ps * ppm * 1e-6;
    if (wander_ps != 0) begin
      $display("STRESS %s drift %0.3f ns over %0d cycles, %0.2f ppm, jitter wander of %0.3f ns taken out", name,
               drift_ps / 1000.0, cycles, nominal_ps > 0 ? 1e6 * drift_ps / nominal_ps : 0.0, wander_ps / 1000.0);
    end else begin
      $display("STRESS %s drift %0.3f ns over %0d cycles, %0.2f ppm", name, drift_ps / 1000.0, cycles,
               nominal_ps > 0 ? 1e6 * drift_ps / nominal_ps : 0.0);
    end
    if (nominal_ps > 0 && drift_ps - expected_ps <= 1.001 && expected_ps - drift_ps <= 1.001) return 0;
    $error("%s drift %0.3f ns, expected %0.3f ns for %0.2f ppm", name, drift_ps / 1000.0, expected_ps / 1000.0, ppm);
    return 1;
  endfunction

  // Each half period is rounded to the 1 ps precision, so the periods that run can differ from those asked
  // for (0.942 ns and 2.034 ns at the defaults). They are measured to show which.
  initial begin
    realtime core_start;
    realtime core_mean;
    realtime tx_start;
    realtime tx_mean;

    wait (case_ready);
    fork
      begin
        @(posedge core_clk);
        core_start = $realtime;
        repeat (1000) @(posedge core_clk);
        core_mean = ($realtime - core_start) / 1000.0;
      end
      begin
        @(posedge tx_clk);
        tx_start = $realtime;
        repeat (1000) @(posedge tx_clk);
        tx_mean = ($realtime - tx_start) / 1000.0;
      end
    join
    $display("STRESS measured over 1000 cycles: core_clk %0.4f ns, tx_clk %0.4f ns", core_mean, tx_mean);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_rx_clock
    initial begin
      #(0.3 * l + 0.1);
      forever #(TX_PERIOD / 2.0) rx_fclk[l] = ~rx_fclk[l];
    end
  end

  // WATCHES
  logic [LANES-1:0][POINTER_BITS-1:0] delayed;

  tx_lane_watch #(.POINTER_BITS(POINTER_BITS), .PAIRS(PAIRS)) u_watch0 (
    .core_clk, .wr_en (dut.tx_wr_en[0]), .wr_last (dut.tx_wr_data[0][64]), .tx_clk,
    .link_up (dut.u_tx_lane0.fifo_link_up), .slot_end (dut.u_tx_lane0.slot_end),
    .in_symbol (dut.u_tx_lane0.in_symbol), .take (dut.u_tx_lane0.take_entry), .drop (dut.u_tx_lane0.drop_entry),
    .entry_first (dut.u_tx_lane0.entry_first), .entry_last (dut.u_tx_lane0.entry_last),
    .underflow (dut.u_tx_lane0.underflow), .wr_binary (dut.u_tx_fifo0.wr_binary),
    .wr_gray_sync (dut.u_tx_fifo0.wr_gray_sync), .rd_binary (dut.u_tx_fifo0.rd_binary)
  );

  tx_lane_watch #(.POINTER_BITS(POINTER_BITS), .PAIRS(PAIRS)) u_watch1 (
    .core_clk, .wr_en (dut.tx_wr_en[1]), .wr_last (dut.tx_wr_data[1][64]), .tx_clk,
    .link_up (dut.u_tx_lane1.fifo_link_up), .slot_end (dut.u_tx_lane1.slot_end),
    .in_symbol (dut.u_tx_lane1.in_symbol), .take (dut.u_tx_lane1.take_entry), .drop (dut.u_tx_lane1.drop_entry),
    .entry_first (dut.u_tx_lane1.entry_first), .entry_last (dut.u_tx_lane1.entry_last),
    .underflow (dut.u_tx_lane1.underflow), .wr_binary (dut.u_tx_fifo1.wr_binary),
    .wr_gray_sync (dut.u_tx_fifo1.wr_gray_sync), .rd_binary (dut.u_tx_fifo1.rd_binary)
  );

  tx_lane_watch #(.POINTER_BITS(POINTER_BITS), .PAIRS(PAIRS)) u_watch2 (
    .core_clk, .wr_en (dut.tx_wr_en[2]), .wr_last (dut.tx_wr_data[2][64]), .tx_clk,
    .link_up (dut.u_tx_lane2.fifo_link_up), .slot_end (dut.u_tx_lane2.slot_end),
    .in_symbol (dut.u_tx_lane2.in_symbol), .take (dut.u_tx_lane2.take_entry), .drop (dut.u_tx_lane2.drop_entry),
    .entry_first (dut.u_tx_lane2.entry_first), .entry_last (dut.u_tx_lane2.entry_last),
    .underflow (dut.u_tx_lane2.underflow), .wr_binary (dut.u_tx_fifo2.wr_binary),
    .wr_gray_sync (dut.u_tx_fifo2.wr_gray_sync), .rd_binary (dut.u_tx_fifo2.rd_binary)
  );

  tx_lane_watch #(.POINTER_BITS(POINTER_BITS), .PAIRS(PAIRS)) u_watch3 (
    .core_clk, .wr_en (dut.tx_wr_en[3]), .wr_last (dut.tx_wr_data[3][64]), .tx_clk,
    .link_up (dut.u_tx_lane3.fifo_link_up), .slot_end (dut.u_tx_lane3.slot_end),
    .in_symbol (dut.u_tx_lane3.in_symbol), .take (dut.u_tx_lane3.take_entry), .drop (dut.u_tx_lane3.drop_entry),
    .entry_first (dut.u_tx_lane3.entry_first), .entry_last (dut.u_tx_lane3.entry_last),
    .underflow (dut.u_tx_lane3.underflow), .wr_binary (dut.u_tx_fifo3.wr_binary),
    .wr_gray_sync (dut.u_tx_fifo3.wr_gray_sync), .rd_binary (dut.u_tx_fifo3.rd_binary)
  );

  // EXTRA CROSSING LATENCY
  // A delayed copy is forced onto the registered read pointer of every transmit FIFO, so the playout sees
  // freed entries pointer_delay core cycles late.
  pointer_delay #(.POINTER_BITS(POINTER_BITS)) u_delay0 (
    .clk (core_clk), .link_up (dut.u_tx_fifo0.wr_link_up), .delay (pointer_delay),
    .gray (dut.u_tx_fifo0.rd_gray_sync), .binary (delayed[0])
  );

  pointer_delay #(.POINTER_BITS(POINTER_BITS)) u_delay1 (
    .clk (core_clk), .link_up (dut.u_tx_fifo1.wr_link_up), .delay (pointer_delay),
    .gray (dut.u_tx_fifo1.rd_gray_sync), .binary (delayed[1])
  );

  pointer_delay #(.POINTER_BITS(POINTER_BITS)) u_delay2 (
    .clk (core_clk), .link_up (dut.u_tx_fifo2.wr_link_up), .delay (pointer_delay),
    .gray (dut.u_tx_fifo2.rd_gray_sync), .binary (delayed[2])
  );

  pointer_delay #(.POINTER_BITS(POINTER_BITS)) u_delay3 (
    .clk (core_clk), .link_up (dut.u_tx_fifo3.wr_link_up), .delay (pointer_delay),
    .gray (dut.u_tx_fifo3.rd_gray_sync), .binary (delayed[3])
  );

  initial begin
    wait (case_ready);
    if (pointer_delay > u_delay0.MAX_DELAY) $fatal(1, "read pointer delay %0d above %0d", pointer_delay, u_delay0.MAX_DELAY);
    if (pointer_delay > 0) begin
      force dut.u_tx_fifo0.rd_binary_sync = delayed[0];
      force dut.u_tx_fifo1.rd_binary_sync = delayed[1];
      force dut.u_tx_fifo2.rd_binary_sync = delayed[2];
      force dut.u_tx_fifo3.rd_binary_sync = delayed[3];
    end
  end

  // RUN
  int underflows [LANES];
  int played [LANES];
  int short_symbols [LANES];
  int drops [LANES];
  int decisions [LANES];
  int min_seen [LANES];
  int min_real [LANES];
  int largest [LANES];
  int refused [LANES];
  int worst_seen;
  int failures;

  initial begin
    wait (case_ready);
    #50;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    #1000;

    // STROBES
    // One strobe a symbol on tx_clk, each starting a pass of every PRB on all four lanes.
    for (int s = 0; s < symbols; s++) begin
      @(posedge tx_clk);
      #0.2 sym_strobe = 1'b1;
      sym_time = 24'(s + 16);
      @(posedge tx_clk);
      #0.2 sym_strobe = 1'b0;
      if (s < symbols - 1) repeat (symbol_cycles - 2) @(posedge tx_clk);
    end
    repeat ((PAIRS + 64) * 8) @(posedge tx_clk);

    // RESULTS
    underflows = '{u_watch0.underflows, u_watch1.underflows, u_watch2.underflows, u_watch3.underflows};
    played = '{u_watch0.symbols, u_watch1.symbols, u_watch2.symbols, u_watch3.symbols};
    short_symbols = '{u_watch0.short_symbols, u_watch1.short_symbols, u_watch2.short_symbols,
                      u_watch3.short_symbols};
    drops = '{u_watch0.drops, u_watch1.drops, u_watch2.drops, u_watch3.drops};
    decisions = '{u_watch0.decisions, u_watch1.decisions, u_watch2.decisions, u_watch3.decisions};
    min_seen = '{u_watch0.min_seen, u_watch1.min_seen, u_watch2.min_seen, u_watch3.min_seen};
    min_real = '{u_watch0.min_real, u_watch1.min_real, u_watch2.min_real, u_watch3.min_real};
    largest = '{dut.u_tx_fifo0.u_watch.max_seen, dut.u_tx_fifo1.u_watch.max_seen,
                dut.u_tx_fifo2.u_watch.max_seen, dut.u_tx_fifo3.u_watch.max_seen};
    refused = '{dut.u_tx_fifo0.u_watch.refused, dut.u_tx_fifo1.u_watch.refused,
                dut.u_tx_fifo2.u_watch.refused, dut.u_tx_fifo3.u_watch.refused};

    worst_seen = TX_FIFO_DEPTH + 1;
    failures = 0;
    for (int l = 0; l < LANES; l++) begin
      $display("TRANSMIT LANE %0d symbols %0d of %0d, short %0d, underflow slots %0d, drops %0d, fill at %0d decisions: seen %0d, true %0d, largest %0d, refused writes %0d",
               l, played[l], symbols, short_symbols[l], underflows[l], drops[l], decisions[l],
               decisions[l] > 0 ? min_seen[l] : -1, decisions[l] > 0 ? min_real[l] : -1, largest[l], refused[l]);
      if (decisions[l] > 0 && min_seen[l] < worst_seen) worst_seen = min_seen[l];
      if (played[l] != symbols) begin
        $error("lane %0d played %0d of %0d symbols", l, played[l], symbols);
        failures++;
      end
      if (short_symbols[l] != 0 || drops[l] != 0) begin
        $error("lane %0d: %0d symbols short, %0d pairs dropped", l, short_symbols[l], drops[l]);
        failures++;
      end
      if (underflows[l] != 0) begin
        $error("lane %0d sent %0d underflow slots", l, underflows[l]);
        failures++;
      end
      if (decisions[l] == 0) begin
        $error("lane %0d made no slot decision inside a symbol", l);
        failures++;
      end
      if (refused[l] != 0) begin
        $error("transmit FIFO %0d refused %0d writes", l, refused[l]);
        failures++;
      end
    end
    failures += drift_check("core_clk", core_cycles, core_half_ps, core_first, core_last,
                            core_last_wander - core_first_wander, core_ppm);
    failures += drift_check("tx_clk", tx_cycles, tx_half_ps, tx_first, tx_last, 0, tx_ppm);
    $display("TRANSMIT FILL seen at the decisions of lane 0: %0d at 1, %0d at 2, %0d at 3, %0d at 4",
             u_watch0.seen_count[1], u_watch0.seen_count[2], u_watch0.seen_count[3], u_watch0.seen_count[4]);
    if (worst_seen > TX_FIFO_DEPTH) $display("STRESS transmit FIFO minimum fill none, depth %0d", TX_FIFO_DEPTH);
    else $display("STRESS transmit FIFO minimum fill %0d, depth %0d", worst_seen, TX_FIFO_DEPTH);
    if (failures == 0) $display("STRESS PASS");
    else $display("STRESS FAIL");
    $finish;
  end

endmodule
