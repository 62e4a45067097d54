`timescale 1ns/1ps

module class_time_tb;

  import fhp_ref_pkg::*;

  localparam int CYCLE_LIMIT = 260000;
  localparam real TX_PERIOD = 2.0346;
  localparam int PRBS = 8;
  localparam int TAG_WORD = 1638;

  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_PRBS_PER_SYMBOL = 12'h008;
  localparam bit [11:0] REG_LEAD = 12'h014;
  localparam bit [11:0] REG_SYMBOL_LEN0 = 12'h018;
  localparam bit [11:0] REG_SYMBOL_LEN = 12'h01C;
  localparam bit [11:0] REG_STATUS = 12'h040;
  localparam bit [11:0] REG_DL_EARLY = 12'h100;
  localparam bit [11:0] REG_DL_MALFORMED = 12'h140;
  localparam bit [11:0] REG_DL_UNKNOWN = 12'h144;

  // DUT
  // The receive lanes stay in reset with their clocks stopped, and every stream plays on its own lane
  // (LANE_MAP at reset).
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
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
  wire [3:0] tx_fclk;
  wire [3:0][3:0] tx_d;
  wire [3:0] tx_frm;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
  wire [15:0] scan_out;

  sennar_fhp dut (
    .core_clk, .core_rst_n, .tx_clk, .tx_rst_n,
    .rx_fclk0 (1'b0), .rx_fclk1 (1'b0), .rx_fclk2 (1'b0), .rx_fclk3 (1'b0),
    .rx_rst_n0 (1'b0), .rx_rst_n1 (1'b0), .rx_rst_n2 (1'b0), .rx_rst_n3 (1'b0),
    .rx_d0 ('0), .rx_d1 ('0), .rx_d2 ('0), .rx_d3 ('0),
    .rx_frm0 (1'b0), .rx_frm1 (1'b0), .rx_frm2 (1'b0), .rx_frm3 (1'b0),
    .tx_fclk0 (tx_fclk[0]), .tx_fclk1 (tx_fclk[1]), .tx_fclk2 (tx_fclk[2]), .tx_fclk3 (tx_fclk[3]),
    .tx_d0 (tx_d[0]), .tx_d1 (tx_d[1]), .tx_d2 (tx_d[2]), .tx_d3 (tx_d[3]),
    .tx_frm0 (tx_frm[0]), .tx_frm1 (tx_frm[1]), .tx_frm2 (tx_frm[2]), .tx_frm3 (tx_frm[3]),
    .ul_axis_tdata, .ul_axis_tkeep, .ul_axis_tlast, .ul_axis_tvalid,
    .ul_axis_tready (1'b1),
    .dl_axis_tdata, .dl_axis_tkeep, .dl_axis_tlast, .dl_axis_tvalid, .dl_axis_tready,
    .sym_strobe, .sym_time,
    .reg_req, .reg_wr, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en (1'b0),
    .test_mode (1'b0),
    .scan_in ('0),
    .scan_out
  );

  // CLOCKS
  real core_period = 0.8;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.31;
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  // SYMBOL TIME AS THE CORE SEES IT
  // The cycle in which the core's strobe is high counts elapsed 0. Read between edges, elapsed_now gives
  // the count of the cycle in progress, whatever the DUT's own count does.
  int cycle = 0;
  int strobe_cycle = 0;
  int strobe_cycles[$];
  int errors = 0;

  always @(posedge core_clk) begin
    if (dut.u_symtime.strobe === 1'b1) begin
      strobe_cycle = cycle;
      strobe_cycles.push_back(cycle);
    end
    cycle++;
    if (cycle >= CYCLE_LIMIT) begin
      $display("DIRECTED stopped at cycle %0d", cycle);
      $display("DIRECTED FAIL");
      $finish;
    end
  end

  function automatic int elapsed_now();
    return (dut.u_symtime.strobe === 1'b1) ? 0 : cycle - strobe_cycle;
  endfunction

  // REGISTER PORT
  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] result);
    real limit = $realtime + 4000.0;
    reg_addr = address;
    reg_wr = write;
    reg_wdata = data;
    #0.3;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && $realtime < limit) #0.5;
    result = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && $realtime < limit) #0.5;
    if ($realtime >= limit) begin
      $display("DIRECTED register access to 0x%03x not completed", address);
      errors++;
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  // STROBES
  symbol_time_t strobe_symbols[$];

  task automatic step();
    @(negedge core_clk);
    idle();
  endtask

  // One strobe on tx_clk, then cycles until the core has taken it.
  task automatic give_strobe(symbol_time_t symbol);
    int seen = strobe_cycles.size();
    @(negedge tx_clk);
    sym_strobe = 1'b1;
    sym_time = symbol;
    @(negedge tx_clk);
    sym_strobe = 1'b0;
    sym_time = 24'($urandom);
    strobe_symbols.push_back(symbol);
    while (strobe_cycles.size() == seen) step();
  endtask

  task automatic wait_elapsed(int target);
    step();
    while (elapsed_now() < target) step();
  endtask

  // PACKETS
  typedef struct {
    int stream;
    symbol_time_t symbol;
    prb_t prb;
    byte_queue_t bytes;
    packet_class_t expected;
    bit check_played;
    int beat2_elapsed;
  } packet_t;

  packet_t packets[$];
  bit [7:0] next_seq[STREAMS];

  function automatic int new_packet(int stream, symbol_time_t symbol, packet_class_t expected,
                                    bit check_played = 1'b0);
    packet_t p;
    fh_packet header = new(1'b1);
    p.stream = stream;
    p.symbol = symbol;
    p.expected = expected;
    p.check_played = check_played;
    p.prb.exponent = 4'd3;
    for (int k = 0; k < RB_VALUES; k++) p.prb.mantissa[k] = 9'($urandom_range(1, 511));
    header.pc_id = 16'(stream);
    header.seq_id = next_seq[stream];
    header.time_fields = symbol;
    header.num_prbu = 8'd1;
    header.prbs.push_back(p.prb);
    header.to_bytes(p.bytes);
    next_seq[stream]++;
    packets.push_back(p);
    return packets.size() - 1;
  endfunction

  // Idle cycles carry noise on the data lines.
  task automatic idle();
    dl_axis_tvalid = 1'b0;
    dl_axis_tdata = {$urandom, $urandom};
    dl_axis_tkeep = 8'($urandom);
    dl_axis_tlast = 1'($urandom);
  endtask

  task automatic present(byte_queue_t bytes, int beat);
    dl_axis_tvalid = 1'b1;
    dl_axis_tlast = (8 * beat + 8 >= bytes.size());
    dl_axis_tkeep = '0;
    dl_axis_tdata = '0;
    for (int i = 0; i < 8; i++) begin
      if (8 * beat + i < bytes.size()) begin
        dl_axis_tdata[8 * i +: 8] = bytes[8 * beat + i];
        dl_axis_tkeep[i] = 1'b1;
      end
    end
  endtask

  // Beats first to last of a packet, one a cycle, the first taken at the edge that ends the cycle with
  // elapsed count target. A beat that the port would hold breaks the timing of the case.
  task automatic send_beats(int index, int first, int last, int target);
    int beats = (packets[index].bytes.size() + 7) / 8;
    if (last < 0) last = beats - 1;
    for (int beat = first; beat <= last; beat++) begin
      if (beat == first) begin
        while (elapsed_now() < target) step();
      end else begin
        step();
      end
      if (elapsed_now() != target + beat - first) begin
        $display("DIRECTED packet %0d beat %0d: elapsed %0d, planned %0d", index, beat, elapsed_now(),
                 target + beat - first);
        errors++;
      end
      if (beat == 2) packets[index].beat2_elapsed = elapsed_now();
      present(packets[index].bytes, beat);
      if (dl_axis_tready !== 1'b1) begin
        $display("DIRECTED packet %0d beat %0d held by dl_axis_tready", index, beat);
        errors++;
      end
    end
  endtask

  // Beat 0 taken in the cycle with elapsed count target, beat 1 in the next, and beat 2 after pause
  // idle cycles, then the rest with no gap.
  task automatic send(int index, int target, int pause = 0);
    step();
    send_beats(index, 0, 1, target);
    send_beats(index, 2, -1, target + 2 + pause);
  endtask

  // REORDER WRITES AND LANE PAIRS
  typedef struct packed {
    bit [2:0] macro;
    bit [10:0] address;
    bit [38:0] data;
  } write_t;

  write_t writes[$];
  bit [63:0] lane_pairs[LANES][$];
  int lane_cycles[LANES][$];

  always @(posedge core_clk) begin
    if (dut.u_downlink.u_reorder.write_now === 1'b1) begin
      writes.push_back('{dut.u_downlink.u_reorder.write_macro, dut.u_downlink.u_reorder.write_addr,
                         dut.u_downlink.u_reorder.write_data});
    end
    for (int l = 0; l < LANES; l++) begin
      if (dut.tx_wr_en[l] === 1'b1) begin
        lane_pairs[l].push_back(dut.tx_wr_data[l][63:0]);
        lane_cycles[l].push_back(cycle);
      end
    end
  end

  function automatic void expected_writes(packet_t p, ref write_t words[$]);
    bit [RB_VALUES*9-1:0] packed_bits;
    bit [2:0] macro = {2'(p.stream), symbol_parity(p.symbol)};
    for (int k = 0; k < RB_VALUES; k++) packed_bits[RB_VALUES*9-1-9*k -: 9] = p.prb.mantissa[k];
    for (int w = 0; w < 6; w++) words.push_back('{macro, 11'(w), {3'b0, packed_bits[RB_VALUES*9-1-36*w -: 36]}});
    words.push_back('{macro, 11'(TAG_WORD), {11'b0, p.prb.exponent, p.symbol}});
  endfunction

  // CHECKS
  task automatic check_results();
    write_t wanted[$];
    int want[STREAMS][3];
    bit [31:0] value;
    bit [31:0] counted[3];
    foreach (packets[k]) begin
      $display("DIRECTED packet %0d: stream %0d, symbol %s, beat 2 taken at elapsed %0d, expected %s", k,
               packets[k].stream, symbol_name(packets[k].symbol), packets[k].beat2_elapsed,
               class_name(packets[k].expected));
      want[packets[k].stream][int'(packets[k].expected)]++;
      if (packets[k].expected == CLASS_ONTIME) expected_writes(packets[k], wanted);
    end

    for (int s = 0; s < STREAMS; s++) begin
      for (int c = 0; c < 3; c++) begin
        reg_read(REG_DL_EARLY + 12'(16 * s + 4 * c), value);
        counted[c] = value;
        if (value != 32'(want[s][c])) begin
          $display("DIRECTED stream %0d: %s count %0d, expected %0d", s, class_name(packet_class_t'(c)), value,
                   want[s][c]);
          errors++;
        end
      end
      $display("DIRECTED stream %0d: DL_EARLY %0d, DL_ONTIME %0d, DL_LATE %0d", s, counted[0], counted[1],
               counted[2]);
      reg_read(REG_DL_EARLY + 12'(16 * s + 12), value);
      if (value != 0) begin
        $display("DIRECTED stream %0d: DL_SEQERR %0d", s, value);
        errors++;
      end
    end
    for (int a = 0; a < 2; a++) begin
      reg_read(a == 0 ? REG_DL_MALFORMED : REG_DL_UNKNOWN, value);
      if (value != 0) begin
        $display("DIRECTED %s count %0d", a == 0 ? "DL_MALFORMED" : "DL_UNKNOWN", value);
        errors++;
      end
    end

    $display("DIRECTED %0d reorder writes, expected %0d", writes.size(), wanted.size());
    if (writes.size() != wanted.size()) errors++;
    foreach (writes[k]) begin
      if (k < wanted.size() && writes[k] != wanted[k]) begin
        $display("DIRECTED write %0d: macro %0d word %0d data %h, expected macro %0d word %0d data %h", k,
                 writes[k].macro, writes[k].address, writes[k].data, wanted[k].macro, wanted[k].address,
                 wanted[k].data);
        errors++;
      end
    end

    foreach (packets[k]) begin
      if (packets[k].check_played) check_played(k);
    end
  endtask

  // The first six pairs on the packet's lane after the strobe of its symbol carry its PRB.
  task automatic check_played(int index);
    packet_t p = packets[index];
    rb_elements_t elements = expand_prb(p.prb);
    int start = -1;
    int found = 0;
    foreach (strobe_symbols[k]) begin
      if (strobe_symbols[k] == p.symbol && k < strobe_cycles.size()) start = strobe_cycles[k];
    end
    if (start < 0) begin
      $display("DIRECTED packet %0d: no strobe of its symbol", index);
      errors++;
      return;
    end
    for (int j = 0; j < lane_cycles[p.stream].size(); j++) begin
      if (lane_cycles[p.stream][j] > start && found < 6) begin
        bit [63:0] want = {elements[2 * found].i, elements[2 * found].q, elements[2 * found + 1].i,
                           elements[2 * found + 1].q};
        if (lane_pairs[p.stream][j] != want) begin
          $display("DIRECTED packet %0d: pair %0d played %h, expected %h", index, found, lane_pairs[p.stream][j],
                   want);
          errors++;
        end
        found++;
      end
    end
    $display("DIRECTED packet %0d: %0d pairs of lane %0d checked", index, found, p.stream);
    if (found != 6) errors++;
  endtask

  // CASES
  // Packets for N+2 with one strobe and none after it, at the reset values of LEAD (1,911), SYMBOL_LEN0
  // (38,460) and SYMBOL_LEN (37,907). N has symbolId 13, so the bound is 37,907 + 38,460 - 1,911 = 74,456:
  // the sample of beat 2 at 72,000 leaves 4,366 cycles and one at 80,000 is past it.
  task automatic elapsed_reset_values();
    symbol_time_t n = make_symbol_time(9, 4, 1, 13);
    int a = new_packet(0, symbol_add(n, 2), CLASS_ONTIME);
    int b = new_packet(1, symbol_add(n, 2), CLASS_LATE);
    give_strobe(n);
    send(a, 72000 - 2);
    send(b, 80000 - 2);
    wait_elapsed(80100);
  endtask

  // Both lengths 65,535 and LEAD 0, so len(N) + len(N+1) - elapsed is 0 at 131,070. A packet at 100,000
  // stays on time, and three from 131,800 on are late.
  task automatic elapsed_long_symbols();
    symbol_time_t n = make_symbol_time(200, 7, 0, 13);
    int first;
    reg_write(REG_SYMBOL_LEN0, 65535);
    reg_write(REG_SYMBOL_LEN, 65535);
    reg_write(REG_LEAD, 0);
    first = new_packet(3, symbol_add(n, 2), CLASS_ONTIME);
    void'(new_packet(0, symbol_add(n, 2), CLASS_LATE));
    void'(new_packet(1, symbol_add(n, 2), CLASS_LATE));
    void'(new_packet(2, symbol_add(n, 2), CLASS_LATE));
    give_strobe(n);
    send(first, 100000 - 2);
    send(first + 1, 131800 - 2);
    send(first + 2, 136000 - 2);
    send(first + 3, 200000 - 2);
    wait_elapsed(200100);
  endtask

  // Symbols of 2,800 cycles (3,000 for symbolId 0) and LEAD 400, so a packet for N+1 turns late at elapsed
  // EDGE = 2,400, when the sample of its header check cycle leaves LEAD cycles.
  localparam int LENGTH0 = 3000;
  localparam int LENGTH = 2800;
  localparam int LEAD = 400;
  localparam int EDGE = LENGTH - LEAD;

  task automatic short_symbols();
    reg_write(REG_SYMBOL_LEN0, LENGTH0);
    reg_write(REG_SYMBOL_LEN, LENGTH);
    reg_write(REG_LEAD, LEAD);
  endtask

  // A packet for N+1 whose beat 1 comes 150 cycles before EDGE and whose beat 2 comes 250 cycles after it.
  task automatic class_pause_late();
    symbol_time_t n = make_symbol_time(31, 2, 0, 5);
    int a = new_packet(0, symbol_add(n, 1), CLASS_LATE);
    short_symbols();
    give_strobe(n);
    send(a, EDGE - 151, 399);
    wait_elapsed(LENGTH - 40);
  endtask

  // A packet for N+2 whose beat 1 comes while the pass of N holds the lock of its parity, and whose beat 2
  // comes 600 ns after that pass has released it. It must be written and play at the strobe of N+2.
  task automatic class_pause_lock();
    symbol_time_t n = make_symbol_time(31, 3, 1, 3);
    int a = new_packet(1, symbol_add(n, 2), CLASS_ONTIME, 1'b1);
    bit parity = symbol_parity(n);
    real released;
    short_symbols();
    give_strobe(n);
    send_beats(a, 0, 1, 40);
    if (dut.u_downlink.lock[parity] !== 1'b1) begin
      $display("DIRECTED beat 1 taken with the lock of parity %0d clear", parity);
      errors++;
    end
    while (dut.u_downlink.lock[parity] !== 1'b0) step();
    released = $realtime - core_period / 2.0;
    $display("DIRECTED pass of N ended at elapsed %0d", elapsed_now());
    while ($realtime + core_period / 2.0 < released + 600.0) step();
    send_beats(a, 2, -1, elapsed_now());
    wait_elapsed(LENGTH - 8);
    give_strobe(symbol_add(n, 1));
    wait_elapsed(LENGTH - 8);
    give_strobe(symbol_add(n, 2));
    wait_elapsed(1000);
  endtask

  // Packets for N+1 and then N+2 paused 59 cycles before beat 2, whose header checks fall in the last cycle
  // before EDGE (on time) and in the cycle at EDGE (late).
  task automatic class_lead_edge();
    symbol_time_t n = make_symbol_time(31, 4, 0, 5);
    int a = new_packet(2, symbol_add(n, 1), CLASS_ONTIME);
    int b = new_packet(3, symbol_add(n, 2), CLASS_LATE);
    short_symbols();
    give_strobe(n);
    send(a, EDGE - 2 - 61, 59);
    wait_elapsed(LENGTH - 8);
    give_strobe(symbol_add(n, 1));
    send(b, EDGE - 1 - 61, 59);
    wait_elapsed(LENGTH - 40);
  endtask

  // Five one-PRB packets with no gap, so that the first PRB of each completes three cycles after its
  // header's last beat: N+3 (early), N+1 (on time), N+3 (early), N+1 with its header check at EDGE (late),
  // N+1 (late).
  task automatic class_back_to_back();
    symbol_time_t n = make_symbol_time(31, 5, 1, 5);
    int first = new_packet(0, symbol_add(n, 3), CLASS_EARLY);
    int beats;
    void'(new_packet(1, symbol_add(n, 1), CLASS_ONTIME));
    void'(new_packet(2, symbol_add(n, 3), CLASS_EARLY));
    void'(new_packet(3, symbol_add(n, 1), CLASS_LATE));
    void'(new_packet(0, symbol_add(n, 1), CLASS_LATE));
    beats = (packets[first].bytes.size() + 7) / 8;
    short_symbols();
    give_strobe(n);
    step();
    for (int k = 0; k < 5; k++) send_beats(first + k, 0, -1, EDGE - 3 - 3 * beats + beats * k);
    wait_elapsed(LENGTH - 40);
  endtask

  // RUN
  initial begin
    string name;
    bit [31:0] status;
    if (!$value$plusargs("case=%s", name)) name = "elapsed_reset_values";
    idle();
    #20.0;
    tx_rst_n = 1'b1;
    #10.0;
    core_rst_n = 1'b1;
    status = '0;
    while (status[0] !== 1'b1) reg_read(REG_STATUS, status);
    reg_write(REG_PRBS_PER_SYMBOL, PRBS);
    reg_write(REG_CONTROL, 32'h2);
    #200.0;
    $display("DIRECTED case %s, core_clk period %0.4f ns", name, core_period);

    case (name)
      "elapsed_reset_values": elapsed_reset_values();
      "elapsed_long_symbols": elapsed_long_symbols();
      "class_pause_late": class_pause_late();
      "class_pause_lock": class_pause_lock();
      "class_lead_edge": class_lead_edge();
      "class_back_to_back": class_back_to_back();
      default: begin
        $display("DIRECTED no case named %s", name);
        errors++;
      end
    endcase
    repeat (200) step();

    check_results();
    $display("DIRECTED %0d errors", errors);
    $display("DIRECTED %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
