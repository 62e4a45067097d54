// Playout of the reorder buffer into the four transmit FIFOs at symbol time.
module fhp_playout
  import fhp_pkg::*;
#(
  parameter int FREE_BITS = 5         // width of a transmit FIFO's free count: its depth is 2**(FREE_BITS-1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // SYMBOL TIME
  input  logic             strobe,
  input  logic [23:0]      cur_sym,

  // CONFIGURATION
  input  logic [8:0]       prbs_per_symbol,
  input  logic [7:0]       lane_map,

  // REORDER BUFFER
  input  logic             init_done,
  input  logic [1:0]       write_busy,
  output logic [1:0]       lock,
  output logic             play_ce,
  output logic             play_we,
  output logic             play_parity,
  output logic [10:0]      play_addr,
  input  logic [7:0][35:0] rd_data,

  // TRANSMIT FIFOS
  output logic [3:0]       tx_wr_en,
  output logic [3:0][65:0] tx_wr_data,
  input  logic [3:0][FREE_BITS-1:0] tx_wr_free,
  input  logic [3:0]       tx_link_up,

  // LATENCY MONITOR
  output logic [7:0]       lat_last,
  output logic [7:0]       lat_max
);

  localparam int LANES = 4;
  localparam int STEP_TAG = 0;
  localparam int STEP_INVALIDATE = 7;

  // PASS SCHEDULER
  logic        pass_active;
  logic [23:0] pass_tag;
  logic [8:0]  pass_prbs;
  logic [7:0]  pass_map;
  logic        pass_start;
  logic        pass_done;
  logic        pending;
  logic [23:0] pending_tag;

  // A strobe during a pass is held until the pass has invalidated its last tag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (strobe) begin
      pending <= 1'b1;
    end else if (pass_start) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strobe) begin
      pending_tag <= cur_sym;
    end
  end

  // The pass waits for a PRB write that was admitted to its parity before the lock was set.
  assign pass_start = pending & ~pass_active & init_done & ~write_busy[pending_tag[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
    end else if (pass_done) begin
      pass_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_tag <= pending_tag;
      pass_prbs <= prbs_per_symbol;
      pass_map <= lane_map;
    end
  end

  // A parity stays locked while its pass runs or waits to start.
  assign lock[0] = pass_active & ~pass_tag[0] | pending & ~pending_tag[0];
  assign lock[1] = pass_active & pass_tag[0] | pending & pending_tag[0];

  // CREDIT
  // Every pair between request and FIFO write is counted against each lane's free space.
  logic [5:1] pair_valid;     // pair in stage k
  logic [2:0] in_flight;
  logic       credit_ok;

  always_comb begin
    in_flight = '0;
    for (int k = 1; k <= 5; k++) begin
      in_flight = in_flight + 3'(pair_valid[k]);
    end
  end

  always_comb begin
    credit_ok = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (tx_link_up[l] && (tx_wr_free[l] < FREE_BITS'(in_flight) + FREE_BITS'(6))) begin
        credit_ok = 1'b0;
      end
    end
  end

  // PRB SEQUENCER
  logic        waiting;
  logic [2:0]  step;
  logic [8:0]  prb;
  logic [10:0] tag_addr;
  logic [10:0] pair_addr;
  logic        last_prb;
  logic        issue;

  assign last_prb = (prb == pass_prbs - 9'd1);
  assign issue = pass_active & ~waiting;
  assign pass_done = issue & (step == 3'(STEP_INVALIDATE)) & last_prb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b1;
      step <= 3'(STEP_TAG);
    end else if (pass_start) begin
      waiting <= 1'b1;
      step <= 3'(STEP_TAG);
    end else if (waiting) begin
      waiting <= ~(pass_active & credit_ok);
    end else if (issue) begin
      step <= step + 3'd1;
      if (step == 3'(STEP_INVALIDATE)) begin
        waiting <= ~credit_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      prb <= 9'd0;
      tag_addr <= 11'(TAG_BASE);
      pair_addr <= 11'd0;
    end else if (issue) begin
      if (step == 3'(STEP_INVALIDATE)) begin
        prb <= prb + 9'd1;
        tag_addr <= tag_addr + 11'd1;
      end
      if (step != 3'(STEP_TAG) && step != 3'(STEP_INVALIDATE)) begin
        pair_addr <= pair_addr + 11'd1;
      end
    end
  end

  assign play_ce = issue;
  assign play_we = issue & (step == 3'(STEP_INVALIDATE));
  assign play_parity = pass_tag[0];
  assign play_addr = (step == 3'(STEP_TAG) || step == 3'(STEP_INVALIDATE)) ? tag_addr : pair_addr;

  // CONTROL PIPELINE
  // Stage 1 is the request register, 2 the macro read, 3 the read register, 4 and 5 the two
  // exponent shifts, and stage 5 writes the FIFO. The issue cycle before stage 1 counts as the
  // request cycle, so the monitor reads 6.
  logic [7:0] cycle_count;
  logic [3:1] tag_valid;
  logic [5:1] first_flag;
  logic [5:1] last_flag;
  logic [5:1][7:0] stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
      tag_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[4:1], issue & (step != 3'(STEP_TAG)) & (step != 3'(STEP_INVALIDATE))};
      tag_valid <= {tag_valid[2:1], issue & (step == 3'(STEP_TAG))};
    end
  end

  always_ff @(posedge clk) begin
    first_flag <= {first_flag[4:1], (prb == 9'd0) & (step == 3'd1)};
    last_flag <= {last_flag[4:1], last_prb & (step == 3'd6)};
    stamp <= {stamp[4:1], cycle_count};
  end

  // CLOCK GATE
  logic data_clk;

  fhp_clock_gate u_data_gate (
    .clk(clk),
    .enable(tag_valid[2] | tag_valid[3] | pair_valid[2] | pair_valid[3] | pair_valid[4] | ~rst_n),
    .test_en(scan_en),
    .gclk(data_clk)
  );

  // READ REGISTER
  // Only the parity select and the lane steering sit between the macro and this register.
  logic [LANES-1:0][35:0] read_word;

  always_ff @(posedge data_clk) begin
    if (tag_valid[2] | pair_valid[2]) begin
      for (int l = 0; l < LANES; l++) begin
        read_word[l] <= rd_data[{pass_map[2 * l +: 2], pass_tag[0]}];
      end
    end
  end

  // TAG CHECK
  logic [LANES-1:0]      play_valid;
  logic [LANES-1:0][2:0] exponent;

  always_ff @(posedge data_clk) begin
    if (tag_valid[3]) begin
      for (int l = 0; l < LANES; l++) begin
        play_valid[l] <= (read_word[l][23:0] == pass_tag) & (read_word[l][27:24] <= 4'd7);
        exponent[l] <= read_word[l][26:24];
      end
    end
  end

  // EXPONENT SHIFT
  logic [LANES-1:0][3:0][11:0] shift_low;
  logic [LANES-1:0]            shift_high;
  logic [LANES-1:0][3:0][15:0] sample;

  always_ff @(posedge data_clk) begin
    if (pair_valid[3]) begin
      for (int l = 0; l < LANES; l++) begin
        shift_high[l] <= exponent[l][2];
        for (int v = 0; v < 4; v++) begin
          if (play_valid[l]) begin
            shift_low[l][v] <= 12'($signed(read_word[l][27 - 9 * v +: 9])) << exponent[l][1:0];
          end else begin
            shift_low[l][v] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (pair_valid[4]) begin
      for (int l = 0; l < LANES; l++) begin
        for (int v = 0; v < 4; v++) begin
          sample[l][v] <= 16'($signed(shift_low[l][v])) << (shift_high[l] ? 4 : 0);
        end
      end
    end
  end

  // FIFO WRITE
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      tx_wr_en[l] = pair_valid[5] & tx_link_up[l];
      tx_wr_data[l] = {first_flag[5], last_flag[5], sample[l][0], sample[l][1], sample[l][2], sample[l][3]};
    end
  end

  // LATENCY MONITOR
  logic [7:0] latency;

  assign latency = cycle_count - stamp[5] + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_last <= '0;
      lat_max <= '0;
    end else if (pair_valid[5]) begin
      lat_last <= latency;
      if (latency > lat_max) begin
        lat_max <= latency;
      end
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && pair_valid[5]) begin
      assert (latency <= 8'd7)
        else $error("fhp_playout: playout latency %0d above 7", latency);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (rst_n && tx_wr_en[l]) begin
        assert (tx_wr_free[l] != '0)
          else $error("fhp_playout: write to the full FIFO of lane %0d", l);
      end
    end
  end

endmodule
