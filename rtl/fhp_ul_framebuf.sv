// Store-and-forward uplink frame buffer in two 256 x 64 macros, feeding ul_axis.
module fhp_ul_framebuf
  import fhp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // FRAME WORDS FROM THE PACKETIZER
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [1:0]   wr_stream,
  input  logic [5:0]   wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         wr_open,
  input  logic         wr_close,
  input  logic [8:0]   wr_length,

  // MAC STREAM
  output logic [63:0]  ul_axis_tdata,
  output logic [7:0]   ul_axis_tkeep,
  output logic         ul_axis_tlast,
  output logic         ul_axis_tvalid,
  input  logic         ul_axis_tready,

  // COUNTER PULSES
  output logic [3:0]   ul_drop,
  output logic [3:0]   ul_packets
);

  // A stream whose write FIFO is full takes its macro from the reader for a cycle, so a run of packets read
  // back to back over both macros holds it off for at most every other cycle, and four words are enough.
  localparam int WRITE_BITS = 2;
  localparam int WRITE_DEPTH = 1 << WRITE_BITS;
  localparam int OUTPUT_BITS = 2;
  localparam int OUTPUT_DEPTH = 1 << OUTPUT_BITS;

  typedef struct packed {
    logic        slot;
    logic [5:0]  addr;
    logic [63:0] data;
    logic        close;
  } write_entry_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;
    logic [1:0]  stream;
  } output_entry_t;

  // SLOTS
  logic [7:0]        slot_busy;
  logic [7:0][8:0]   slot_length;
  logic [3:0]        current_slot;
  logic [3:0]        dropping;

  // INPUT
  logic              accept_word;
  logic              free_first;
  logic              free_second;
  logic              open_ok;
  logic              open_slot;
  logic              keep_word;
  logic              entry_slot;
  logic [2:0]        global_slot;

  // WRITE FIFOS
  write_entry_t [3:0][WRITE_DEPTH-1:0] write_fifo;
  logic [3:0][WRITE_BITS-1:0] write_head;
  logic [3:0][WRITE_BITS-1:0] write_tail;
  logic [3:0][WRITE_BITS:0]   write_count;
  logic [3:0]        write_push;
  logic [3:0]        write_pop;
  write_entry_t [3:0] write_front;

  // MACRO ACCESS
  logic [1:0]        read_now;
  logic [1:0]        write_now;
  logic [1:0]        write_pick;       // stream within the macro
  logic [1:0]        write_prefer;
  logic [1:0][1:0]   write_stream;
  write_entry_t [1:0] write_word;
  logic [1:0]        close_now;
  logic [1:0][2:0]   close_slot;

  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][63:0]  macro_wd;
  logic [1:0][63:0]  macro_rd;

  // COMPLETION QUEUE
  logic [7:0][2:0]   done_queue;
  logic [3:0]        done_head;
  logic [3:0]        done_tail;
  logic              done_empty;

  // READER
  logic              reader_active;
  logic [2:0]        reader_slot;
  logic [5:0]        reader_word;
  logic [5:0]        reader_last_word;
  logic [7:0]        reader_last_keep;
  logic [8:0]        start_length;
  logic [8:0]        start_last_byte;
  logic              reader_start;
  logic              reader_issue;
  logic [1:0]        write_urgent;
  logic              reader_final;

  logic              issue_valid;
  logic              issue_macro;
  logic [7:0]        issue_keep;
  logic              issue_last;
  logic [1:0]        issue_stream;
  logic              access_valid;
  logic              access_macro;
  logic [7:0]        access_keep;
  logic              access_last;
  logic [1:0]        access_stream;

  // OUTPUT
  output_entry_t [OUTPUT_DEPTH-1:0] output_fifo;
  logic [OUTPUT_BITS-1:0] output_head;
  logic [OUTPUT_BITS-1:0] output_tail;
  logic [OUTPUT_BITS:0]   output_count;   // includes the entry popped last cycle
  logic              output_popped;
  logic [OUTPUT_BITS-1:0] output_next;
  logic              output_ready;
  logic              output_pop;
  output_entry_t     output_front;
  logic [1:0]        ul_axis_stream;

  // INPUT AND SLOT ALLOCATION
  assign wr_ready = (write_count[wr_stream] != (WRITE_BITS+1)'(WRITE_DEPTH));
  assign accept_word = wr_valid & wr_ready;
  assign free_first = ~slot_busy[{wr_stream, 1'b0}];
  assign free_second = ~slot_busy[{wr_stream, 1'b1}];
  assign open_ok = free_first | free_second;
  assign open_slot = ~free_first;
  assign keep_word = wr_open ? open_ok : ~dropping[wr_stream];
  assign entry_slot = wr_open ? open_slot : current_slot[wr_stream];
  assign global_slot = {wr_stream, entry_slot};

  for (genvar s = 0; s < STREAMS; s++) begin : g_push
    assign write_push[s] = accept_word & keep_word & (wr_stream == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropping <= '0;
      ul_drop <= '0;
    end else begin
      ul_drop <= '0;
      if (accept_word & wr_open) begin
        dropping[wr_stream] <= ~open_ok;
        ul_drop[wr_stream] <= ~open_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_word & wr_open & open_ok) begin
      current_slot[wr_stream] <= open_slot;
    end
    if (accept_word & keep_word & wr_close) begin
      slot_length[global_slot] <= wr_length;
    end
  end

  // A slot is taken when its packet opens and freed when its last word is read, so a packet that opens while
  // both of its stream's slots are busy is dropped whole.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        if (accept_word & wr_open & open_ok & (global_slot == 3'(g))) begin
          slot_busy[g] <= 1'b1;
        end else if (reader_issue & reader_final & (reader_slot == 3'(g))) begin
          slot_busy[g] <= 1'b0;
        end
      end
    end
  end

  // WRITE FIFOS
  for (genvar s = 0; s < STREAMS; s++) begin : g_write_fifo
    assign write_front[s] = write_fifo[s][write_head[s]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_head[s] <= '0;
        write_tail[s] <= '0;
        write_count[s] <= '0;
      end else begin
        if (write_push[s]) begin
          write_tail[s] <= write_tail[s] + 1'b1;
        end
        if (write_pop[s]) begin
          write_head[s] <= write_head[s] + 1'b1;
        end
        write_count[s] <= write_count[s] + (WRITE_BITS+1)'(write_push[s]) - (WRITE_BITS+1)'(write_pop[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (write_push[s]) begin
        write_fifo[s][write_tail[s]] <= '{slot: entry_slot, addr: wr_addr, data: wr_data, close: wr_close};
      end
    end
  end

  // MACRO ARBITRATION
  // Reads for ul_axis win the macro unless a stream of it has a full write FIFO. Otherwise the two streams of
  // the macro take turns.
  for (genvar m = 0; m < 2; m++) begin : g_arbiter
    logic have_low;
    logic have_high;

    assign have_low = (write_count[2*m] != '0);
    assign have_high = (write_count[2*m+1] != '0);
    assign write_urgent[m] = (write_count[2*m] == (WRITE_BITS+1)'(WRITE_DEPTH))
                           | (write_count[2*m+1] == (WRITE_BITS+1)'(WRITE_DEPTH));
    assign read_now[m] = reader_issue & (reader_slot[2] == 1'(m));
    assign write_pick[m] = have_high & (~have_low | write_prefer[m]);
    assign write_now[m] = ~read_now[m] & (have_low | have_high);
    assign write_stream[m] = {1'(m), write_pick[m]};
    assign write_word[m] = write_front[write_stream[m]];
    assign write_pop[2*m] = write_now[m] & ~write_pick[m];
    assign write_pop[2*m+1] = write_now[m] & write_pick[m];
    assign close_now[m] = write_now[m] & write_word[m].close;
    assign close_slot[m] = {write_stream[m], write_word[m].slot};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_prefer[m] <= 1'b0;
        macro_ce[m] <= 1'b0;
        macro_we[m] <= 1'b0;
      end else begin
        if (write_now[m]) begin
          write_prefer[m] <= ~write_pick[m];
        end
        macro_ce[m] <= read_now[m] | write_now[m];
        macro_we[m] <= write_now[m];
      end
    end

    always_ff @(posedge clk) begin
      if (read_now[m]) begin
        macro_addr[m] <= {reader_slot[1:0], reader_word};
      end else begin
        macro_addr[m] <= {write_pick[m], write_word[m].slot, write_word[m].addr};
      end
      if (write_now[m]) begin
        macro_wd[m] <= write_word[m].data;
      end
    end

    fhp_sram_256x64 u_sram (
      .clk     (clk),
      .ce_in   (macro_ce[m]),
      .we_in   (macro_we[m]),
      .addr_in (macro_addr[m]),
      .wd_in   (macro_wd[m]),
      .rd_out  (macro_rd[m])
    );
  end

  // COMPLETION QUEUE
  // Both macros can finish a packet in one cycle, and macro 0 is then queued first.
  assign done_empty = (done_head == done_tail);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_head <= '0;
      done_tail <= '0;
    end else begin
      if (reader_start) begin
        done_head <= done_head + 4'd1;
      end
      done_tail <= done_tail + {3'd0, close_now[0]} + {3'd0, close_now[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (close_now[0]) begin
      done_queue[done_tail[2:0]] <= close_slot[0];
    end
    if (close_now[1]) begin
      done_queue[done_tail[2:0] + 3'(close_now[0])] <= close_slot[1];
    end
  end

  // READER
  assign reader_start = ~reader_active & ~done_empty;
  assign reader_issue = reader_active & ~write_urgent[reader_slot[2]]
                      & ((output_count + (OUTPUT_BITS+1)'(issue_valid) + (OUTPUT_BITS+1)'(access_valid))
                         < ((OUTPUT_BITS+1)'(OUTPUT_DEPTH) + (OUTPUT_BITS+1)'(output_popped)));
  assign reader_final = (reader_word == reader_last_word);
  assign start_length = slot_length[done_queue[done_head[2:0]]];
  assign start_last_byte = start_length - 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reader_active <= 1'b0;
    end else if (reader_start) begin
      reader_active <= 1'b1;
    end else if (reader_issue & reader_final) begin
      reader_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_start) begin
      reader_slot <= done_queue[done_head[2:0]];
      reader_word <= 6'd0;
      reader_last_word <= start_last_byte[8:3];
      for (int k = 0; k < 8; k++) begin
        reader_last_keep[k] <= (3'(k) <= start_last_byte[2:0]);
      end
    end else if (reader_issue) begin
      reader_word <= reader_word + 6'd1;
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      issue_valid <= reader_issue;
      access_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_macro <= reader_slot[2];
    issue_last <= reader_final;
    issue_keep <= reader_final ? reader_last_keep : 8'hFF;
    issue_stream <= reader_slot[2:1];
    access_macro <= issue_macro;
    access_last <= issue_last;
    access_keep <= issue_keep;
    access_stream <= issue_stream;
  end

  // OUTPUT FIFO
  // The pop is registered before it moves the head and count, to keep ul_axis_tready to the port register,
  // the packet pulses and output_popped. For that cycle the popped entry is still counted, so the front is
  // read one entry past the head and the issue check counts the entry as free.
  assign output_next = output_head + OUTPUT_BITS'(output_popped);
  assign output_ready = (output_count != (OUTPUT_BITS+1)'(output_popped));
  assign output_front = output_fifo[output_next];
  assign output_pop = output_ready & (~ul_axis_tvalid | ul_axis_tready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_head <= '0;
      output_tail <= '0;
      output_count <= '0;
      output_popped <= 1'b0;
    end else begin
      if (access_valid) begin
        output_tail <= output_tail + 1'b1;
      end
      output_head <= output_next;
      output_count <= output_count + (OUTPUT_BITS+1)'(access_valid) - (OUTPUT_BITS+1)'(output_popped);
      output_popped <= output_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      output_fifo[output_tail] <= '{
        data: access_macro ? macro_rd[1] : macro_rd[0],
        keep: access_keep,
        last: access_last,
        stream: access_stream
      };
    end
  end

  // MAC OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ul_axis_tvalid <= 1'b0;
      ul_packets <= '0;
    end else begin
      if (output_pop) begin
        ul_axis_tvalid <= 1'b1;
      end else if (ul_axis_tready) begin
        ul_axis_tvalid <= 1'b0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        ul_packets[s] <= ul_axis_tvalid & ul_axis_tready & ul_axis_tlast & (ul_axis_stream == 2'(s));
      end
    end
  end

  // The port register loads through a clock gate opened by the pop, so that ul_axis_tready reaches one gate
  // enable instead of a hold multiplexer on every bit.
  logic port_clk;

  fhp_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (output_pop | ~rst_n),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      ul_axis_tkeep <= '0;
      ul_axis_tlast <= 1'b0;
    end else begin
      ul_axis_tkeep <= output_front.keep;
      ul_axis_tlast <= output_front.last;
    end
  end

  always_ff @(posedge port_clk) begin
    ul_axis_tdata <= output_front.data;
    ul_axis_stream <= output_front.stream;
  end

endmodule
