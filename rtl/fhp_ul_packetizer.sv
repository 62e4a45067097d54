// Uplink packet builder that packs compressed RBs into eCPRI and O-RAN frames, one word at a time.
module fhp_ul_packetizer
  import fhp_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CONFIGURATION
  input  logic [4:0]        prbs_per_packet,
  input  logic [3:0][15:0]  eaxc_id,

  // RESOURCE BLOCKS FROM THE COMPRESSOR
  input  logic              rb_valid,
  output logic              rb_ready,
  input  logic [1:0]        rb_stream,
  input  logic              rb_flush,
  input  logic              rb_first,
  input  logic              rb_last,
  input  logic [8:0]        rb_prb,
  input  logic [3:0]        rb_exponent,
  input  logic [215:0]      rb_mantissa,
  input  logic [23:0]       rb_time,

  // FRAME WORDS TO THE FRAME BUFFER
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [1:0]        wr_stream,
  output logic [5:0]        wr_addr,        // packet word k holds bytes 8k to 8k+7
  output logic [63:0]       wr_data,        // packet byte 8k+b in bits 8b+7:8b
  output logic              wr_open,        // first word written of a packet
  output logic              wr_close,       // last word written of a packet
  output logic [8:0]        wr_length       // packet bytes, valid with wr_close
);

  typedef enum logic [1:0] {
    EMIT_DATA,
    EMIT_PAD,
    EMIT_HEAD0,
    EMIT_HEAD1
  } emit_t;

  logic        gclk;
  logic        gate_enable;
  logic        load;
  logic        emit;

  // PER-STREAM PACKET STATE
  logic [3:0]        packet_open;
  logic [3:0][4:0]   packet_count;
  logic [3:0][4:0]   packet_limit;
  logic [3:0][8:0]   packet_start;
  logic [3:0][23:0]  packet_time;
  logic [3:0][15:0]  packet_pc_id;
  logic [3:0][7:0]   packet_seq;
  logic [3:0][5:0]   packet_word;
  logic [3:0]        packet_phase;    // 1 when six bytes are pending, 0 when two are
  logic [3:0][47:0]  packet_pending;

  // LOAD DECODE
  logic              was_open;
  logic [4:0]        count_next;
  logic [4:0]        limit_used;
  logic              closing;
  logic              phase_used;
  logic [47:0]       pending_used;
  logic [5:0]        word_used;
  logic [27:0][7:0]  prb_bytes;
  logic [33:0][7:0]  stream_bytes;

  // OPERATION
  logic              busy;
  emit_t             emit_state;
  logic [1:0]        op_stream;
  logic [33:0][7:0]  op_bytes;
  logic [2:0]        op_words_left;
  logic [5:0]        op_addr;
  logic              op_open;
  logic              op_close;
  logic [4:0]        op_count;
  logic [8:0]        op_start;
  logic [23:0]       op_time;
  logic [15:0]       op_pc_id;
  logic [7:0]        op_seq;
  logic [8:0]        op_payload;

  logic [63:0]       head0;
  logic [63:0]       head1;

  // CLOCK GATE
  assign gate_enable = rb_valid | busy | wr_valid | ~rst_n;

  fhp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign rb_ready = ~busy;
  assign load = rb_valid & ~busy;
  assign emit = busy & (~wr_valid | wr_ready);

  // PRB BYTES
  assign prb_bytes[0] = {4'd0, rb_exponent};
  for (genvar b = 1; b < PRB_BYTES; b++) begin : g_prb_byte
    assign prb_bytes[b] = rb_mantissa[215 - 8 * (b - 1) -: 8];
  end

  // LOAD DECODE
  // A new packet starts at word 2 with the two bytes that close the section header pending, because words 0
  // and 1 hold the lengths and are written last.
  assign was_open = packet_open[rb_stream];
  assign count_next = (was_open ? packet_count[rb_stream] : 5'd0) + 5'd1;
  assign limit_used = was_open ? packet_limit[rb_stream] : prbs_per_packet;
  assign closing = rb_last | (count_next >= limit_used);
  assign phase_used = was_open & packet_phase[rb_stream];
  assign pending_used = was_open ? packet_pending[rb_stream] : {32'd0, 8'h00, UD_COMP_HDR};
  assign word_used = was_open ? packet_word[rb_stream] : 6'd2;

  always_comb begin
    if (rb_flush) begin
      stream_bytes = {224'd0, pending_used};
    end else if (phase_used) begin
      stream_bytes = {prb_bytes, pending_used};
    end else begin
      stream_bytes = {32'd0, prb_bytes, pending_used[15:0]};
    end
  end

  // STREAM STATE
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      packet_open <= '0;
      packet_seq <= '0;
    end else if (load) begin
      if (rb_flush) begin
        packet_open[rb_stream] <= 1'b0;
        if (was_open) begin
          packet_seq[rb_stream] <= packet_seq[rb_stream] + 8'd1;
        end
      end else begin
        packet_open[rb_stream] <= ~closing;
        if (closing) begin
          packet_seq[rb_stream] <= packet_seq[rb_stream] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load & ~rb_flush) begin
      packet_count[rb_stream] <= count_next;
      packet_phase[rb_stream] <= ~phase_used;
      packet_word[rb_stream] <= word_used + (phase_used ? 6'd4 : 6'd3);
      if (phase_used) begin
        packet_pending[rb_stream] <= {32'd0, prb_bytes[27], prb_bytes[26]};
      end else begin
        packet_pending[rb_stream] <= {prb_bytes[27], prb_bytes[26], prb_bytes[25], prb_bytes[24],
                                      prb_bytes[23], prb_bytes[22]};
      end
      if (!was_open) begin
        packet_limit[rb_stream] <= prbs_per_packet;
        packet_start[rb_stream] <= rb_prb;
        packet_time[rb_stream] <= rb_time;
        packet_pc_id[rb_stream] <= eaxc_id[rb_stream];
      end
    end
  end

  // OPERATION
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= ~rb_flush | was_open;
    end else if (emit) begin
      if (emit_state == EMIT_HEAD1) begin
        busy <= 1'b0;
      end else if ((emit_state == EMIT_DATA) & (op_words_left == 3'd1) & ~op_close) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (load) begin
      emit_state <= rb_flush ? EMIT_PAD : EMIT_DATA;
      op_stream <= rb_stream;
      op_bytes <= stream_bytes;
      op_words_left <= phase_used ? 3'd4 : 3'd3;
      op_addr <= word_used;
      op_open <= ~was_open;
      op_close <= rb_flush | closing;
      op_count <= rb_flush ? packet_count[rb_stream] : count_next;
      op_start <= was_open ? packet_start[rb_stream] : rb_prb;
      op_time <= was_open ? packet_time[rb_stream] : rb_time;
      op_pc_id <= was_open ? packet_pc_id[rb_stream] : eaxc_id[rb_stream];
      op_seq <= packet_seq[rb_stream];
    end else if (emit) begin
      case (emit_state)
        EMIT_DATA: begin
          op_bytes <= {64'd0, op_bytes[33:8]};
          op_addr <= op_addr + 6'd1;
          op_open <= 1'b0;
          op_words_left <= op_words_left - 3'd1;
          if (op_words_left == 3'd1) begin
            emit_state <= EMIT_PAD;
          end
        end
        EMIT_PAD: begin
          emit_state <= EMIT_HEAD0;
        end
        default: begin
          emit_state <= EMIT_HEAD1;
        end
      endcase
    end
  end

  // HEADER WORDS
  assign op_payload = 9'd14 + {op_count, 4'd0} + {1'b0, op_count, 3'd0} + {2'b0, op_count, 2'd0};

  assign head0 = {
    8'h80,
    op_seq,
    op_pc_id[7:0],
    op_pc_id[15:8],
    op_payload[7:0],
    7'd0, op_payload[8],
    ECPRI_IQ_DATA,
    ECPRI_REVISION_BYTE
  };

  assign head1 = {
    3'd0, op_count,
    op_start[7:0],
    7'd0, op_start[8],
    8'h00,
    op_time[7:0],
    op_time[15:8],
    op_time[23:16],
    UL_RADIO_BYTE
  };

  // OUTPUT REGISTER
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (emit) begin
      wr_valid <= 1'b1;
    end else if (wr_ready) begin
      wr_valid <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (emit) begin
      wr_stream <= op_stream;
      wr_open <= op_open & (emit_state == EMIT_DATA);
      wr_close <= (emit_state == EMIT_HEAD1);
      wr_length <= op_payload + 9'd4;
      case (emit_state)
        EMIT_DATA: begin
          wr_addr <= op_addr;
          wr_data <= op_bytes[7:0];
        end
        EMIT_PAD: begin
          wr_addr <= op_addr;
          wr_data <= op_bytes[7:0];
        end
        EMIT_HEAD0: begin
          wr_addr <= 6'd0;
          wr_data <= head0;
        end
        default: begin
          wr_addr <= 6'd1;
          wr_data <= head1;
        end
      endcase
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (load & rb_first & ~rb_flush) |-> !was_open)
    else $error("fhp_ul_packetizer: symbol start met an open packet");

endmodule
