// Early, on-time and late classification of a downlink packet against the playing symbol.
module fhp_dl_classify
  import fhp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PACKET
  input  logic        start,          // last header beat
  input  logic [23:0] packet_time,    // held from beat 1 until the next packet's beat 1

  // SYMBOL TIME AND LOCKS
  input  logic [23:0] cur_sym,
  input  logic        time_valid,
  input  logic [16:0] elapsed,
  input  logic [1:0]  lock,
  input  logic [15:0] lead,
  input  logic [15:0] symbol_len0,
  input  logic [15:0] symbol_len,

  // RESULT, FROM THE THIRD CYCLE AFTER START
  output logic        early,
  output logic        ontime,
  output logic        late
);

  localparam logic signed [18:0] CYCLE = 19'(SYMBOL_CYCLE);
  localparam logic signed [18:0] HALF = 19'(SYMBOL_CYCLE / 2);

  // The symbol count ((frame * 10 + subframe) * 2 + slot) * 14 + symbol as a sum of shifted fields,
  // so that it maps to one carry-save tree.
  function automatic logic [16:0] symbol_index(logic [23:0] t);
    logic [16:0] frame;
    logic [16:0] subframe;
    logic [16:0] slot;
    logic [16:0] symbol;
    frame = 17'(t[23:16]);
    subframe = 17'(t[15:12]);
    slot = 17'(t[11:6]);
    symbol = 17'(t[5:0]);
    return (frame << 8) + (frame << 4) + (frame << 3) + (subframe << 4) + (subframe << 3) + (subframe << 2)
           + (slot << 3) + (slot << 2) + (slot << 1) + symbol;
  endfunction

  // PACKET SYMBOL
  logic [16:0] packet_index;

  always_ff @(posedge clk) begin
    packet_index <= symbol_index(packet_time);
  end

  // SYMBOL SAMPLE
  // These stages load in every cycle, and the class taken two cycles after start reads the symbol time,
  // elapsed count and locks of the start cycle. Every figure comes from that one sample, so a strobe
  // never mixes two symbols into one class.
  logic [16:0]        sample_index;
  logic signed [18:0] remaining_one;    // len(N) - elapsed
  logic signed [18:0] remaining_two;    // len(N) + len(N+1) - elapsed
  logic [1:0]         sample_lock;
  logic               sample_valid;
  logic [15:0]        length_now;
  logic [15:0]        length_next;

  assign length_now = (cur_sym[5:0] == 6'd0) ? symbol_len0 : symbol_len;
  assign length_next = (cur_sym[5:0] == 6'd13) ? symbol_len0 : symbol_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= time_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_index <= symbol_index(cur_sym);
    remaining_one <= 19'(length_now) - 19'(elapsed);
    remaining_two <= 19'(length_now) + 19'(length_next) - 19'(elapsed);
    sample_lock <= lock;
  end

  // DISTANCE AND LATENESS
  // packet_index has been formed by now, because beat 1 comes at least a cycle before start.
  logic signed [18:0] distance_raw;     // P - N, before the modulo
  logic               late_one;
  logic               late_two;
  logic               class_lock;
  logic               class_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    distance_raw <= 19'(packet_index) - 19'(sample_index);
    late_one <= remaining_one <= $signed(19'(lead));
    late_two <= remaining_two <= $signed(19'(lead));
    class_lock <= sample_lock[packet_time[0]];
  end

  // MODULO
  // d is distance_raw brought into 0 to one cycle less one by adding or subtracting the symbol cycle. Each
  // test of d compares distance_raw with the constants of all three cases instead, so that no adder follows
  // the register.
  logic distance_zero;
  logic distance_one;
  logic distance_two;
  logic distance_past;    // d at or above half the cycle

  assign distance_zero = (distance_raw == -CYCLE) | (distance_raw == 19'sd0) | (distance_raw == CYCLE);
  assign distance_one = (distance_raw == 19'sd1 - CYCLE) | (distance_raw == 19'sd1) |
                        (distance_raw == CYCLE + 19'sd1);
  assign distance_two = (distance_raw == 19'sd2 - CYCLE) | (distance_raw == 19'sd2) |
                        (distance_raw == CYCLE + 19'sd2);
  assign distance_past = (distance_raw >= HALF - CYCLE) & (distance_raw < 19'sd0) |
                         (distance_raw >= HALF) & (distance_raw < CYCLE) | (distance_raw >= HALF + CYCLE);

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
    end else if (distance_zero || distance_past) begin
      late_now = 1'b1;
    end else if (distance_one) begin
      if (late_one) begin
        late_now = 1'b1;
      end else if (class_lock) begin
        early_now = 1'b1;
      end else begin
        ontime_now = 1'b1;
      end
    end else if (distance_two) begin
      if (class_lock) begin
        early_now = 1'b1;
      end else if (late_two) begin
        late_now = 1'b1;
      end else begin
        ontime_now = 1'b1;
      end
    end else begin
      early_now = 1'b1;
    end
  end

  logic [2:1] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1], start};
    end
  end

  // The class is taken once and then held for the whole packet.
  always_ff @(posedge clk) begin
    if (start_delay[2]) begin
      early <= early_now;
      ontime <= ontime_now;
      late <= late_now;
    end
  end

endmodule
