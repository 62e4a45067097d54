`timescale 1ns/1ps

module classify_tb;

  import fhp_ref_pkg::*;

  localparam int PRBS = 4;
  localparam int LENGTH0 = 176;
  localparam int LENGTH = 160;
  localparam int SETTLE = 120;             // cycles after the second strobe for the pass and the counts
  localparam int LOCK_HELD = 16;           // cycles after a strobe in which its pass surely still runs

  // DUT
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] dl_axis_tdata = '0;
  logic [7:0] dl_axis_tkeep = '0;
  logic dl_axis_tlast = 1'b0;
  logic dl_axis_tvalid = 1'b0;
  wire dl_axis_tready;
  logic strobe = 1'b0;
  logic [23:0] cur_sym = '0;
  logic time_valid = 1'b0;
  logic [16:0] elapsed = '0;
  logic [15:0] lead = 16'd5;
  wire init_done;
  wire [7:0] lat_last;
  wire [7:0] lat_max;
  wire [3:0] early_inc;
  wire [3:0] ontime_inc;
  wire [3:0] late_inc;
  wire [3:0] seqerr_inc;
  wire malformed_inc;
  wire unknown_inc;
  wire [3:0] tx_wr_en;
  wire [3:0][65:0] tx_wr_data;

  fhp_downlink dut (
    .clk (core_clk),
    .rst_n,
    .scan_en (1'b0),
    .dl_axis_tdata, .dl_axis_tkeep, .dl_axis_tlast, .dl_axis_tvalid, .dl_axis_tready,
    .strobe, .cur_sym, .time_valid, .elapsed,
    .dl_enable (1'b1),
    .prbs_per_symbol (9'(PRBS)),
    .range_limit (~12'(PRBS)),
    .full_payload_size (16'(PAYLOAD_BASE + PRB_BYTES * PRBS)),
    .lead,
    .symbol_len0 (16'(LENGTH0)),
    .symbol_len (16'(LENGTH)),
    .lane_map (8'hE4),
    .eaxc_id ({16'd3, 16'd2, 16'd1, 16'd0}),
    .init_done,
    .playout_lat_last (lat_last),
    .playout_lat_max (lat_max),
    .dl_early_inc (early_inc),
    .dl_ontime_inc (ontime_inc),
    .dl_late_inc (late_inc),
    .dl_seqerr_inc (seqerr_inc),
    .dl_malformed_inc (malformed_inc),
    .dl_unknown_inc (unknown_inc),
    .tx_wr_en,
    .tx_wr_data,
    .tx_wr_free ({4{5'd16}}),
    .tx_link_up (4'hF)
  );

  // CLOCK
  real core_period = 0.8;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8;
    $display("CLASSIFY core_clk period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // CASES
  typedef struct {
    symbol_time_t old_symbol;
    int ahead;                // P is this many symbols after the symbol playing before the strobe
    int offset;               // header check this many cycles after the strobe cycle
    int lead_value;
    bit invalid_before;       // time not valid until the strobe
  } case_t;

  typedef struct {
    int index;
    int offset;
    int ahead;
    int distance;
    bit [1:0] lock;
    bit discriminating;       // old N with the new lock would give another class
    packet_class_t expected;
  } packet_t;

  case_t cases[$];
  packet_t sent[$];
  packet_t counted[$];
  int cycle = 0;
  int strobe_cycle = -1;
  int planned_strobe = 0;
  int case_index = 0;
  int errors = 0;
  int checked = 0;
  int counts_checked = 0;
  int beat = 0;
  int bench_seq = 0;
  symbol_time_t packet_symbol;
  symbol_time_t previous_symbol;
  int table_total[3][4];
  int table_wrong[3][4];
  int discriminating[4];

  function automatic void add_cases();
    symbol_time_t specials[$];
    int leads[3] = '{5, 170, 330};
    specials.push_back(make_symbol_time(0, 0, 0, 0));
    specials.push_back(make_symbol_time(0, 0, 0, 12));
    specials.push_back(make_symbol_time(0, 0, 0, 13));
    specials.push_back(make_symbol_time(17, 9, 1, 13));
    specials.push_back(make_symbol_time(255, 9, 1, 12));
    specials.push_back(make_symbol_time(255, 9, 1, 13));
    specials.push_back(make_symbol_time(100, 4, 0, 6));
    for (int k = 0; k < 4; k++) begin
      specials.push_back(symbol_of_index($urandom_range(SYMBOL_CYCLE - 1)));
    end
    foreach (specials[s]) begin
      for (int ahead = 1; ahead <= 3; ahead++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          foreach (leads[l]) begin
            cases.push_back('{specials[s], ahead, offset, leads[l], 1'b0});
          end
        end
      end
    end
    for (int s = 0; s < 3; s++) begin
      for (int ahead = 1; ahead <= 2; ahead++) begin
        for (int offset = -1; offset <= 1; offset++) begin
          cases.push_back('{specials[s], ahead, offset, 5, 1'b1});
        end
      end
    end
  endfunction

  // PACKET BYTES
  function automatic byte_queue_t packet_bytes(symbol_time_t p, int seq);
    byte_queue_t bytes;
    int size = PAYLOAD_BASE + PRB_BYTES;
    bytes = {ECPRI_REVISION, ECPRI_IQ_DATA, 8'(size >> 8), 8'(size), 8'h00, 8'h00, 8'(seq), SUBSEQUENCE_LAST,
               RADIO_DOWNLINK, p[23:16], p[15:8], p[7:0], 8'h00, 8'h00, 8'h00, 8'h01, COMP_HEADER_BFP9, 8'h00};
    bytes.push_back(8'h03);
    for (int k = 0; k < PRB_BYTES - 1; k++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  // DRIVE
  // Everything is driven at the falling edge, as registers would present it for the next rising edge.
  task automatic next_cycle();
    @(negedge core_clk);
    strobe = 1'b0;
    if (elapsed != 17'h1FFFF) elapsed = elapsed + 17'd1;
  endtask

  task automatic give_strobe(symbol_time_t n);
    strobe = 1'b1;
    cur_sym = n;
    time_valid = 1'b1;
    elapsed = '0;
  endtask

  task automatic present(byte_queue_t bytes, int index);
    dl_axis_tvalid = 1'b1;
    dl_axis_tlast = (8 * index + 8 >= bytes.size());
    dl_axis_tkeep = '0;
    dl_axis_tdata = $urandom;
    for (int i = 0; i < 8; i++) begin
      if (8 * index + i < bytes.size()) begin
        dl_axis_tdata[8 * i +: 8] = bytes[8 * index + i];
        dl_axis_tkeep[i] = 1'b1;
      end
    end
  endtask

  // Idle beats carry noise, since the beat register loads in every cycle.
  task automatic idle();
    dl_axis_tvalid = 1'b0;
    dl_axis_tdata = {$urandom, $urandom};
    dl_axis_tkeep = 8'($urandom);
    dl_axis_tlast = 1'($urandom);
  endtask

  task automatic run_case(case_t c);
    symbol_time_t p = symbol_add(c.old_symbol, c.ahead);
    byte_queue_t bytes = packet_bytes(p, bench_seq);
    int second = symbol_length(c.old_symbol, LENGTH0, LENGTH);
    int check = second + c.offset;
    int beats = (bytes.size() + 7) / 8;
    int next_beat = 0;
    bench_seq++;
    lead = 16'(c.lead_value);
    packet_symbol = p;
    previous_symbol = c.old_symbol;
    planned_strobe = cycle + second;
    give_strobe(c.old_symbol);
    for (int t = 1; t <= second + SETTLE; t++) begin
      next_cycle();
      if (c.invalid_before && t == second - 20) time_valid = 1'b0;
      if (t == second) give_strobe(symbol_add(c.old_symbol, 1));
      idle();
      if (t == check - 4 && next_beat == 0 || t == check - 3 && next_beat == 1 ||
          t >= check - 1 && next_beat >= 2 && next_beat < beats) begin
        present(bytes, next_beat);
        if (dl_axis_tready !== 1'b1) begin
          $display("CLASSIFY case %0d: dl_axis_tready low at beat %0d", case_index, next_beat);
          errors++;
        end
        next_beat++;
      end
    end
    case_index++;
  endtask

  // MONITOR
  // The class is decided from the symbol time, elapsed count and locks of the header check cycle, the
  // cycle after the one in which beat 2 of the packet is taken at the port.
  bit header_check = 1'b0;

  always @(posedge core_clk) begin
    cycle++;
    if (header_check) begin
      packet_t packet;
      bit [1:0] lock_model;
      packet_class_t stale;
      lock_model = '0;
      if (time_valid && cycle - 1 - planned_strobe >= 0 && cycle - 1 - planned_strobe < LOCK_HELD) begin
        lock_model[symbol_parity(cur_sym)] = 1'b1;
      end
      if (lock_model !== dut.parser_lock) begin
        $display("CLASSIFY case %0d: the parser's lock %b, the bench expects %b", case_index, dut.parser_lock, lock_model);
        errors++;
      end
      packet.index = case_index;
      packet.offset = cycle - 1 - planned_strobe;
      packet.ahead = symbol_distance(packet_symbol, previous_symbol);
      packet.distance = symbol_distance(packet_symbol, cur_sym);
      packet.lock = lock_model;
      packet.expected = classify(time_valid, packet_symbol, cur_sym, elapsed, lock_model, lead, LENGTH0, LENGTH);
      stale = classify(time_valid, packet_symbol, previous_symbol, elapsed, lock_model, lead, LENGTH0, LENGTH);
      packet.discriminating = (packet.offset == 0) && (stale != packet.expected);
      sent.push_back(packet);
      counted.push_back(packet);
      header_check = 1'b0;
    end
    if (dl_axis_tvalid && dl_axis_tready === 1'b1) begin
      if (beat == 2) header_check = 1'b1;
      beat = dl_axis_tlast ? 0 : beat + 1;
    end
  end

  always @(posedge core_clk) begin
    if (dut.rec_valid && dut.rec_ready && dut.rec_end) begin
      packet_t packet;
      packet_class_t taken;
      if (sent.size() == 0) begin
        $display("CLASSIFY an end record with no packet sent");
        errors++;
      end else begin
        packet = sent.pop_front();
        taken = dut.rec_early ? CLASS_EARLY : dut.rec_ontime ? CLASS_ONTIME : CLASS_LATE;
        if (dut.rec_malformed || dut.rec_unknown || (dut.rec_early + dut.rec_ontime + dut.rec_late != 1)) begin
          $display("CLASSIFY case %0d: end record malformed %b unknown %b classes %b%b%b", packet.index,
                   dut.rec_malformed, dut.rec_unknown, dut.rec_early, dut.rec_ontime, dut.rec_late);
          errors++;
        end
        if (packet.offset >= -1 && packet.offset <= 1) begin
          table_total[packet.offset + 1][packet.ahead]++;
          if (taken != packet.expected) table_wrong[packet.offset + 1][packet.ahead]++;
          if (packet.discriminating) discriminating[packet.ahead]++;
        end
        if (taken != packet.expected) begin
          $display("CLASSIFY case %0d: offset %0d, P = old N + %0d, d = %0d, lock %b: class %s, model %s",
                   packet.index, packet.offset, packet.ahead, packet.distance, packet.lock, class_name(taken),
                   class_name(packet.expected));
          errors++;
        end
        checked++;
      end
    end
  end

  // An on-time packet may still count late when its PRB finds its parity locked.
  always @(posedge core_clk) begin
    if (|{early_inc, ontime_inc, late_inc}) begin
      packet_t packet;
      packet_class_t taken;
      taken = (|early_inc) ? CLASS_EARLY : (|ontime_inc) ? CLASS_ONTIME : CLASS_LATE;
      if (counted.size() == 0) begin
        $display("CLASSIFY a count with no packet sent");
        errors++;
      end else begin
        packet = counted.pop_front();
        if (taken != packet.expected && !(packet.expected == CLASS_ONTIME && taken == CLASS_LATE)) begin
          $display("CLASSIFY case %0d: counted %s, model %s", packet.index, class_name(taken),
                   class_name(packet.expected));
          errors++;
        end
        counts_checked++;
      end
    end
    if (malformed_inc || unknown_inc || |seqerr_inc) begin
      $display("CLASSIFY unexpected malformed, unknown or sequence count at cycle %0d", cycle);
      errors++;
    end
  end

  // SEQUENCE
  initial begin
    int total;
    add_cases();
    idle();
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    wait (init_done === 1'b1);
    repeat (4) @(negedge core_clk);
    foreach (cases[k]) run_case(cases[k]);
    repeat (SETTLE) @(negedge core_clk);

    $display("CLASSIFY offset  P = N+1  P = N+2  P = N+3   (wrong of total, N playing before the strobe)");
    for (int o = 0; o < 3; o++) begin
      $display("CLASSIFY %6d  %3d/%3d  %3d/%3d  %3d/%3d", o - 1, table_wrong[o][1], table_total[o][1],
               table_wrong[o][2], table_total[o][2], table_wrong[o][3], table_total[o][3]);
    end
    $display("CLASSIFY strobe-cycle packets that a lagging N would misclassify: %0d at N+1, %0d at N+2, %0d at N+3",
             discriminating[1], discriminating[2], discriminating[3]);
    total = cases.size();
    if (checked != total || counts_checked != total || sent.size() != 0 || counted.size() != 0) begin
      $display("CLASSIFY %0d cases, %0d end records and %0d counts checked", total, checked, counts_checked);
      errors++;
    end
    for (int o = 0; o < 3; o++) begin
      for (int a = 1; a <= 3; a++) begin
        if (table_total[o][a] == 0) begin
          $display("CLASSIFY no packet at offset %0d for P = N+%0d", o - 1, a);
          errors++;
        end
      end
    end
    if (discriminating[1] == 0 || discriminating[2] == 0) begin
      $display("CLASSIFY the cases cannot tell a lagging N at N+1 and N+2");
      errors++;
    end
    $display("CLASSIFY %0d cases, %0d errors", total, errors);
    $display("CLASSIFY %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
