// Uplink block floating point compressor shared by the four receive streams.
module fhp_ul_compress
  import fhp_pkg::*;
#(
  parameter int EPC = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CONFIGURATION AND SYMBOL TIME
  input  logic              ul_enable,
  input  logic [8:0]        prbs_per_symbol,
  input  logic [3:0]        rx_latency,
  input  logic              time_valid,
  input  logic [23:0]       cur_sym,

  // RECEIVE FIFOS
  input  logic [3:0]        rx_rd_valid,
  input  logic [3:0][32:0]  rx_rd_data,
  output logic [3:0]        rx_rd_en,
  input  logic [3:0]        rx_link_up,

  // RESOURCE BLOCKS TO THE PACKETIZER
  output logic              rb_valid,
  input  logic              rb_ready,
  output logic [1:0]        rb_stream,
  output logic              rb_flush,       // no data, closes the stream's open packet
  output logic              rb_first,
  output logic              rb_last,
  output logic [8:0]        rb_prb,
  output logic [3:0]        rb_exponent,
  output logic [215:0]      rb_mantissa,    // I0 Q0 I1 Q1 ... Q11, I0 in the top bits
  output logic [23:0]       rb_time
);

  localparam int CHUNKS = RB_ELEMENTS / EPC;
  localparam int CHUNK_BITS = (CHUNKS > 4) ? 3 : (CHUNKS > 2) ? 2 : 1;
  localparam int VALUES = 2 * EPC;
  localparam logic [CHUNK_BITS-1:0] LAST_CHUNK = CHUNK_BITS'(CHUNKS - 1);

  function automatic logic [2:0] exponent_of(input logic [14:0] magnitude);
    logic [2:0] exponent;
    exponent = 3'd0;
    for (int bit_index = 8; bit_index <= 14; bit_index++) begin
      if (magnitude[bit_index]) begin
        exponent = 3'(bit_index - 7);
      end
    end
    return exponent;
  endfunction

  function automatic logic [14:0] magnitude_of(input logic [15:0] value);
    return value[14:0] ^ {15{value[15]}};
  endfunction

  logic        gclk;
  logic        gate_enable;
  logic        advance;

  logic [3:0]        fetch_valid;
  logic [3:0][32:0]  fetch_data;
  logic [3:0]        stall;

  logic [3:0]        taking;
  logic [3:0][3:0]   fill;
  logic [3:0][8:0]   prb_count;
  logic [3:0][14:0]  magnitude_acc;
  logic [3:0][11:0][31:0] gather;
  logic [3:0][23:0]  symbol_time;
  logic [3:0][3:0]   symbol_latency;

  logic [3:0]        rb_full;
  logic [3:0]        flush_pending;
  logic [3:0][2:0]   held_exponent;
  logic [3:0][8:0]   held_prb;
  logic [3:0]        held_first;
  logic [3:0]        held_last;

  logic [3:0]        request;
  logic              grant_any;
  logic [1:0]        grant_stream;
  logic [1:0]        last_stream;
  logic [3:0]        release_rb;
  logic [3:0]        release_flush;

  logic                  select_active;
  logic                  select_flush;
  logic [1:0]            select_stream;
  logic [CHUNK_BITS-1:0] select_chunk;
  logic [2:0]            select_exponent;
  logic [8:0]            select_prb;
  logic                  select_first;
  logic                  select_last;
  logic [23:0]           select_time;
  logic [3:0]            select_latency;
  logic                  select_done;

  logic [EPC-1:0][31:0]  chunk_elements;
  logic [VALUES-1:0][16:0] shifted;
  logic [5:0]            symbol_back;
  logic [1:0]            slot_borrow;

  logic                    shift_valid;
  logic                    shift_flush;
  logic                    shift_done;
  logic [1:0]              shift_stream;
  logic [CHUNK_BITS-1:0]   shift_chunk;
  logic [VALUES-1:0][16:0] shift_value;
  logic [2:0]              shift_exponent;
  logic [8:0]              shift_prb;
  logic                    shift_first;
  logic                    shift_last;
  logic [17:0]             shift_time_upper;
  logic [5:0]              shift_symbol;
  logic [1:0]              shift_slot_borrow;

  logic [VALUES-1:0][8:0]  rounded;
  logic [5:0]              slot_back;
  logic                    subframe_borrow;
  logic [3:0]              subframe_back;
  logic                    frame_borrow;
  logic [7:0]              frame_back;

  // CLOCK GATE
  assign gate_enable = (|rx_rd_valid) | (|fetch_valid) | (|rb_full) | (|flush_pending)
                     | select_active | shift_valid | rb_valid | ~rst_n;

  fhp_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // The whole datapath holds while the packetizer refuses a finished RB.
  assign advance = ~(rb_valid & ~rb_ready);

  // FIFO READ
  // A stream stops reading while its RB waits for the datapath and when the element in the fetch register will
  // complete the RB. It also stops while a flush is owed, so that the flush of a cut symbol cannot fall behind
  // the first RB of the next one.
  for (genvar s = 0; s < STREAMS; s++) begin : g_fetch
    assign stall[s] = rb_full[s] | flush_pending[s] | (fetch_valid[s] & (fill[s] == 4'd11));
    assign rx_rd_en[s] = rx_rd_valid[s] & ~stall[s] & rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= rx_rd_en;
    end
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (rx_rd_en[s]) begin
        fetch_data[s] <= rx_rd_data[s];
      end
    end
  end

  // RB GATHER
  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    logic        element_first;
    logic        start_symbol;
    logic        accept;
    logic [3:0]  position;
    logic [14:0] magnitude_next;
    logic        complete;

    assign element_first = fetch_data[s][32];
    assign start_symbol = fetch_valid[s] & element_first & ul_enable & time_valid;
    assign accept = start_symbol | (fetch_valid[s] & ~element_first & taking[s] & ul_enable);
    assign position = element_first ? 4'd0 : fill[s];
    assign complete = accept & (position == 4'd11);

    assign magnitude_next = ((position == 4'd0) ? 15'd0 : magnitude_acc[s])
                          | magnitude_of(fetch_data[s][31:16])
                          | magnitude_of(fetch_data[s][15:0]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        taking[s] <= 1'b0;
        fill[s] <= 4'd0;
        prb_count[s] <= 9'd0;
        rb_full[s] <= 1'b0;
        flush_pending[s] <= 1'b0;
      end else begin
        if (release_rb[s]) begin
          rb_full[s] <= 1'b0;
        end
        if (release_flush[s]) begin
          flush_pending[s] <= 1'b0;
        end

        if (fetch_valid[s] & element_first) begin
          if (taking[s]) begin
            flush_pending[s] <= 1'b1;
          end
          taking[s] <= start_symbol;
          fill[s] <= start_symbol ? 4'd1 : 4'd0;
          prb_count[s] <= 9'd0;
        end else if (taking[s] & ~(ul_enable & rx_link_up[s])) begin
          flush_pending[s] <= 1'b1;
          taking[s] <= 1'b0;
          fill[s] <= 4'd0;
        end else if (complete) begin
          rb_full[s] <= 1'b1;
          fill[s] <= 4'd0;
          prb_count[s] <= prb_count[s] + 9'd1;
          if (prb_count[s] == prbs_per_symbol - 9'd1) begin
            taking[s] <= 1'b0;
          end
        end else if (accept) begin
          fill[s] <= fill[s] + 4'd1;
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (accept) begin
        magnitude_acc[s] <= magnitude_next;
        gather[s][position] <= fetch_data[s][31:0];
      end
      if (start_symbol) begin
        symbol_time[s] <= cur_sym;
        symbol_latency[s] <= rx_latency;
      end
      if (complete) begin
        held_exponent[s] <= exponent_of(magnitude_next);
        held_prb[s] <= prb_count[s];
        held_first[s] <= (prb_count[s] == 9'd0);
        held_last[s] <= (prb_count[s] == prbs_per_symbol - 9'd1);
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) complete |-> !rb_full[s])
      else $error("fhp_ul_compress: RB completed while the previous one is held");
  end

  // ROUND ROBIN
  // A held RB goes before its stream's flush. The stream in the select stage is masked so that its RB is not
  // granted twice in the cycle that releases it.
  for (genvar s = 0; s < STREAMS; s++) begin : g_request
    assign request[s] = (rb_full[s] | flush_pending[s]) & ~(select_active & (select_stream == 2'(s)));
  end

  always_comb begin
    grant_any = 1'b0;
    grant_stream = last_stream;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last_stream + 2'(step))]) begin
        grant_any = 1'b1;
        grant_stream = 2'(last_stream + 2'(step));
      end
    end
  end

  assign select_done = select_flush | (select_chunk == LAST_CHUNK);

  for (genvar s = 0; s < STREAMS; s++) begin : g_release
    assign release_rb[s] = advance & select_active & ~select_flush & select_done & (select_stream == 2'(s));
    assign release_flush[s] = advance & select_active & select_flush & (select_stream == 2'(s));
  end

  // SELECT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_active <= 1'b0;
      last_stream <= 2'd3;
    end else if (advance) begin
      if (~select_active | select_done) begin
        select_active <= grant_any;
        if (grant_any) begin
          last_stream <= grant_stream;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      if (~select_active | select_done) begin
        select_stream <= grant_stream;
        select_flush <= ~rb_full[grant_stream];
        select_chunk <= '0;
        select_exponent <= held_exponent[grant_stream];
        select_prb <= held_prb[grant_stream];
        select_first <= held_first[grant_stream];
        select_last <= held_last[grant_stream];
        select_time <= symbol_time[grant_stream];
        select_latency <= symbol_latency[grant_stream];
      end else begin
        select_chunk <= select_chunk + 1'b1;
      end
    end
  end

  // Each value is doubled and shifted by the exponent here, so that the next stage rounds half up with an
  // increment: ((2v >>> e) + 1) >>> 1 equals (v + 2^(e-1)) >>> e, and equals v for e = 0.
  for (genvar j = 0; j < EPC; j++) begin : g_chunk
    logic [23:0] extended_i;
    logic [23:0] extended_q;

    assign chunk_elements[j] = gather[select_stream][EPC * select_chunk + j];
    assign extended_i = {{7{chunk_elements[j][31]}}, chunk_elements[j][31:16], 1'b0};
    assign extended_q = {{7{chunk_elements[j][15]}}, chunk_elements[j][15:0], 1'b0};
    assign shifted[2*j] = 17'(extended_i >> select_exponent);
    assign shifted[2*j+1] = 17'(extended_q >> select_exponent);
  end

  // Symbol less latency, borrowing up to two slots because the latency can exceed 13 symbols.
  always_comb begin
    if (select_time[5:0] >= {2'b0, select_latency}) begin
      symbol_back = select_time[5:0] - {2'b0, select_latency};
      slot_borrow = 2'd0;
    end else if (select_time[5:0] + 6'd14 >= {2'b0, select_latency}) begin
      symbol_back = select_time[5:0] + 6'd14 - {2'b0, select_latency};
      slot_borrow = 2'd1;
    end else begin
      symbol_back = select_time[5:0] + 6'd28 - {2'b0, select_latency};
      slot_borrow = 2'd2;
    end
  end

  // SHIFT STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else if (advance) begin
      shift_valid <= select_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance) begin
      shift_flush <= select_flush;
      shift_done <= select_done;
      shift_stream <= select_stream;
      shift_chunk <= select_chunk;
      shift_value <= shifted;
      shift_exponent <= select_exponent;
      shift_prb <= select_prb;
      shift_first <= select_first;
      shift_last <= select_last;
      shift_time_upper <= select_time[23:6];
      shift_symbol <= symbol_back;
      shift_slot_borrow <= slot_borrow;
    end
  end

  // ROUND AND SATURATE
  // Only +256 can overflow after rounding, but the full range check costs little and covers any exponent.
  for (genvar v = 0; v < VALUES; v++) begin : g_round
    logic [15:0] halved;
    logic        overflow;

    assign halved = shift_value[v][16:1] + {15'd0, shift_value[v][0]};
    assign overflow = (halved[15:8] != {8{halved[15]}});

    always_comb begin
      if (overflow) begin
        rounded[v] = halved[15] ? 9'h100 : 9'h0FF;
      end else begin
        rounded[v] = halved[8:0];
      end
    end
  end

  always_comb begin
    if (shift_time_upper[5:0] >= {4'b0, shift_slot_borrow}) begin
      slot_back = shift_time_upper[5:0] - {4'b0, shift_slot_borrow};
      subframe_borrow = 1'b0;
    end else begin
      slot_back = shift_time_upper[5:0] + 6'd2 - {4'b0, shift_slot_borrow};
      subframe_borrow = 1'b1;
    end
  end

  always_comb begin
    if (shift_time_upper[9:6] >= {3'b0, subframe_borrow}) begin
      subframe_back = shift_time_upper[9:6] - {3'b0, subframe_borrow};
      frame_borrow = 1'b0;
    end else begin
      subframe_back = 4'd9;
      frame_borrow = 1'b1;
    end
  end

  assign frame_back = shift_time_upper[17:10] - {7'b0, frame_borrow};

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid <= 1'b0;
    end else if (advance) begin
      rb_valid <= shift_valid & shift_done;
    end
  end

  always_ff @(posedge gclk) begin
    if (advance & shift_valid) begin
      rb_stream <= shift_stream;
      rb_flush <= shift_flush;
      rb_first <= shift_first;
      rb_last <= shift_last;
      rb_prb <= shift_prb;
      rb_exponent <= {1'b0, shift_exponent};
      rb_time <= {frame_back, subframe_back, slot_back, shift_symbol};
    end
    for (int c = 0; c < CHUNKS; c++) begin
      if (advance & shift_valid & ~shift_flush & (shift_chunk == CHUNK_BITS'(c))) begin
        for (int v = 0; v < VALUES; v++) begin
          rb_mantissa[215 - 9 * (VALUES * c + v) -: 9] <= rounded[v];
        end
      end
    end
  end

endmodule
