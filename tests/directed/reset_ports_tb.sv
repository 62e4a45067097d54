`timescale 1ns/1ps

module reset_ports_tb;

  import fhp_ref_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_PRBS_PER_SYMBOL = 12'h008;
  localparam bit [11:0] REG_PRBS_PER_PACKET = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h040;
  localparam bit [31:0] ID_VALUE = 32'h46485001;
  localparam real TX_HALF = 1.0173;
  localparam real RX_HALF = 1.0172;
  localparam int RUNNING_RESETS = 8;
  localparam int STOPPED_RESETS = 3;
  localparam real TIME_LIMIT_NS = 200000.0;

  // DUT
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic tx_clk = 1'b0;
  logic tx_rst_n = 1'b1;
  logic [3:0] rx_fclk = '0;
  logic [3:0] rx_rst_n = '1;
  logic [3:0] rx_d0 = '0;
  logic rx_frm0 = 1'b0;
  wire [3:0] tx_fclk;
  wire [3:0] tx_d [4];
  wire [3:0] tx_frm;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
  logic ul_axis_tready = 1'b0;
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
    .rx_d0, .rx_d1(4'h0), .rx_d2(4'h0), .rx_d3(4'h0),
    .rx_frm0, .rx_frm1(1'b0), .rx_frm2(1'b0), .rx_frm3(1'b0),
    .tx_fclk0(tx_fclk[0]), .tx_fclk1(tx_fclk[1]), .tx_fclk2(tx_fclk[2]), .tx_fclk3(tx_fclk[3]),
    .tx_d0(tx_d[0]), .tx_d1(tx_d[1]), .tx_d2(tx_d[2]), .tx_d3(tx_d[3]),
    .tx_frm0(tx_frm[0]), .tx_frm1(tx_frm[1]), .tx_frm2(tx_frm[2]), .tx_frm3(tx_frm[3]),
    .ul_axis_tdata, .ul_axis_tkeep, .ul_axis_tlast, .ul_axis_tvalid, .ul_axis_tready,
    .dl_axis_tdata, .dl_axis_tkeep, .dl_axis_tlast, .dl_axis_tvalid, .dl_axis_tready,
    .sym_strobe, .sym_time,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out
  );

  // CLOCKS
  // core_clk can be held low, and starts again with a whole high phase.
  real core_period = 0.8;
  real core_high = 0.4;
  bit core_clock_on = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    core_high = $floor(core_period * 500.0) / 1000.0;
    #0.3;
    forever begin
      core_clk = core_clock_on;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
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

  // PORT WATCH
  // From the fall of core_rst_n until the second core_clk rising edge after its release, when the reset
  // synchroniser lets the core out, the three ports must be low. They are checked on every change, at every
  // core_clk edge as the outside samples them, and just after every edge. A beat or an acknowledge that the
  // outside would take at a rising edge is counted.
  bit watching = 1'b0;
  real watch_start = 0.0;
  int ul_open_edges = 0;
  int dl_open_edges = 0;
  int ack_edges = 0;
  int bad_levels = 0;

  function automatic void check_ports(string when);
    if (ul_axis_tvalid !== 1'b0) begin
      bad_levels++;
      error($sformatf("ul_axis_tvalid %b %s in reset", ul_axis_tvalid, when));
    end
    if (dl_axis_tready !== 1'b0) begin
      bad_levels++;
      error($sformatf("dl_axis_tready %b %s in reset", dl_axis_tready, when));
    end
    if (reg_ack !== 1'b0) begin
      bad_levels++;
      error($sformatf("reg_ack %b %s in reset", reg_ack, when));
    end
  endfunction

  always @(ul_axis_tvalid or dl_axis_tready or reg_ack) begin
    if (watching && $realtime > watch_start) check_ports("on a change");
  end

  always @(posedge core_clk) begin
    if (watching) begin
      if (ul_axis_tvalid !== 1'b0 && ul_axis_tready) ul_open_edges++;
      if (dl_axis_tready !== 1'b0 && dl_axis_tvalid) dl_open_edges++;
      if (reg_ack !== 1'b0 && reg_req) ack_edges++;
      check_ports("at a rising edge");
      #0.05;
      check_ports("after a rising edge");
    end
  end

  always @(negedge core_clk) begin
    if (watching) check_ports("at a falling edge");
  end

  task automatic watch_from_fall();
    watch_start = $realtime;
    watching = 1'b1;
    ul_open_edges = 0;
    dl_open_edges = 0;
    ack_edges = 0;
    bad_levels = 0;
    #0.001;
    check_ports("just after the fall");
  endtask

  // Ends the watch after the synchroniser's second edge has been checked.
  task automatic watch_to_release();
    repeat (2) @(posedge core_clk);
    #0.1;
    watching = 1'b0;
  endtask

  // REGISTER PORT
  task automatic reg_request(bit write, bit [11:0] address, bit [31:0] data);
    reg_addr = address;
    reg_wr = write;
    reg_wdata = data;
    #0.37;
    reg_req = 1'b1;
  endtask

  task automatic reg_wait_ack(bit level, string what);
    real limit = $realtime + 4000.0;
    while (reg_ack !== level) begin
      #0.5;
      if ($realtime > limit) begin
        error($sformatf("%s: reg_ack not %b within 4 us", what, level));
        break;
      end
    end
  endtask

  task automatic reg_access(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] result);
    reg_request(write, address, data);
    reg_wait_ack(1'b1, $sformatf("access to 0x%03x", address));
    #0.2;
    result = reg_rdata;
    reg_req = 1'b0;
    reg_wait_ack(1'b0, $sformatf("access to 0x%03x", address));
    #0.3;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic wait_status(int bit_index, string what);
    bit [31:0] status = '0;
    real limit = $realtime + 20000.0;
    while (!status[bit_index]) begin
      reg_read(REG_STATUS, status);
      if ($realtime > limit) begin
        error($sformatf("STATUS bit %0d (%s) never set", bit_index, what));
        break;
      end
    end
  endtask

  // RECEIVE LANE 0
  // One nibble {frame, data} on each edge of rx_fclk0, a quarter period after the edge.
  bit [4:0] rx_nibbles[$];

  always @(rx_fclk[0]) begin
    bit [4:0] nibble;
    #(RX_HALF / 2.0);
    nibble = (rx_nibbles.size() > 0) ? rx_nibbles.pop_front() : 5'b0;
    {rx_frm0, rx_d0} = nibble;
  end

  // A symbol of one PRB, with random elements and a frame bit on the first.
  task automatic queue_symbol();
    repeat (8) rx_nibbles.push_back(5'b0);
    for (int element = 0; element < RB_ELEMENTS; element++) begin
      bit [31:0] word = $urandom();
      for (int j = 0; j < 8; j++) rx_nibbles.push_back({element == 0, word[31 - 4 * j -: 4]});
    end
  endtask

  // SYMBOL STROBE
  int symbol_count = 0;

  task automatic strobe();
    @(negedge tx_clk);
    sym_strobe = 1'b1;
    sym_time = make_symbol_time(40, 2, 1, symbol_count % 14);
    symbol_count++;
    @(negedge tx_clk);
    sym_strobe = 1'b0;
  endtask

  // START AND SET-UP
  // Every domain falls into reset just after time 0, so that the synchronisers see an edge.
  initial begin
    #0.001;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
  end

  task automatic release_all();
    #40.0;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    #3.3;
    core_rst_n = 1'b1;
  endtask

  // Brings the three ports high as the rule's starting point: a one-PRB uplink packet waits on ul_axis with
  // ul_axis_tready low, no downlink beat is offered, and a register read has been acknowledged with reg_req
  // still high.
  task automatic ports_high(output bit reached);
    real limit;
    wait_status(0, "INIT_DONE");
    reg_write(REG_PRBS_PER_SYMBOL, 1);
    reg_write(REG_PRBS_PER_PACKET, 1);
    strobe();
    wait_status(1, "TIME_VALID");
    reg_write(REG_CONTROL, 1);
    queue_symbol();
    limit = $realtime + 3000.0;
    while (ul_axis_tvalid !== 1'b1 && $realtime < limit) @(negedge core_clk);
    reg_request(1'b0, REG_ID, '0);
    reg_wait_ack(1'b1, "read of ID before the reset");
    repeat (3) @(negedge core_clk);
    reached = (ul_axis_tvalid === 1'b1) && (dl_axis_tready === 1'b1) && (reg_ack === 1'b1);
    if (!reached)
      error($sformatf("set-up: ul_axis_tvalid %b, dl_axis_tready %b, reg_ack %b, expected all 1", ul_axis_tvalid,
                      dl_axis_tready, reg_ack));
  endtask

  // After the watch the held read is served, and the core comes up again with dl_axis_tready high.
  task automatic after_reset(string what);
    bit [31:0] data;
    dl_axis_tvalid = 1'b0;
    ul_axis_tready = 1'b0;
    reg_wait_ack(1'b1, $sformatf("read held through %s", what));
    #0.2;
    data = reg_rdata;
    if (data !== ID_VALUE) error($sformatf("read held through %s returned 0x%08x", what, data));
    reg_req = 1'b0;
    reg_wait_ack(1'b0, $sformatf("read held through %s", what));
    #0.3;
    wait_status(0, "INIT_DONE after the reset");
    repeat (4) @(negedge core_clk);
    if (dl_axis_tready !== 1'b1) error($sformatf("dl_axis_tready %b after %s and INIT_DONE", dl_axis_tready, what));
  endtask

  function automatic void report(string what);
    $display("DIRECTED %s: %s ul_axis %0d, dl_axis %0d, reg_ack %0d; %0d checks not low", what,
             "rising edges in reset where a beat or acknowledge could pass:", ul_open_edges, dl_open_edges,
             ack_edges, bad_levels);
  endfunction

  // CASES
  // core_clk runs. Each reset falls at a random phase between two rising edges, is held for 0.3 to 0.95
  // periods or for 1 to 6 in turn, and is released at a random phase. The outside offers a beat in both
  // directions from the fall.
  task automatic core_running();
    release_all();
    for (int k = 0; k < RUNNING_RESETS; k++) begin
      bit reached;
      real phase;
      real hold;
      ports_high(reached);
      @(posedge core_clk);
      phase = $urandom_range(50, 950) / 1000.0;
      hold = (k % 2 == 0) ? $urandom_range(300, 950) / 1000.0 : $urandom_range(1000, 6000) / 1000.0;
      #(phase * core_period);
      core_rst_n = 1'b0;
      ul_axis_tready = 1'b1;
      dl_axis_tvalid = 1'b1;
      dl_axis_tdata = {$urandom(), $urandom()};
      dl_axis_tkeep = '1;
      watch_from_fall();
      #(hold * core_period - 0.001);
      core_rst_n = 1'b1;
      watch_to_release();
      report($sformatf("reset %0d, fall at %0.2f of the period, held %0.2f periods", k, phase, hold));
      after_reset($sformatf("reset %0d", k));
    end
  endtask

  // core_clk stops low, core_rst_n falls and rises 20 ns later, then the outside raises dl_axis_tvalid and
  // ul_axis_tready and core_clk starts.
  task automatic clock_stopped();
    release_all();
    for (int k = 0; k < STOPPED_RESETS; k++) begin
      bit reached;
      real stop_to_fall;
      real offer_delay;
      ports_high(reached);
      @(negedge core_clk);
      core_clock_on = 1'b0;
      stop_to_fall = $urandom_range(1000, 9000) / 1000.0;
      offer_delay = $urandom_range(500, 9000) / 1000.0;
      #(stop_to_fall);
      core_rst_n = 1'b0;
      watch_from_fall();
      #(20.0 - 0.001);
      core_rst_n = 1'b1;
      #(offer_delay);
      ul_axis_tready = 1'b1;
      dl_axis_tvalid = 1'b1;
      dl_axis_tdata = {$urandom(), $urandom()};
      dl_axis_tkeep = '1;
      #(offer_delay);
      core_clock_on = 1'b1;
      watch_to_release();
      report($sformatf("reset %0d with core_clk stopped, falling %0.2f ns after the stop, clock started %0.2f ns %s",
                       k, stop_to_fall, 2.0 * offer_delay, "after the release"));
      after_reset($sformatf("reset %0d", k));
    end
  endtask

  // core_clk stays idle from power-up until core_rst_n has been released. The outside offers a beat in
  // both directions and a register read from the start.
  task automatic power_up();
    real release_time = $urandom_range(60000, 120000) / 1000.0;
    real start_time = release_time + $urandom_range(20000, 90000) / 1000.0;
    core_clock_on = 1'b0;
    wait (core_rst_n === 1'b0);
    watch_from_fall();
    ul_axis_tready = 1'b1;
    dl_axis_tvalid = 1'b1;
    dl_axis_tdata = {$urandom(), $urandom()};
    dl_axis_tkeep = '1;
    reg_request(1'b0, REG_ID, '0);
    #40.0;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    #(release_time - $realtime);
    core_rst_n = 1'b1;
    #(start_time - $realtime);
    core_clock_on = 1'b1;
    watch_to_release();
    report($sformatf("power-up, core_rst_n released at %0.1f ns, core_clk started at %0.1f ns", release_time,
                     start_time));
    after_reset("power-up");

    // No packet of the power-up state may follow.
    ul_axis_tready = 1'b1;
    repeat (200) begin
      @(posedge core_clk);
      if (ul_axis_tvalid !== 1'b0) begin
        error($sformatf("ul_axis_tvalid %b after power-up with no uplink data", ul_axis_tvalid));
        break;
      end
    end
  endtask

  // RUN
  initial begin
    string name;
    int seed;
    if (!$value$plusargs("case=%s", name)) name = "core_running";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    #0.002;
    $display("DIRECTED case %s, core_clk period %0.4f ns", name, core_period);

    case (name)
      "core_running": core_running();
      "clock_stopped": clock_stopped();
      "power_up": power_up();
      default: error($sformatf("no case named %s", name));
    endcase

    $display("DIRECTED %0d errors", errors);
    $display("DIRECTED %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
