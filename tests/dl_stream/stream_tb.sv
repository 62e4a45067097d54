`timescale 1ns/1ps

module stream_tb;

  import fhp_ref_pkg::*;

  localparam int PRBS = 24;
  localparam int LENGTH0 = 320;
  localparam int LENGTH = 300;
  localparam int LEAD = 20;
  localparam int CYCLE_LIMIT = 200000;
  localparam int ERROR_LIMIT = 20;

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
`ifdef PARENT_RTL
  logic [15:0] elapsed = '0;
`else
  logic [16:0] elapsed = '0;
`endif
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
`ifndef PARENT_RTL
    .range_limit (~12'(PRBS)),
    .full_payload_size (16'(PAYLOAD_BASE + PRB_BYTES * PRBS)),
`endif
    .lead (16'(LEAD)),
    .symbol_len0 (16'(LENGTH0)),
    .symbol_len (16'(LENGTH)),
    .lane_map (8'hE4),
    .eaxc_id ({16'h0C03, 16'h0C02, 16'h0C01, 16'h0C00}),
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
    $display("STREAM core_clk period %0.4f ns", core_period);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // RANDOM
  // A generator of its own, so that the stimulus depends only on what the DUT returns.
  bit [31:0] state = 32'h2545F491;

  function automatic int unsigned draw(int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // PACKETS
  typedef enum int {GOOD, BAD_SIZE, UNKNOWN_ID} kind_t;

  typedef struct {
    int index;
    kind_t kind;
    int stream;
    symbol_time_t tag;
    int start;
    int prbs;
    byte_queue_t bytes;
    int prbs_seen;
  } packet_t;

  typedef enum int {STEADY, TOGGLE, RANDOM_HALF, RANDOM_MOST, STALLS} mode_t;

  packet_t sending;
  packet_t sent[$];
  int sending_beat = 0;
  int sending_beats = 0;
  bit have_packet = 1'b0;
  int packet_count = 0;
  int packets_done = 0;
  int errors = 0;
  int cycle = 0;
  int beats_taken = 0;
  int stalled_cycles = 0;                // tvalid high, tready low
  int longest_stall = 0;
  int trace_file = 0;
  bit taken = 1'b0;
  mode_t mode = STEADY;
  int burst_left = 0;
  int pause_left = 0;
  int mode_stalls[5];
  int mode_beats[5];
  string mode_names[5] = '{"steady", "toggle", "random 1/2", "random 7/8", "stalls"};
  int prbs_checked = 0;
  int classes[3];

  function automatic packet_t new_packet(symbol_time_t now);
    packet_t packet;
    int size;
    int roll = draw(20);
    packet.index = packet_count;
    packet.kind = (roll == 0) ? BAD_SIZE : (roll == 1) ? UNKNOWN_ID : GOOD;
    packet.stream = draw(4);
    packet.tag = symbol_add(now, 1 + draw(2));
    packet.prbs = 1 + draw(6);
    packet.start = draw(PRBS - packet.prbs + 1);
    packet.prbs_seen = 0;
    size = PAYLOAD_BASE + PRB_BYTES * packet.prbs + ((packet.kind == BAD_SIZE) ? PRB_BYTES : 0);
    packet.bytes = {ECPRI_REVISION, ECPRI_IQ_DATA, 8'(size >> 8), 8'(size),
                    (packet.kind == UNKNOWN_ID) ? 8'h0D : 8'h0C, 8'(packet.stream), 8'(packet_count),
                    SUBSEQUENCE_LAST, RADIO_DOWNLINK, packet.tag[23:16], packet.tag[15:8], packet.tag[7:0],
                    8'h00, 8'(packet.start >> 8), 8'(packet.start), 8'(packet.prbs), COMP_HEADER_BFP9, 8'h00};
    for (int k = 0; k < packet.prbs; k++) begin
      packet.bytes.push_back(8'(draw(8)));
      for (int b = 1; b < PRB_BYTES; b++) begin
        packet.bytes.push_back(8'(draw(256)));
      end
    end
    packet_count++;
    return packet;
  endfunction

  // DRIVE
  // Each phase takes its packets under one tvalid pattern. A presented beat is held until it is taken,
  // and every idle cycle carries noise on the data, keep and last lines.
  task automatic idle();
    dl_axis_tvalid = 1'b0;
    dl_axis_tdata = {32'(draw(32'hFFFF_FFFF)), 32'(draw(32'hFFFF_FFFF))};
    dl_axis_tkeep = 8'(draw(256));
    dl_axis_tlast = 1'(draw(2));
  endtask

  task automatic present();
    if (!have_packet) begin
      sending = new_packet(cur_sym);
      sending_beat = 0;
      sending_beats = (sending.bytes.size() + 7) / 8;
      have_packet = 1'b1;
    end
    dl_axis_tvalid = 1'b1;
    dl_axis_tlast = (sending_beat == sending_beats - 1);
    dl_axis_tkeep = '0;
    dl_axis_tdata = '0;
    for (int i = 0; i < 8; i++) begin
      if (8 * sending_beat + i < sending.bytes.size()) begin
        dl_axis_tdata[8 * i +: 8] = sending.bytes[8 * sending_beat + i];
        dl_axis_tkeep[i] = 1'b1;
      end
    end
  endtask

  function automatic bit want_beat();
    case (mode)
      STEADY: return 1'b1;
      TOGGLE: return !taken;
      RANDOM_HALF: return draw(2) == 0;
      RANDOM_MOST: return draw(8) != 0;
      default: begin
        if (pause_left > 0) begin
          pause_left--;
          return 1'b0;
        end
        if (burst_left == 0) begin
          burst_left = 1 + draw(4);
        end
        burst_left--;
        if (burst_left == 0) pause_left = 20 + draw(400);
        return 1'b1;
      end
    endcase
  endfunction

  task automatic run_phase(mode_t phase_mode, int packets);
    int last = packet_count + packets;
    mode = phase_mode;
    while (packet_count < last || have_packet) begin
      @(negedge core_clk);
      strobe_step();
      if (dl_axis_tvalid && !taken) begin
        continue;
      end
      if (taken && dl_axis_tlast) have_packet = 1'b0;
      if (taken) sending_beat++;
      if ((have_packet || packet_count < last) && want_beat()) begin
        present();
      end else begin
        idle();
      end
    end
    @(negedge core_clk);
    strobe_step();
    if (taken && dl_axis_tlast) have_packet = 1'b0;
    idle();
  endtask

  // SYMBOL TIME
  int next_strobe = 0;

  task automatic strobe_step();
    strobe = 1'b0;
    if (!(&elapsed)) elapsed = elapsed + 1'b1;
    if (cycle >= next_strobe) begin
      cur_sym = symbol_add(cur_sym, 1);
      strobe = 1'b1;
      time_valid = 1'b1;
      elapsed = '0;
      next_strobe = cycle + symbol_length(cur_sym, LENGTH0, LENGTH);
    end
  endtask

  // MONITOR
  always @(posedge core_clk) begin
    cycle++;
    if (errors >= ERROR_LIMIT || cycle >= CYCLE_LIMIT) begin
      $display("STREAM stopped at cycle %0d with %0d errors", cycle, errors);
      $display("STREAM FAIL");
      $finish;
    end
    taken = dl_axis_tvalid && (dl_axis_tready === 1'b1);
    if (taken) begin
      beats_taken++;
      mode_beats[mode]++;
      if (sending_beat == 0) sent.push_back(sending);
    end
    if (dl_axis_tvalid && dl_axis_tready !== 1'b1) begin
      stalled_cycles++;
      mode_stalls[mode]++;
    end
    if (trace_file != 0) begin
      $fdisplay(trace_file, "%0d %b %b %h %h %h %h %b %b %b %h %h %h %h %h %b %b", cycle, dl_axis_tvalid,
                dl_axis_tready, early_inc, ontime_inc, late_inc, seqerr_inc, malformed_inc, unknown_inc, init_done,
                tx_wr_en, tx_wr_en != 0 ? tx_wr_data : '0, lat_last, lat_max, dut.lock, dut.rec_valid,
                dut.rec_ready);
    end
  end

  // Every PRB record must be the next PRB of the oldest open packet, with its words as sent, and every end
  // record must close that packet with the outcome of its kind.
  always @(posedge core_clk) begin
    if (dut.rec_valid && dut.rec_ready) begin
      if (sent.size() == 0) begin
        $display("STREAM cycle %0d: a record with no packet taken", cycle);
        errors++;
      end else begin
        if (dut.rec_prb) check_prb(sent[0]);
        if (dut.rec_end) check_end(sent.pop_front());
      end
    end
  end

  function automatic void check_prb(ref packet_t packet);
    int k = packet.prbs_seen;
    int base = HEADER_BYTES + PRB_BYTES * k;
    bit [215:0] words = '0;
    for (int b = 1; b < PRB_BYTES; b++) begin
      words[215 - 8 * (b - 1) -: 8] = packet.bytes[base + b];
    end
    if (packet.kind != GOOD || k >= packet.prbs || dut.rec_tag != packet.tag || dut.rec_stream != 2'(packet.stream) ||
        dut.rec_pair_addr != 11'(6 * (packet.start + k)) || dut.rec_exponent != packet.bytes[base][3:0] ||
        dut.rec_pairs != words) begin
      $display("STREAM cycle %0d: packet %0d PRB %0d record differs from what was sent", cycle, packet.index, k);
      errors++;
    end
    packet.prbs_seen++;
    prbs_checked++;
  endfunction

  function automatic void check_end(packet_t packet);
    bit good;
    case (packet.kind)
      BAD_SIZE: good = dut.rec_malformed && !dut.rec_unknown && packet.prbs_seen == 0;
      UNKNOWN_ID: good = dut.rec_unknown && !dut.rec_malformed && packet.prbs_seen == 0;
      default: good = !dut.rec_malformed && !dut.rec_unknown && dut.rec_stream == 2'(packet.stream) &&
                      (dut.rec_early + dut.rec_ontime + dut.rec_late == 1) &&
                      packet.prbs_seen == (dut.rec_ontime ? packet.prbs : 0);
    endcase
    if (!good) begin
      $display("STREAM cycle %0d: packet %0d (kind %0d, %0d PRBs, %0d recorded) ended malformed %b unknown %b class %b%b%b",
               cycle, packet.index, packet.kind, packet.prbs, packet.prbs_seen, dut.rec_malformed, dut.rec_unknown,
               dut.rec_early, dut.rec_ontime, dut.rec_late);
      errors++;
    end
    if (packet.kind == GOOD) begin
      classes[dut.rec_early ? 0 : dut.rec_ontime ? 1 : 2]++;
    end
    packets_done++;
  endfunction

  // SEQUENCE
  initial begin
    string trace_name;
    if ($value$plusargs("trace=%s", trace_name)) trace_file = $fopen(trace_name, "w");
    idle();
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    wait (init_done === 1'b1);
    @(negedge core_clk);
    run_phase(STEADY, 200);
    run_phase(TOGGLE, 200);
    run_phase(RANDOM_HALF, 200);
    run_phase(RANDOM_MOST, 200);
    run_phase(STALLS, 40);
    run_phase(STEADY, 100);
    repeat (400) @(negedge core_clk);

    for (int m = 0; m < 5; m++) begin
      $display("STREAM %s: %0d beats taken, %0d cycles held by tready", mode_names[m], mode_beats[m], mode_stalls[m]);
    end
    $display("STREAM %0d packets, %0d beats, %0d cycles, %0d closed by an end record", packet_count, beats_taken,
             cycle, packets_done);
    $display("STREAM well-formed packets early %0d, on time %0d, late %0d; %0d PRB records checked", classes[0],
             classes[1], classes[2], prbs_checked);
    if (prbs_checked == 0) begin
      $display("STREAM no PRB record checked");
      errors++;
    end
    if (packets_done != packet_count || sent.size() != 0) begin
      $display("STREAM %0d packets still open", packet_count - packets_done);
      errors++;
    end
    if (mode_stalls[STEADY] == 0 || mode_stalls[RANDOM_MOST] == 0) begin
      $display("STREAM no back-pressure from the reorder side");
      errors++;
    end
    if (trace_file != 0) $fclose(trace_file);
    $display("STREAM %0d errors", errors);
    $display("STREAM %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
