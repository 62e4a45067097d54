// Early, on-time and late classification of a downlink packet against the playing symbol.
module fhp_dl_classify
  import fhp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PACKET
  input  logic        start,
  input  logic [23:0] packet_time,

  // SYMBOL TIME AND LOCKS
  input  logic [23:0] cur_sym,
  input  logic        time_valid,
  input  logic [16:0] elapsed,
  input  logic [1:0]  lock,
  input  logic [15:0] lead,
  input  logic [15:0] symbol_len0,
  input  logic [15:0] symbol_len,

  // RESULT, FOUR CYCLES AFTER START
  output logic        early,
  output logic        ontime,
  output logic        late
);

  localparam int HALF_CYCLE = SYMBOL_CYCLE / 2;

  // The symbol count ((frame * 10 + subframe) * 2 + slot) * 14 + symbol is formed as
  // (frame * 10 + subframe) * 28 + slot_part, over two stages.
  function automatic logic [11:0] subframe_part(logic [11:0] frame_subframe);
    return 12'(frame_subframe[11:4] * 10 + frame_subframe[3:0]);
  endfunction

  function automatic logic [10:0] slot_part(logic [11:0] slot_symbol);
    return 11'(slot_symbol[11:6] * 14 + slot_symbol[5:0]);
  endfunction

  // SYMBOL CONTEXT
  // Every context figure comes from one sample of the symbol time and the locks, so a strobe
  // never mixes two symbols into one classification. The wrapped indices of N are formed in the
  // same stages as N's own index and switch with it and with its lock.
  logic [11:0] sample_subframe;
  logic [10:0] sample_slot;
  logic        sample_valid;
  logic [16:0] sample_elapsed;
  logic [1:0]  sample_lock;
  logic [15:0] sample_len;
  logic [16:0] sample_len_two;    // len(N) + len(N+1)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= time_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_subframe <= subframe_part(cur_sym[23:12]);
    sample_slot <= slot_part(cur_sym[11:0]);
    sample_elapsed <= elapsed;
    sample_lock <= lock;
    sample_len <= (cur_sym[5:0] == 6'd0) ? symbol_len0 : symbol_len;
    sample_len_two <= (cur_sym[5:0] == 6'd0 || cur_sym[5:0] == 6'd13) ? 17'(symbol_len0) + 17'(symbol_len)
                                                                       : 17'(symbol_len) + 17'(symbol_len);
  end

  logic [16:0]        context_index;
  logic signed [18:0] remaining_one;
  logic signed [18:0] remaining_two;
  logic               context_valid;
  logic [1:0]         context_lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= 1'b0;
    end else begin
      context_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    context_index <= 17'(sample_subframe * 28) + 17'(sample_slot);
    remaining_one <= 19'(sample_len) - 19'(sample_elapsed);
    remaining_two <= 19'(sample_len_two) - 19'(sample_elapsed);
    context_lock <= sample_lock;
  end

  logic [16:0]        now_index;
  logic signed [18:0] now_up;     // now_index less the symbol cycle
  logic signed [18:0] now_down;   // now_index plus the symbol cycle
  logic        late_one;
  logic        late_two;
  logic        now_valid;
  logic [1:0]  now_lock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_valid <= 1'b0;
    end else begin
      now_valid <= context_valid;
    end
  end

  always_ff @(posedge clk) begin
    now_index <= context_index;
    now_up <= 19'(context_index) - 19'(SYMBOL_CYCLE);
    now_down <= 19'(context_index) + 19'(SYMBOL_CYCLE);
    late_one <= remaining_one <= $signed(19'(lead));
    late_two <= remaining_two <= $signed(19'(lead));
    now_lock <= context_lock;
  end

  // PACKET SYMBOL
  // The index is formed over the start cycle and the next, as N's is, so the beat register feeds
  // only the small sums. These stages load every cycle, and start_delay marks where the packet is.
  logic [11:0] packet_subframe;   // frame x 10 + subframe
  logic [10:0] packet_slot;
  logic        packet_parity;
  logic [16:0] packet_index;
  logic        index_parity;

  always_ff @(posedge clk) begin
    packet_subframe <= subframe_part(packet_time[23:12]);
    packet_slot <= slot_part(packet_time[11:0]);
    packet_parity <= packet_time[0];
  end

  logic [3:1] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[2:1], start};
    end
  end

  always_ff @(posedge clk) begin
    packet_index <= 17'(packet_subframe * 28) + 17'(packet_slot);
    index_parity <= packet_parity;
  end

  // DISTANCE
  // All three candidates of the modulo are formed at once and chosen by sign in the next cycle.
  logic signed [18:0] distance_raw;
  logic signed [18:0] distance_up;
  logic signed [18:0] distance_down;
  logic               class_valid;
  logic               class_late_one;
  logic               class_late_two;
  logic               class_lock;

  always_ff @(posedge clk) begin
    distance_raw <= 19'(packet_index) - 19'(now_index);
    distance_up <= 19'(packet_index) - now_up;
    distance_down <= 19'(packet_index) - now_down;
    class_valid <= now_valid;
    class_late_one <= late_one;
    class_late_two <= late_two;
    class_lock <= now_lock[index_parity];
  end

  logic signed [18:0] distance;

  always_comb begin
    if (distance_raw < 0) begin
      distance = distance_up;
    end else if (distance_down >= 0) begin
      distance = distance_down;
    end else begin
      distance = distance_raw;
    end
  end

  // CLASS
  logic early_now;
  logic ontime_now;
  logic late_now;

  always_comb begin
    early_now = 1'b0;
    ontime_now = 1'b0;
    late_now = 1'b0;
    if (!class_valid) begin
      early_now = 1'b1;
    end else if (distance == 19'sd0 || distance >= 19'(HALF_CYCLE)) begin
      late_now = 1'b1;
    end else if (distance == 19'sd1) begin
      if (class_late_one) begin
        late_now = 1'b1;
      end else if (class_lock) begin
        early_now = 1'b1;
      end else begin
        ontime_now = 1'b1;
      end
    end else if (distance == 19'sd2) begin
      if (class_lock) begin
        early_now = 1'b1;
      end else if (class_late_two) begin
        late_now = 1'b1;
      end else begin
        ontime_now = 1'b1;
      end
    end else begin
      early_now = 1'b1;
    end
  end

  // The class is taken once and then held for the whole packet.
  always_ff @(posedge clk) begin
    if (start_delay[3]) begin
      early <= early_now;
      ontime <= ontime_now;
      late <= late_now;
    end
  end

endmodule
