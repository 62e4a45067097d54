`timescale 1ns/1ps

module restart_tb;

  import fhp_ref_pkg::*;

  localparam int PRBS = 8;
  localparam int CYCLE_LIMIT = 20000;

  // DUT
  // Symbol time is never valid, so every packet that passes its header checks ends early and writes no PRB.
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dl_enable = 1'b0;
  logic [63:0] dl_axis_tdata = '0;
  logic [7:0] dl_axis_tkeep = '0;
  logic dl_axis_tlast = 1'b0;
  logic dl_axis_tvalid = 1'b0;
  wire dl_axis_tready;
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
    .strobe (1'b0),
    .cur_sym (24'd0),
    .time_valid (1'b0),
    .elapsed (17'd0),
    .dl_enable,
    .prbs_per_symbol (9'(PRBS)),
    .range_limit (~12'(PRBS)),
    .full_payload_size (16'(PAYLOAD_BASE + PRB_BYTES * PRBS)),
    .lead (16'd20),
    .symbol_len0 (16'd320),
    .symbol_len (16'd300),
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
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  // COUNTS
  int seqerr[STREAMS];
  int counted[STREAMS];                // end records with a class
  int dropped = 0;                     // malformed or unknown
  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle++;
    if (rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        seqerr[s] += int'(seqerr_inc[s]);
        counted[s] += int'(early_inc[s]) + int'(ontime_inc[s]) + int'(late_inc[s]);
      end
      dropped += int'(malformed_inc) + int'(unknown_inc);
    end
    if (cycle >= CYCLE_LIMIT) begin
      $display("DIRECTED stopped at cycle %0d", cycle);
      $display("DIRECTED FAIL");
      $finish;
    end
  end

  // STREAM
  // Inputs change at the falling edge, and a beat presented while dl_axis_tready is high is taken at the next
  // rising edge. A clear asked for at beat k holds that beat back for the given cycles, then drives DL_ENABLE low
  // as the beat is presented, so the edge that takes beat k is the first to see it low. DL_ENABLE stays low
  // until set_enable, or for clear_edges rising edges while the packet goes on.
  //
  // The parser takes a packet's DL_ENABLE one edge after beat 0 and checks the header one edge after beat 2,
  // so a clear at beat 1 needs a hold of at least one cycle to meet a packet that runs enabled.
  task automatic send(int stream, bit [7:0] seq, int clear_beat = -1, int hold = 0, int clear_edges = 0);
    fh_packet packet = new(1'b1);
    byte_queue_t bytes;
    int beats;
    packet.pc_id = 16'h0C00 + 16'(stream);
    packet.seq_id = seq;
    packet.time_fields = make_symbol_time(7, 3, 1, 5);
    packet.num_prbu = 8'd2;
    repeat (2) packet.prbs.push_back('0);
    packet.to_bytes(bytes);
    beats = (bytes.size() + 7) / 8;

    @(negedge core_clk);
    for (int beat = 0; beat < beats; beat++) begin
      if (beat == clear_beat) begin
        dl_axis_tvalid = 1'b0;
        repeat (hold) @(negedge core_clk);
        dl_enable = 1'b0;
        if (clear_edges > 0) begin
          fork
            begin
              repeat (clear_edges) @(negedge core_clk);
              dl_enable = 1'b1;
            end
          join_none
        end
        if (dl_axis_tready !== 1'b1) begin
          $display("DIRECTED stream %0d SEQ_ID 0x%02x: beat %0d held by dl_axis_tready at the clear", stream, seq, beat);
          errors++;
        end
      end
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
      while (dl_axis_tready !== 1'b1) @(negedge core_clk);
      @(negedge core_clk);
    end
    dl_axis_tvalid = 1'b0;
    dl_axis_tlast = 1'b0;
    repeat (4) @(negedge core_clk);
  endtask

  // DL_ENABLE low for a number of rising edges, with no beat on dl_axis.
  task automatic clear_idle(int edges);
    @(negedge core_clk);
    dl_enable = 1'b0;
    repeat (edges) @(negedge core_clk);
    dl_enable = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  task automatic set_enable();
    @(negedge core_clk);
    dl_enable = 1'b1;
    repeat (4) @(negedge core_clk);
  endtask

  // CASES
  // Each stream first expects 0x10 + 16 s + 1, so a restart at 0x80 or above is never that value.
  task automatic expect_all();
    for (int s = 0; s < STREAMS; s++) send(s, 8'(8'h10 + 16 * s));
  endtask

  int want_seqerr[STREAMS];
  int want_counted[STREAMS];

  // A clear of one edge and one of twelve, each with no beat, then every stream at a new SEQ_ID.
  task automatic clear_no_beat();
    expect_all();
    clear_idle(1);
    for (int s = 0; s < STREAMS; s++) send(s, 8'(8'h80 + s));
    clear_idle(12);
    for (int s = 0; s < STREAMS; s++) send(s, 8'(8'hC0 + s));
    want_seqerr = '{0, 0, 0, 0};
    want_counted = '{3, 3, 3, 3};
  endtask

  // A clear that meets each stream's packet before its header check. Stream 0's packet, with a wrong SEQ_ID,
  // is cleared between beat 0 and beat 1, and a packet sent while the downlink is disabled follows it. Streams 1
  // and 2 send a wrong SEQ_ID with the clear first seen by the edge that takes beat 2 and by the header check
  // edge, and only the second counts DL_SEQERR. Stream 3's packet has the right SEQ_ID and waits eight cycles
  // for beat 2. Last, stream 2 again with DL_ENABLE low for the header check edge alone. Every in-flight packet
  // is counted in its class, and none sets an expectation for the restart.
  task automatic clear_in_packet();
    send(0, 8'h10);
    send(0, 8'h35, 1, 2);
    send(0, 8'h50);
    set_enable();
    send(0, 8'h80);

    send(1, 8'h20);
    send(1, 8'h35, 2);
    set_enable();
    send(1, 8'h80);

    send(2, 8'h30);
    send(2, 8'h35, 3);
    set_enable();
    send(2, 8'h80);

    send(3, 8'h40);
    send(3, 8'h41, 2, 8);
    set_enable();
    send(3, 8'h80);

    send(2, 8'h50);
    send(2, 8'h55, 3, 0, 1);
    send(2, 8'h90);
    want_seqerr = '{0, 0, 2, 0};
    want_counted = '{3, 3, 6, 3};
  endtask

  // After a restart the second packet of each stream skips a SEQ_ID, and the third follows the second. Then
  // stream 0 restarts with a packet whose beat 1 alone is taken while DL_ENABLE is low, and that packet sets
  // the expectation which its successor misses.
  task automatic wrong_after_restart();
    expect_all();
    clear_idle(3);
    for (int s = 0; s < STREAMS; s++) begin
      send(s, 8'(8'h80 + s));
      send(s, 8'(8'h82 + s));
      send(s, 8'(8'h83 + s));
    end
    send(0, 8'hA0, 1, 2, 1);
    send(0, 8'hA3);
    want_seqerr = '{2, 1, 1, 1};
    want_counted = '{6, 4, 4, 4};
  endtask

  // RUN
  initial begin
    string name;
    if (!$value$plusargs("case=%s", name)) name = "clear_no_beat";
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    wait (init_done === 1'b1);
    dl_enable = 1'b1;
    repeat (4) @(negedge core_clk);
    $display("DIRECTED case %s, core_clk period %0.4f ns", name, core_period);

    case (name)
      "clear_no_beat": clear_no_beat();
      "clear_in_packet": clear_in_packet();
      "wrong_after_restart": wrong_after_restart();
      default: begin
        $display("DIRECTED no case named %s", name);
        errors++;
      end
    endcase
    repeat (100) @(negedge core_clk);

    for (int s = 0; s < STREAMS; s++) begin
      automatic bit right = (seqerr[s] == want_seqerr[s]);
      $display("DIRECTED stream %0d: DL_SEQERR %0d, expected %0d, %s", s, seqerr[s], want_seqerr[s],
               right ? "right" : "wrong");
      if (!right) errors++;
      if (counted[s] != want_counted[s]) begin
        $display("DIRECTED stream %0d: %0d packets counted in a class, expected %0d", s, counted[s], want_counted[s]);
        errors++;
      end
    end
    if (dropped != 0) begin
      $display("DIRECTED %0d packets counted malformed or unknown", dropped);
      errors++;
    end
    $display("DIRECTED %0d errors", errors);
    $display("DIRECTED %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
