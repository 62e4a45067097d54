// Reorder buffer of eight macros, one for each stream and symbol parity.
module fhp_reorder_buf
  import fhp_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // WRITE QUEUE HEAD
  input  logic             rec_valid,
  output logic             rec_ready,
  input  logic             rec_prb,
  input  logic             rec_end,
  input  logic [1:0]       rec_stream,
  input  logic             rec_parity,
  input  logic [10:0]      rec_pair_addr,
  input  logic [10:0]      rec_tag_addr,
  input  logic [23:0]      rec_tag,
  input  logic [3:0]       rec_exponent,
  input  logic [215:0]     rec_pairs,
  input  logic             rec_early,
  input  logic             rec_ontime,
  input  logic             rec_late,
  input  logic             rec_malformed,
  input  logic             rec_unknown,
  input  logic             rec_seqerr,

  // SYMBOL TIME AND PLAYOUT
  input  logic [23:0]      cur_sym,
  input  logic             time_valid,
  input  logic [1:0]       lock,
  output logic [1:0]       write_busy,
  output logic             init_done,
  input  logic             play_ce,
  input  logic             play_we,
  input  logic             play_parity,
  input  logic [10:0]      play_addr,
  output logic [7:0][35:0] rd_data,

  // PACKET COUNTS
  output logic [3:0]       dl_early_inc,
  output logic [3:0]       dl_ontime_inc,
  output logic [3:0]       dl_late_inc,
  output logic [3:0]       dl_seqerr_inc,
  output logic             dl_malformed_inc,
  output logic             dl_unknown_inc
);

  localparam int MACROS = 8;
  localparam logic [38:0] INVALID_WORD = {15'b0, TAG_INVALID};

  // INITIALISATION PASS
  logic       init_active;
  logic [8:0] init_count;

  assign init_active = ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_count <= 9'd0;
    end else if (init_active) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'(MAX_PRBS - 1)) begin
        init_done <= 1'b1;
      end
    end
  end

  // SYMBOL WINDOW
  // A PRB is admitted only while its symbol is one or two ahead of the playing symbol, because
  // dl_axis can pause inside a packet for longer than the playout of that symbol. The window
  // registers lag a strobe by one cycle, exactly as the lock does.
  function automatic logic [23:0] next_symbol(logic [23:0] t);
    logic [7:0] frame;
    logic [3:0] subframe;
    logic [5:0] slot;
    logic [5:0] symbol;
    {frame, subframe, slot, symbol} = t;
    if (symbol != 6'd13) begin
      symbol = symbol + 6'd1;
    end else begin
      symbol = 6'd0;
      if (slot != 6'd1) begin
        slot = slot + 6'd1;
      end else begin
        slot = 6'd0;
        if (subframe != 4'd9) begin
          subframe = subframe + 4'd1;
        end else begin
          subframe = 4'd0;
          frame = frame + 8'd1;
        end
      end
    end
    return {frame, subframe, slot, symbol};
  endfunction

  logic [23:0] window_one;
  logic [23:0] window_two;
  logic        window_valid;
  logic        in_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= time_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_one <= next_symbol(cur_sym);
    window_two <= next_symbol(next_symbol(cur_sym));
  end

  assign in_window = window_valid & ((rec_tag == window_one) | (rec_tag == window_two));

  // WRITE ENGINE
  // A PRB takes six pair writes and then its tag word. Admission is decided only before the
  // first write, so an admitted PRB always completes.
  logic       busy;
  logic [2:0] word;
  logic       discard;        // a PRB of this packet was refused
  logic       admit;
  logic       refuse;
  logic       skip;
  logic       write_now;
  logic [2:0] write_word;
  logic       finish;
  logic       refused;

  assign admit = rec_valid & ~busy & rec_prb & ~discard & ~lock[rec_parity] & in_window;
  assign refuse = rec_valid & ~busy & rec_prb & ~discard & ~(~lock[rec_parity] & in_window);
  assign skip = rec_valid & ~busy & ~admit;
  assign write_now = admit | busy;
  assign write_word = busy ? word : 3'd0;
  assign finish = busy & (word == 3'd6);
  assign rec_ready = skip | finish;
  assign refused = discard | refuse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      word <= 3'd0;
    end else if (admit) begin
      busy <= 1'b1;
      word <= 3'd1;
    end else if (busy) begin
      busy <= (word != 3'd6);
      word <= word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (rec_ready & rec_end) begin
      discard <= 1'b0;
    end else if (refuse) begin
      discard <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_busy <= 2'b00;
    end else begin
      write_busy[0] <= write_now & ~finish & ~rec_parity;
      write_busy[1] <= write_now & ~finish & rec_parity;
    end
  end

  // WRITE DATA
  logic [2:0]  write_macro;
  logic [10:0] write_addr;
  logic [38:0] write_data;

  assign write_macro = {rec_stream, rec_parity};
  assign write_addr = (write_word == 3'd6) ? rec_tag_addr : rec_pair_addr + 11'(write_word);

  always_comb begin
    write_data = {11'b0, rec_exponent, rec_tag};
    for (int k = 0; k < 6; k++) begin
      if (write_word == 3'(k)) begin
        write_data = {3'b0, rec_pairs[215 - 36 * k -: 36]};
      end
    end
  end

  // MACRO REQUEST REGISTERS
  logic [MACROS-1:0]        req_ce;
  logic [MACROS-1:0]        req_we;
  logic [MACROS-1:0][10:0]  req_addr;
  logic [MACROS-1:0][38:0]  req_wd;
  logic [MACROS-1:0]        write_hit;
  logic [MACROS-1:0]        play_hit;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_hit[m] = write_now & (write_macro == 3'(m));
      play_hit[m] = play_ce & (play_parity == m[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ce <= '0;
      req_we <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        req_ce[m] <= init_active | write_hit[m] | play_hit[m];
        req_we[m] <= init_active | write_hit[m] | play_hit[m] & play_we;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      if (init_active) begin
        req_addr[m] <= 11'(TAG_BASE) + 11'(init_count);
        req_wd[m] <= INVALID_WORD;
      end else if (write_hit[m]) begin
        req_addr[m] <= write_addr;
        req_wd[m] <= write_data;
      end else if (play_hit[m]) begin
        req_addr[m] <= play_addr;
        req_wd[m] <= INVALID_WORD;
      end
    end
  end

  // MACROS
  // The enables are forced low while reset is asserted, because the request registers reset
  // synchronously and hold unknown values until the first clock edge.
  logic [MACROS-1:0][38:0] rd_out;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    fhp_sram_2048x39 u_sram (
      .clk(clk),
      .ce_in(req_ce[m] & rst_n),
      .we_in(req_we[m]),
      .addr_in(req_addr[m]),
      .wd_in(req_wd[m]),
      .rd_out(rd_out[m])
    );

    assign rd_data[m] = rd_out[m][35:0];
  end

  // PACKET COUNTS
  logic count_now;

  assign count_now = rec_ready & rec_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_early_inc <= '0;
      dl_ontime_inc <= '0;
      dl_late_inc <= '0;
      dl_seqerr_inc <= '0;
      dl_malformed_inc <= 1'b0;
      dl_unknown_inc <= 1'b0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        dl_early_inc[s] <= count_now & (rec_stream == 2'(s)) & rec_early;
        dl_ontime_inc[s] <= count_now & (rec_stream == 2'(s)) & rec_ontime & ~refused;
        dl_late_inc[s] <= count_now & (rec_stream == 2'(s)) & (rec_late | rec_ontime & refused);
        dl_seqerr_inc[s] <= count_now & (rec_stream == 2'(s)) & rec_seqerr;
      end
      dl_malformed_inc <= count_now & rec_malformed;
      dl_unknown_inc <= count_now & rec_unknown;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_now && play_ce && play_parity == rec_parity))
        else $error("fhp_reorder_buf: parser and playout in one macro in one cycle");
      assert (!(init_active && (write_now || play_ce)))
        else $error("fhp_reorder_buf: access during the initialisation pass");
    end
  end

endmodule
