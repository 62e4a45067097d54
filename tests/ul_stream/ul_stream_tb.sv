`timescale 1ns/1ps

module ul_stream_tb;

  localparam int STREAMS = 4;
  localparam int MAX_PACKETS = 8192;
  localparam int MAX_REPORTS = 10;

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic wr_valid = 1'b0;
  wire wr_ready;
  logic [1:0] wr_stream = '0;
  logic [5:0] wr_addr = '0;
  logic [63:0] wr_data = '0;
  logic wr_open = 1'b0;
  logic wr_close = 1'b0;
  logic [8:0] wr_length = '0;
  wire [63:0] ul_axis_tdata;
  wire [7:0] ul_axis_tkeep;
  wire ul_axis_tlast;
  wire ul_axis_tvalid;
  logic ul_axis_tready = 1'b0;
  wire [3:0] ul_drop;
  wire [3:0] ul_packets;
  logic scan_en = 1'b0;

  // Connected by name, so that frame buffers with and without a scan enable port both fit.
  fhp_ul_framebuf dut (.*);

  always #0.4 clk = ~clk;

  // CASE
  int packets = 400;
  int gap_percent = 10;
  string ready_mode = "high";
  int ready_percent = 100;
  int stall_min = 200;
  int stall_max = 600;
  int run_min = 100;
  int run_max = 1000;
  int timeout_cycles = 2000000;
  int seed = 1;
  string trace_file = "";
  int trace_fd = 0;

  // RANDOM NUMBERS
  // Each user has its own xorshift state, so that a draw depends only on the cycles in which that user draws.
  typedef enum int {RNG_PACKETS, RNG_WRITER, RNG_READY} rng_user_t;
  logic [63:0] rng_state [3];

  function automatic int unsigned draw(rng_user_t user, int unsigned range);
    logic [63:0] x;
    x = rng_state[user];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[user] = x;
    return 32'(x[63:32] % 64'(range));
  endfunction

  // PACKETS
  // Every word carries its packet and word numbers, so the monitor can name any beat it sees.
  int packet_stream [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  int stream_packets [STREAMS][$];
  int expected [STREAMS][$];

  function automatic int word_count(int packet);
    return (packet_length[packet] + 7) / 8;
  endfunction

  function automatic logic [63:0] word_value(int packet, int word);
    logic [31:0] mix;
    mix = 32'(packet) * 32'h9E3779B1 ^ 32'(word) * 32'h85EBCA77;
    return {16'(packet), 8'(word), 8'hA5, mix};
  endfunction

  function automatic logic [7:0] last_keep(int packet);
    int bytes;
    bytes = packet_length[packet] - 8 * (word_count(packet) - 1);
    return 8'((9'd1 << bytes) - 9'd1);
  endfunction

  initial begin
    void'($value$plusargs("packets=%d", packets));
    void'($value$plusargs("gap_percent=%d", gap_percent));
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("ready_percent=%d", ready_percent));
    void'($value$plusargs("stall_min=%d", stall_min));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("run_min=%d", run_min));
    void'($value$plusargs("run_max=%d", run_max));
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_file=%s", trace_file));
    if (packets < 1 || packets > MAX_PACKETS) begin
      $fatal(1, "packets must be 1 to %0d", MAX_PACKETS);
    end
    if (ready_mode != "high" && ready_mode != "toggle" && ready_mode != "random" && ready_mode != "stall") begin
      $fatal(1, "unknown ready mode %s", ready_mode);
    end
    for (int u = 0; u < 3; u++) begin
      rng_state[u] = {32'(seed) * 32'h2545F491 + 32'(u), 32'hCAFE0000 + 32'(u) * 32'h1F3};
      void'(draw(rng_user_t'(u), 2));
    end

    // Half the packets have whole PRBs (18 + 28 N bytes), the rest any length from 17 to 511.
    for (int p = 0; p < packets; p++) begin
      packet_stream[p] = draw(RNG_PACKETS, STREAMS);
      if (draw(RNG_PACKETS, 2) == 0) begin
        packet_length[p] = 18 + 28 * (1 + draw(RNG_PACKETS, 17));
      end else begin
        packet_length[p] = 17 + draw(RNG_PACKETS, 495);
      end
      stream_packets[packet_stream[p]].push_back(p);
    end

    if (trace_file != "") begin
      trace_fd = $fopen(trace_file, "w");
      if (trace_fd == 0) begin
        $fatal(1, "cannot write %s", trace_file);
      end
    end
    $display("UL_STREAM case: %0d packets, gap %0d%%, ready %s at %0d%%, stalls %0d to %0d after %0d to %0d cycles, seed %0d",
             packets, gap_percent, ready_mode, ready_percent, stall_min, stall_max, run_min, run_max, seed);

    repeat (8) @(negedge clk);
    rst_n = 1'b1;
  end

  // ERRORS
  int cycle = 0;
  int errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // WRITER
  // Words of the four streams interleave at random. Each packet writes its data words from word 2 up, the
  // first with wr_open, then word 0, then word 1 with wr_close and the length, as the packetizer does.
  int next_word [STREAMS] = '{default: 0};
  int written = 0;
  bit wr_taken = 1'b0;
  bit writer_done = 1'b0;

  function automatic int write_address(int packet, int step);
    int words;
    words = word_count(packet);
    if (step < words - 2) begin
      return step + 2;
    end
    return step - (words - 2);
  endfunction

  always @(posedge clk) begin
    wr_taken <= wr_valid & wr_ready;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      if (wr_valid && wr_taken) begin
        int packet;
        packet = stream_packets[wr_stream][0];
        next_word[wr_stream]++;
        if (next_word[wr_stream] == word_count(packet)) begin
          next_word[wr_stream] = 0;
          void'(stream_packets[wr_stream].pop_front());
          written++;
        end
        wr_valid = 1'b0;
      end

      if (!wr_valid) begin
        automatic int ready_streams [$];
        for (int s = 0; s < STREAMS; s++) begin
          if (stream_packets[s].size() != 0) begin
            ready_streams.push_back(s);
          end
        end
        if (ready_streams.size() == 0) begin
          writer_done = 1'b1;
        end else if (draw(RNG_WRITER, 100) >= gap_percent) begin
          int s;
          int packet;
          int step;
          s = ready_streams[draw(RNG_WRITER, ready_streams.size())];
          packet = stream_packets[s][0];
          step = next_word[s];
          wr_valid = 1'b1;
          wr_stream = 2'(s);
          wr_addr = 6'(write_address(packet, step));
          wr_data = word_value(packet, write_address(packet, step));
          wr_open = (step == 0);
          wr_close = (step == word_count(packet) - 1);
          wr_length = 9'(packet_length[packet]);
        end
      end
    end
  end

  // MAC READY
  // In stall mode, runs alternate with stalls. Every other stall waits for the last beat of a packet and
  // starts on it.
  int run_left = 0;
  int stall_left = 0;
  bit stall_on_last = 1'b0;
  bit stall_armed = 1'b0;
  int stalls = 0;
  int stalls_on_last = 0;
  int longest_stall = 0;

  always @(negedge clk) begin
    case (ready_mode)
      "high": ul_axis_tready = 1'b1;
      "toggle": ul_axis_tready = ~ul_axis_tready;
      "random": ul_axis_tready = (draw(RNG_READY, 100) < ready_percent);
      default: begin
        if (stall_left != 0) begin
          stall_left--;
          ul_axis_tready = 1'b0;
        end else if (run_left != 0) begin
          run_left--;
          ul_axis_tready = (draw(RNG_READY, 100) < ready_percent);
        end else if (!stall_armed) begin
          stall_armed = 1'b1;
          stall_on_last = ~stall_on_last;
          ul_axis_tready = (draw(RNG_READY, 100) < ready_percent);
        end else if (!stall_on_last || (ul_axis_tvalid && ul_axis_tlast)) begin
          stall_armed = 1'b0;
          stall_left = stall_min + draw(RNG_READY, stall_max - stall_min + 1) - 1;
          run_left = run_min + draw(RNG_READY, run_max - run_min + 1);
          if (stall_left + 1 > longest_stall) begin
            longest_stall = stall_left + 1;
          end
          stalls++;
          stalls_on_last += stall_on_last;
          ul_axis_tready = 1'b0;
        end else begin
          ul_axis_tready = (draw(RNG_READY, 100) < ready_percent);
        end
      end
    endcase
  end

  // MONITOR
  // Ports are sampled at the rising edge, before the design's registers change.
  int open_packet [STREAMS] = '{default: -1};
  int dropped = 0;
  int delivered = 0;
  int beats = 0;
  int current = -1;
  int current_word = 0;
  int current_stream = 0;
  bit stalled = 1'b0;
  logic [72:0] stalled_beat;
  logic [3:0] packet_pulse = '0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    cycle++;
    if (trace_fd != 0) begin
      $fwrite(trace_fd, "%0d %b %b %h %h %b %b %b %b %b\n", cycle, ul_axis_tvalid, ul_axis_tready, ul_axis_tdata,
              ul_axis_tkeep, ul_axis_tlast, ul_packets, ul_drop, wr_valid, wr_ready);
    end

    if (rst_n) begin
      // Drop outcome of each open taken at the last edge
      for (int s = 0; s < STREAMS; s++) begin
        if (open_packet[s] >= 0) begin
          if (ul_drop[s] === 1'b1) begin
            dropped++;
            if (expected[s].size() < 2) begin
              report($sformatf("packet %0d of stream %0d dropped with %0d packets waiting", open_packet[s], s,
                               expected[s].size()));
            end
          end else if (ul_drop[s] === 1'b0) begin
            expected[s].push_back(open_packet[s]);
          end else begin
            report($sformatf("ul_drop[%0d] unknown", s));
          end
        end else if (ul_drop[s] !== 1'b0) begin
          report($sformatf("ul_drop[%0d] without an open", s));
        end
        open_packet[s] = (wr_valid && wr_ready && wr_open && wr_stream == 2'(s))
                       ? stream_packets[s][0] : -1;
      end

      // Handshake rules
      if ($isunknown({ul_axis_tvalid, ul_axis_tready})) begin
        report("tvalid or tready unknown");
      end
      if (stalled) begin
        if (ul_axis_tvalid !== 1'b1) begin
          report("tvalid fell without a handshake");
        end else if ({ul_axis_tdata, ul_axis_tkeep, ul_axis_tlast} !== stalled_beat) begin
          report($sformatf("beat changed while stalled: %h %h %b, was %h", ul_axis_tdata, ul_axis_tkeep,
                           ul_axis_tlast, stalled_beat));
        end
      end
      stalled = ul_axis_tvalid & ~ul_axis_tready;
      stalled_beat = {ul_axis_tdata, ul_axis_tkeep, ul_axis_tlast};

      // Packet pulses
      if (ul_packets !== packet_pulse) begin
        report($sformatf("ul_packets %b, expected %b", ul_packets, packet_pulse));
      end
      packet_pulse = '0;

      // Beats, each against the next packet of its stream
      if (ul_axis_tvalid && ul_axis_tready) begin
        beats++;
        if (current < 0) begin
          int packet;
          packet = int'(ul_axis_tdata[63:48]);
          if ($isunknown(ul_axis_tdata) || packet >= packets) begin
            report($sformatf("beat %h belongs to no packet", ul_axis_tdata));
          end else if (expected[packet_stream[packet]].size() == 0
                       || expected[packet_stream[packet]][0] != packet) begin
            report($sformatf("packet %0d of stream %0d out of order or not expected", packet,
                             packet_stream[packet]));
          end else begin
            current = packet;
            current_word = 0;
            current_stream = packet_stream[packet];
          end
        end
        if (current >= 0) begin
          bit final_word;
          logic [7:0] keep;
          final_word = (current_word == word_count(current) - 1);
          keep = final_word ? last_keep(current) : 8'hFF;
          if (ul_axis_tdata !== word_value(current, current_word) || ul_axis_tkeep !== keep
              || ul_axis_tlast !== final_word) begin
            report($sformatf("packet %0d word %0d: %h %h %b, expected %h %h %b", current, current_word,
                             ul_axis_tdata, ul_axis_tkeep, ul_axis_tlast, word_value(current, current_word), keep,
                             final_word));
          end
          if (ul_axis_tlast === 1'b1 || final_word) begin
            void'(expected[current_stream].pop_front());
            packet_pulse[current_stream] = 1'b1;
            delivered++;
            current = -1;
          end else begin
            current_word++;
          end
        end
      end
    end

    // End of the case
    if (writer_done && current < 0 && expected[0].size() + expected[1].size() + expected[2].size()
                                      + expected[3].size() == 0) begin
      idle_cycles++;
    end else begin
      idle_cycles = 0;
    end
    if (idle_cycles == 200) begin
      finish_case();
    end
    if (cycle == timeout_cycles) begin
      report($sformatf("%0d packets written, %0d delivered and %0d dropped when the case timed out", written,
                       delivered, dropped));
      finish_case();
    end
  end

  task automatic finish_case();
    if (delivered + dropped != packets) begin
      report($sformatf("%0d packets delivered and %0d dropped of %0d", delivered, dropped, packets));
    end
    if (ready_mode == "stall" && stalls_on_last == 0) begin
      report("no stall began on a last beat");
    end
    $display("UL_STREAM figures: %0d packets, %0d delivered, %0d dropped, %0d beats in %0d cycles, %0d stalls, %0d on a last beat, longest %0d cycles",
             packets, delivered, dropped, beats, cycle, stalls, stalls_on_last, longest_stall);
    if (trace_fd != 0) begin
      $fclose(trace_fd);
    end
    if (errors != 0) begin
      $display("UL_STREAM %0d errors", errors);
      $display("UL_STREAM FAIL");
      $error("ul_stream_tb: %0d errors", errors);
    end else begin
      $display("UL_STREAM PASS");
    end
    $finish;
  endtask

endmodule
