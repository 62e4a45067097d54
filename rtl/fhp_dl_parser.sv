// Downlink parser that checks eCPRI packets from the MAC and queues their PRB writes.
module fhp_dl_parser
  import fhp_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // MAC STREAM
  input  logic [63:0]      dl_axis_tdata,
  input  logic [7:0]       dl_axis_tkeep,
  input  logic             dl_axis_tlast,
  input  logic             dl_axis_tvalid,
  output logic             dl_axis_tready,

  // CONFIGURATION
  input  logic             dl_enable,
  input  logic [8:0]       prbs_per_symbol,
  input  logic [11:0]      range_limit,        // -1 - prbs_per_symbol
  input  logic [15:0]      full_payload_size,  // 14 + 28 x prbs_per_symbol
  input  logic [15:0]      lead,
  input  logic [15:0]      symbol_len0,
  input  logic [15:0]      symbol_len,
  input  logic [3:0][15:0] eaxc_id,

  // SYMBOL TIME AND BUFFER STATE
  input  logic [23:0]      cur_sym,
  input  logic             time_valid,
  input  logic [16:0]      elapsed,
  input  logic [1:0]       lock,
  input  logic             init_done,

  // WRITE QUEUE HEAD
  output logic             rec_valid,
  input  logic             rec_ready,
  output logic             rec_prb,        // carries one PRB
  output logic             rec_end,        // last entry of a packet
  output logic [1:0]       rec_stream,
  output logic             rec_parity,
  output logic [10:0]      rec_pair_addr,  // word of pair 0
  output logic [10:0]      rec_tag_addr,
  output logic [23:0]      rec_tag,
  output logic [3:0]       rec_exponent,
  output logic [215:0]     rec_pairs,      // pair 0 in the top 36 bits
  output logic             rec_early,
  output logic             rec_ontime,
  output logic             rec_late,
  output logic             rec_malformed,
  output logic             rec_unknown,
  output logic             rec_seqerr
);

  localparam int ENTRY_BITS = 277;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // INPUT REGISTER
  logic            beat_valid;
  logic [7:0][7:0] beat_bytes;
  logic [7:0]      beat_keep;
  logic            beat_last;
  logic            accept;

  assign accept = dl_axis_tvalid & dl_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // The beat data loads every cycle without an enable, because every reader qualifies it with
  // beat_valid. dl_axis_tvalid then reaches only beat_valid and the ready select.
  always_ff @(posedge clk) begin
    beat_bytes <= dl_axis_tdata;
    beat_keep <= dl_axis_tkeep;
    beat_last <= dl_axis_tlast;
  end

  // BYTE COUNT OF THE BEAT
  logic [3:0] beat_count;

  always_comb begin
    beat_count = 4'd8;
    if (beat_last) begin
      beat_count = 4'd0;
      for (int i = 0; i < 8; i++) begin
        if (beat_keep[i]) begin
          beat_count = 4'(i + 1);
        end
      end
    end
  end

  // BEAT POSITION IN THE PACKET
  logic [1:0] position;      // 0, 1, 2, then 3 for every later beat
  logic       at_beat0;
  logic       at_beat1;
  logic       at_beat2;
  logic       in_body;

  assign at_beat0 = beat_valid & (position == 2'd0);
  assign at_beat1 = beat_valid & (position == 2'd1);
  assign at_beat2 = beat_valid & (position == 2'd2);
  assign in_body = beat_valid & (position == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (beat_valid) begin
      if (beat_last) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  // CLOCK GATE
  // While DL_ENABLE is clear the gate also opens as long as a stream holds an expectation, so that the
  // sequence clear below is clocked without a beat. Every other register on parse_clk is written only
  // under a beat_valid term, so these extra edges leave it unchanged.
  logic       parse_clk;
  logic [3:0] seq_seen;
  logic       seq_forget;

  assign seq_forget = ~dl_enable & (|seq_seen);

  fhp_clock_gate u_parse_gate (
    .clk(clk),
    .enable(beat_valid | ~rst_n | seq_forget),
    .test_en(scan_en),
    .gclk(parse_clk)
  );

  // STREAM LOOKUP
  logic [15:0] pc_id;
  logic [3:0]  id_match;
  logic        id_known;
  logic [1:0]  id_stream;

  assign pc_id = {beat_bytes[4], beat_bytes[5]};

  always_comb begin
    id_known = 1'b0;
    id_stream = 2'd0;
    for (int s = 0; s < STREAMS; s++) begin
      id_match[s] = (pc_id == eaxc_id[s]);
    end
    for (int s = STREAMS - 1; s >= 0; s--) begin
      if (id_match[s]) begin
        id_known = 1'b1;
        id_stream = 2'(s);
      end
    end
  end

  // HEADER FIELDS
  logic        packet_enable;
  logic        packet_known;
  logic [1:0]  packet_stream;
  logic [7:0]  packet_seq;
  logic [15:0] payload_size;
  logic        bad_ecpri;
  logic        bad_radio;
  logic        bad_range;
  logic        bad_size;
  logic [8:0]  packet_prbs;
  logic [23:0] packet_tag;
  logic [10:0] next_pair_addr;
  logic [10:0] next_tag_addr;

  logic [9:0]  start_prbu;
  logic [7:0]  num_prbu;
  logic        whole_symbol;     // numPrbu 0, the whole symbol
  logic [8:0]  prb_total;
  logic        range_over;       // start + N above prbs_per_symbol

  assign start_prbu = {beat_bytes[5][1:0], beat_bytes[6]};
  assign num_prbu = beat_bytes[7];
  assign whole_symbol = (num_prbu == 8'd0);
  assign prb_total = whole_symbol ? prbs_per_symbol : {1'b0, num_prbu};
  assign range_over = ($signed(12'(start_prbu) + 12'(num_prbu) + range_limit) >= 12'sd0);

  always_ff @(posedge parse_clk) begin
    if (at_beat0) begin
      packet_enable <= dl_enable;
      packet_known <= id_known;
      packet_stream <= id_stream;
      packet_seq <= beat_bytes[6];
      payload_size <= {beat_bytes[2], beat_bytes[3]};
      bad_ecpri <= (beat_bytes[0][7:4] != 4'd1) | (beat_bytes[1] != ECPRI_IQ_DATA);
    end
    if (at_beat1) begin
      bad_radio <= (beat_bytes[0][7] != 1'b1) | (beat_bytes[0][6:4] != 3'd1);
      if (whole_symbol) begin
        bad_range <= (range_limit == 12'hFFF) | (start_prbu != 10'd0);
        bad_size <= (payload_size != full_payload_size);
      end else begin
        bad_range <= range_over;
        bad_size <= (payload_size != 16'(14 + 28 * num_prbu));
      end
      packet_prbs <= prb_total;
      packet_tag <= {beat_bytes[1], beat_bytes[2], beat_bytes[3]};
    end
  end

  // HEADER CHECK
  logic header_short;
  logic header_bad_now;
  logic header_bad;

  assign header_short = beat_last & (beat_count < 4'd2);
  assign header_bad_now = bad_ecpri | bad_radio | bad_range | bad_size | header_short | (beat_bytes[0] != UD_COMP_HDR);

  always_ff @(posedge parse_clk) begin
    if (at_beat2) begin
      header_bad <= header_bad_now;
    end
  end

  // SEQUENCE CHECK
  // Every expectation is forgotten on each edge while DL_ENABLE is clear, ahead of a check at beat 2, so a
  // packet in flight at the clear cannot set one again.
  logic [3:0][7:0] seq_expect;
  logic            seq_check;
  logic            seq_error_now;
  logic            packet_seqerr;

  assign seq_check = at_beat2 & packet_enable & packet_known & ~header_bad_now;
  assign seq_error_now = seq_seen[packet_stream] & (packet_seq != seq_expect[packet_stream]);

  always_ff @(posedge parse_clk) begin
    if (!rst_n || !dl_enable) begin
      seq_seen <= '0;
    end else if (seq_check) begin
      seq_seen[packet_stream] <= 1'b1;
    end
  end

  always_ff @(posedge parse_clk) begin
    if (seq_check) begin
      seq_expect[packet_stream] <= packet_seq + 8'd1;
    end
  end

  always_ff @(posedge parse_clk) begin
    if (at_beat2) begin
      packet_seqerr <= seq_check & seq_error_now;
    end
  end

  // CLASSIFICATION
  // The class follows the symbol time of the header check cycle and is ready three cycles later, in time
  // for a first PRB that completes at beat 5 with no gap. Packets take at least three beats, so the next
  // packet's class cannot replace it before this packet's last beat.
  logic class_early;
  logic class_ontime;
  logic class_late;

  fhp_dl_classify u_classify (
    .clk(clk),
    .rst_n(rst_n),
    .start(at_beat2),
    .packet_time(packet_tag),
    .cur_sym(cur_sym),
    .time_valid(time_valid),
    .elapsed(elapsed),
    .lock(lock),
    .lead(lead),
    .symbol_len0(symbol_len0),
    .symbol_len(symbol_len),
    .early(class_early),
    .ontime(class_ontime),
    .late(class_late)
  );

  // PRB ASSEMBLY
  // A PRB starts at byte 18 + 28k, so its first byte sits at beat offset 2 or 6 and the
  // assembly phase p places the beat at PRB byte 4p - 2. Phase 0 is beat 2 of the header.
  logic [27:0][7:0] prb_bytes;
  logic [2:0]       phase;
  logic [33:0][7:0] window;
  logic signed [6:0] beat_base;
  logic signed [6:0] fill_end;
  logic             prb_complete;
  logic [8:0]       prbs_done;
  logic             prbs_left;
  logic             extra_bytes;

  assign beat_base = 7'(4 * phase) - 7'sd2;
  assign fill_end = beat_base + 7'(beat_count);
  assign prb_complete = (at_beat2 | in_body) & (fill_end >= 7'sd28);
  assign prbs_left = (prbs_done != packet_prbs);

  always_comb begin
    window = '0;
    window[27:0] = prb_bytes;
    for (int p = 0; p < 8; p++) begin
      if (phase == 3'(p)) begin
        for (int i = 0; i < 8; i++) begin
          if (4 * p - 2 + i >= 0) begin
            window[4 * p - 2 + i] = beat_bytes[i];
          end
        end
      end
    end
  end

  always_ff @(posedge parse_clk) begin
    if (at_beat2 | in_body) begin
      if (prb_complete) begin
        prb_bytes <= {176'b0, window[33:28]};
      end else begin
        prb_bytes <= window[27:0];
      end
    end
  end

  always_ff @(posedge parse_clk) begin
    if (at_beat1) begin
      phase <= 3'd0;
    end else if (at_beat2 | in_body) begin
      if (prb_complete) begin
        phase <= phase - 3'd5;
      end else begin
        phase <= phase + 3'd2;
      end
    end
  end

  always_ff @(posedge parse_clk) begin
    if (at_beat1) begin
      prbs_done <= 9'd0;
      extra_bytes <= 1'b0;
    end else if (at_beat2 | in_body) begin
      if (prb_complete & prbs_left) begin
        prbs_done <= prbs_done + 9'd1;
      end
      if (!prbs_left) begin
        extra_bytes <= 1'b1;
      end
    end
  end

  // MANTISSAS IN WIRE ORDER
  logic [215:0] mantissa_bits;

  always_comb begin
    for (int b = 1; b < 28; b++) begin
      mantissa_bits[215 - 8 * (b - 1) -: 8] = window[b];
    end
  end

  // PACKET END
  logic enable_now;
  logic seqerr_now;
  logic exact_end;
  logic malformed_end;
  logic packet_ontime;
  logic push_prb;
  logic push_end;
  logic push;

  assign exact_end = (fill_end == 7'sd28) & prbs_left & (prbs_done == packet_prbs - 9'd1) & ~extra_bytes;
  assign malformed_end = ~at_beat2 & ~in_body | (at_beat2 ? header_bad_now : header_bad) | ~exact_end;
  assign packet_ontime = packet_known & ~header_bad & class_ontime;
  assign push_prb = in_body & packet_enable & packet_ontime & prb_complete & prbs_left;
  assign enable_now = at_beat0 ? dl_enable : packet_enable;
  assign seqerr_now = at_beat2 ? (seq_check & seq_error_now) : (in_body & packet_seqerr);
  assign push_end = beat_valid & beat_last & enable_now;
  assign push = push_prb | push_end;

  // PRB ADDRESSES
  always_ff @(posedge parse_clk) begin
    if (at_beat1) begin
      next_pair_addr <= 11'(6 * start_prbu);
      next_tag_addr <= 11'(TAG_BASE + start_prbu);
    end else if (push_prb) begin
      next_pair_addr <= next_pair_addr + 11'd6;
      next_tag_addr <= next_tag_addr + 11'd1;
    end
  end

  // WRITE QUEUE
  logic [ENTRY_BITS-1:0]   queue_mem [QUEUE_DEPTH];
  logic [ENTRY_BITS-1:0]   entry;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic [POINTER_BITS:0]   queue_count_next;
  logic                    pop;
  logic                    end_malformed;
  logic                    end_unknown;

  assign end_malformed = push_end & malformed_end;
  assign end_unknown = push_end & ~malformed_end & ~packet_known;

  assign entry = {
    push_prb,
    push_end,
    packet_stream,
    packet_tag[0],
    next_pair_addr,
    next_tag_addr,
    packet_tag,
    window[0][3:0],
    mantissa_bits,
    push_end & ~end_malformed & ~end_unknown & class_early,
    push_end & ~end_malformed & ~end_unknown & class_ontime,
    push_end & ~end_malformed & ~end_unknown & class_late,
    end_malformed,
    end_unknown,
    push_end & seqerr_now
  };

  assign pop = rec_valid & rec_ready;
  assign queue_count_next = queue_count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);

  always_ff @(posedge parse_clk) begin
    if (push) begin
      queue_mem[write_pointer] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  // READY
  // A beat accepted now and one accepted next cycle can each push an entry before the
  // registered ready falls, so ready needs room for both. The count is compared ahead for
  // every step, and the late signals only select: accept, then pop last.
  logic [3:0] room;           // room[k]: queue_count + k - 1 leaves an entry free
  logic [1:0] ready_popped;   // ready_popped[p]: the next ready when pop is p
  logic       ready_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      room[k] = ((POINTER_BITS + 2)'(queue_count) + (POINTER_BITS + 2)'(k) <= (POINTER_BITS + 2)'(QUEUE_DEPTH));
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (push) begin
        ready_popped[p] = accept ? room[3 - p] : room[2 - p];
      end else begin
        ready_popped[p] = accept ? room[2 - p] : room[1 - p];
      end
    end
  end

  assign ready_next = ready_popped[pop];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_axis_tready <= 1'b0;
    end else begin
      dl_axis_tready <= init_done & ready_next;
    end
  end

  // HEAD OF QUEUE
  assign rec_valid = (queue_count != '0);

  assign {
    rec_prb,
    rec_end,
    rec_stream,
    rec_parity,
    rec_pair_addr,
    rec_tag_addr,
    rec_tag,
    rec_exponent,
    rec_pairs,
    rec_early,
    rec_ontime,
    rec_late,
    rec_malformed,
    rec_unknown,
    rec_seqerr
  } = queue_mem[read_pointer];

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && push) begin
      assert (queue_count != (POINTER_BITS + 1)'(QUEUE_DEPTH) || pop)
        else $error("fhp_dl_parser: write queue overrun");
    end
  end

endmodule
