`timescale 1ns/1ps

module stress_tb #(
  parameter int RX_FIFO_DEPTH = 16,
  parameter int TX_FIFO_DEPTH = 16
);

  localparam int LANES = 4;
  localparam real LANE_PERIOD = 2.0345;
  localparam int PRBS = 273;
  localparam int SYMBOL_SLOTS = 4384;     // element slots of a 30 kHz symbol, data in the first PRBS * 12
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_PRBS_PER_PACKET = 12'h00C;

  // DUT PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b0;
  logic [LANES-1:0] rx_fclk = '0;
  logic [LANES-1:0] rx_rst_n = '0;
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

  sennar_fhp #(
    .RX_FIFO_DEPTH (RX_FIFO_DEPTH),
    .TX_FIFO_DEPTH (TX_FIFO_DEPTH)
  ) dut (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .rx_fclk0 (rx_fclk[0]), .rx_fclk1 (rx_fclk[1]), .rx_fclk2 (rx_fclk[2]), .rx_fclk3 (rx_fclk[3]),
    .rx_rst_n0 (rx_rst_n[0]), .rx_rst_n1 (rx_rst_n[1]), .rx_rst_n2 (rx_rst_n[2]), .rx_rst_n3 (rx_rst_n[3]),
    .rx_d0 (rx_d[0]), .rx_d1 (rx_d[1]), .rx_d2 (rx_d[2]), .rx_d3 (rx_d[3]),
    .rx_frm0 (rx_frm[0]), .rx_frm1 (rx_frm[1]), .rx_frm2 (rx_frm[2]), .rx_frm3 (rx_frm[3]),
    .tx_fclk0 (tx_fclk[0]), .tx_fclk1 (tx_fclk[1]), .tx_fclk2 (tx_fclk[2]), .tx_fclk3 (tx_fclk[3]),
    .tx_d0 (tx_d[0]), .tx_d1 (tx_d[1]), .tx_d2 (tx_d[2]), .tx_d3 (tx_d[3]),
    .tx_frm0 (tx_frm[0]), .tx_frm1 (tx_frm[1]), .tx_frm2 (tx_frm[2]), .tx_frm3 (tx_frm[3]),
    .ul_axis_tdata, .ul_axis_tkeep, .ul_axis_tlast, .ul_axis_tvalid, .ul_axis_tready,
    .dl_axis_tdata ('0), .dl_axis_tkeep ('0), .dl_axis_tlast (1'b0), .dl_axis_tvalid (1'b0), .dl_axis_tready,
    .sym_strobe, .sym_time,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out
  );

  // CASE
  real core_period = 0.9412;              // ns, from +period_ns
  int seed = 1;
  int symbols = 2;
  int prbs_per_packet = 0;
  int occupancy_limit = 32;
  real low_start = 1e12;
  real low_len = 0.0;
  real toggle_start = 1e12;
  real toggle_len = 0.0;
  real toggle_step = 1.0;                 // ns a draw of the random ready level lasts
  int toggle_percent = 50;
  real lane_period [LANES];
  real lane_offset [LANES] = '{default: 0.0};
  real lane_ppm [LANES] = '{default: 0.0};
  int lane_delay [LANES] = '{default: 0};
  bit case_ready = 1'b0;
  bit lanes_go = 1'b0;

  initial begin
    real ppm;

    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period <= 0.0) $fatal(1, "core_clk period %0.4f ns", core_period);
    $display("STRESS core_clk period %0.4f ns", core_period);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("symbols=%d", symbols));
    void'($value$plusargs("prbs_per_packet=%d", prbs_per_packet));
    void'($value$plusargs("occupancy_limit=%d", occupancy_limit));
    void'($value$plusargs("low_start=%f", low_start));
    void'($value$plusargs("low_len=%f", low_len));
    void'($value$plusargs("toggle_start=%f", toggle_start));
    void'($value$plusargs("toggle_len=%f", toggle_len));
    void'($value$plusargs("toggle_percent=%d", toggle_percent));
    void'($value$plusargs("toggle_step=%f", toggle_step));
    if (toggle_step <= 0.0) $fatal(1, "ready toggle step %0.3f ns", toggle_step);
    for (int l = 0; l < LANES; l++) begin
      lane_period[l] = LANE_PERIOD;
      void'($value$plusargs($sformatf("offset%0d=%%f", l), lane_offset[l]));
      void'($value$plusargs($sformatf("delay%0d=%%d", l), lane_delay[l]));
      if ($value$plusargs($sformatf("ppm%0d=%%f", l), ppm)) begin
        lane_period[l] = LANE_PERIOD * (1.0 + ppm * 1e-6);
        lane_ppm[l] = ppm;
      end
    end
    case_ready = 1'b1;
  end

  // CLOCKS
  initial begin
    wait (case_ready);
    forever #(core_period / 2) core_clk = ~core_clk;
  end

  always #(LANE_PERIOD / 2) tx_clk = ~tx_clk;

  // Each half period is rounded to the 1 ps precision, so the period that runs can differ from the one asked
  // for (0.942 ns for 0.9412). It is measured to show which.
  initial begin
    realtime first;

    wait (case_ready);
    @(posedge core_clk);
    first = $realtime;
    repeat (1000) @(posedge core_clk);
    $display("STRESS measured over 1000 cycles: core_clk %0.4f ns", ($realtime - first) / 1000.0);
  end

  // A lane's half period is a whole number of picoseconds, and its offset is kept as a remainder and paid
  // out in 1 ps steps. A half period scaled by the offset alone would round back to the nominal one below
  // about 500 ppm.
  localparam int LANE_HALF_PS = int'(LANE_PERIOD * 500.0);
  real lane_owed [LANES] = '{default: 0.0};

  for (genvar l = 0; l < LANES; l++) begin : g_clock
    initial begin
      int step;

      wait (case_ready);
      #(lane_offset[l] - $floor(lane_offset[l] / lane_period[l]) * lane_period[l] + 0.1);
      forever begin
        lane_owed[l] += LANE_HALF_PS * lane_ppm[l] * 1e-6;
        step = int'(lane_owed[l]);
        lane_owed[l] -= step;
        #((LANE_HALF_PS + step) / 1000.0);
        rx_fclk[l] = ~rx_fclk[l];
      end
    end
  end

  // LANE DRIFT
  // Edges counted from the first rising one, against whole nominal periods.
  realtime lane_first [LANES];
  realtime lane_last [LANES];
  int lane_cycles [LANES] = '{default: 0};

  for (genvar l = 0; l < LANES; l++) begin : g_drift
    initial begin
      wait (case_ready);
      @(posedge rx_fclk[l]);
      lane_first[l] = $realtime;
      lane_last[l] = $realtime;
      forever begin
        @(posedge rx_fclk[l]);
        lane_last[l] = $realtime;
        lane_cycles[l]++;
      end
    end
  end

  // LANE TRAFFIC
  // Each element slot is eight nibbles on both edges, random data in the first PRBS * 12 slots of a symbol.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    initial begin
      logic [31:0] element;
      int state;

      wait (lanes_go);
      state = seed * LANES + l;
      @(posedge rx_fclk[l]);
      repeat (lane_delay[l] * 4) @(posedge rx_fclk[l]);
      for (int s = 0; s < symbols; s++) begin
        for (int slot = 0; slot < SYMBOL_SLOTS; slot++) begin
          element = (slot < PRBS * 12) ? $random(state) : 32'd0;
          for (int n = 0; n < 8; n++) begin
            #(lane_period[l] / 4);
            rx_d[l] = element[31 - 4 * n -: 4];
            rx_frm[l] = (slot == 0);
            if (n % 2 == 0) @(negedge rx_fclk[l]);
            else @(posedge rx_fclk[l]);
          end
        end
      end
      rx_frm[l] = 1'b0;
      rx_d[l] = '0;
    end
  end

  // MAC READY
  // The random level is drawn on a grid of toggle_step ns from toggle_start, every slot of it drawn in order
  // whether a core edge falls in it or not, so a case gives the same ready waveform at every core period.
  initial begin
    int state;
    int slot;
    int drawn;
    logic level;

    wait (case_ready);
    state = seed;
    drawn = 0;
    level = 1'b1;
    forever begin
      @(negedge core_clk);
      if ($realtime >= low_start && $realtime < low_start + low_len) begin
        ul_axis_tready = 1'b0;
      end else if ($realtime >= toggle_start && $realtime < toggle_start + toggle_len) begin
        slot = int'($floor(($realtime - toggle_start) / toggle_step));
        while (drawn <= slot) begin
          level = ($unsigned($random(state)) % 100 < toggle_percent);
          drawn++;
        end
        ul_axis_tready = level;
      end else begin
        ul_axis_tready = 1'b1;
      end
    end
  end

  // REGISTER PORT
  task automatic write_register(input bit [11:0] address, input bit [31:0] data);
    reg_addr = address;
    reg_wr = 1'b1;
    reg_wdata = data;
    #1 reg_req = 1'b1;
    wait (reg_ack);
    #1 reg_req = 1'b0;
    wait (!reg_ack);
  endtask

  // RUN
  int expected_elements;
  int largest;
  int failures;
  int rx_real [LANES];
  int rx_seen [LANES];
  int rx_elements [LANES];
  int rx_overruns [LANES];
  int rx_full [LANES];
  int full_total;

  initial begin
    real run_ns;

    #50;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    #200;
    if (prbs_per_packet > 0) write_register(REG_PRBS_PER_PACKET, 32'(prbs_per_packet));
    write_register(REG_CONTROL, 32'h1);

    // One strobe makes the symbol time valid.
    @(posedge tx_clk);
    #0.2 sym_strobe = 1'b1;
    @(posedge tx_clk);
    #0.2 sym_strobe = 1'b0;
    #500;

    lanes_go = 1'b1;
    run_ns = 0.0;
    for (int l = 0; l < LANES; l++) begin
      if ((lane_delay[l] + symbols * SYMBOL_SLOTS) * 4 * lane_period[l] > run_ns) begin
        run_ns = (lane_delay[l] + symbols * SYMBOL_SLOTS) * 4 * lane_period[l];
      end
    end
    #(run_ns + 2000.0);

    // RESULTS
    rx_real = '{dut.u_rx_fifo0.u_watch.max_real, dut.u_rx_fifo1.u_watch.max_real,
                dut.u_rx_fifo2.u_watch.max_real, dut.u_rx_fifo3.u_watch.max_real};
    rx_seen = '{dut.u_rx_fifo0.u_watch.max_seen, dut.u_rx_fifo1.u_watch.max_seen,
                dut.u_rx_fifo2.u_watch.max_seen, dut.u_rx_fifo3.u_watch.max_seen};
    rx_elements = '{dut.u_rx_lane0.u_watch.elements, dut.u_rx_lane1.u_watch.elements,
                    dut.u_rx_lane2.u_watch.elements, dut.u_rx_lane3.u_watch.elements};
    rx_overruns = '{dut.u_rx_lane0.u_watch.overruns, dut.u_rx_lane1.u_watch.overruns,
                    dut.u_rx_lane2.u_watch.overruns, dut.u_rx_lane3.u_watch.overruns};
    rx_full = '{dut.u_rx_fifo0.u_watch.full_cycles, dut.u_rx_fifo1.u_watch.full_cycles,
                dut.u_rx_fifo2.u_watch.full_cycles, dut.u_rx_fifo3.u_watch.full_cycles};

    expected_elements = symbols * PRBS * 12;
    largest = 0;
    full_total = 0;
    failures = 0;
    for (int l = 0; l < LANES; l++) begin
      $display("RECEIVE FIFO %0d occupancy %0d, seen by the lane %0d, elements %0d of %0d, overruns %0d, full %0d cycles",
               l, rx_real[l], rx_seen[l], rx_elements[l], expected_elements, rx_overruns[l], rx_full[l]);
      if (rx_seen[l] > largest) largest = rx_seen[l];
      full_total += rx_full[l];
      if (rx_overruns[l] != 0) begin
        $error("receive FIFO %0d overran %0d times", l, rx_overruns[l]);
        failures++;
      end
      if (rx_elements[l] != expected_elements) begin
        $error("lane %0d delivered %0d elements, expected %0d", l, rx_elements[l], expected_elements);
        failures++;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (rx_seen[l] > occupancy_limit) begin
        $error("receive FIFO %0d reached %0d entries, above the limit of %0d", l, rx_seen[l], occupancy_limit);
        failures++;
      end
      if (rx_full[l] != 0) begin
        $error("receive FIFO %0d full for %0d lane cycles", l, rx_full[l]);
        failures++;
      end
    end

    // Each edge lies within 0.5 ps of where the offset puts it, so the drift can be 1 ps off.
    for (int l = 0; l < LANES; l++) begin
      longint nominal_ps;
      longint drift_ps;
      real expected_ps;

      nominal_ps = longint'(lane_cycles[l]) * 2 * LANE_HALF_PS;
      drift_ps = longint'((lane_last[l] - lane_first[l]) * 1000.0) - nominal_ps;
      expected_ps = nominal_ps * lane_ppm[l] * 1e-6;
      $display("STRESS rx_fclk%0d drift %0.3f ns over %0d cycles, %0.2f ppm", l, drift_ps / 1000.0, lane_cycles[l],
               nominal_ps > 0 ? 1e6 * drift_ps / nominal_ps : 0.0);
      if (nominal_ps == 0 || drift_ps - expected_ps > 1.001 || expected_ps - drift_ps > 1.001) begin
        $error("rx_fclk%0d drift %0.3f ns, expected %0.3f ns for %0.2f ppm", l, drift_ps / 1000.0,
               expected_ps / 1000.0, lane_ppm[l]);
        failures++;
      end
    end

    for (int s = 0; s < LANES; s++) begin
      $display("READ HOLD stream %0d longest %0d cycles", s, dut.u_ul_compress.u_watch.longest[s]);
    end
    $display("PACKETIZER longest RB %0d cycles", dut.u_ul_packetizer.u_watch.longest);
    $display("FRAME BUFFER longest hold of a word %0d cycles, packets dropped %0d",
             dut.u_ul_framebuf.u_watch.longest, dut.u_ul_framebuf.u_watch.drops);
    $display("STRESS receive FIFO occupancy %0d, limit %0d, depth %0d, full %0d cycles", largest, occupancy_limit,
             RX_FIFO_DEPTH, full_total);
    if (failures == 0) $display("STRESS PASS");
    else $display("STRESS FAIL");
    $finish;
  end

endmodule
