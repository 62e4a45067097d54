`timescale 1ns/1ps

// PLAYOUT PASS TIMES
// Bound into the top for simulation only. One PROBE pass line at the end of each pass, and one PROBE last
// line when a lane pops the last pair of a pass.
module pass_probe #(
  parameter int FREE_BITS = 5
) (
  input logic                      core_clk,
  input logic                      tx_clk,
  input logic                      strobe,
  input logic                      pass_start,
  input logic                      pass_done,
  input logic                      waiting,
  input logic                      pass_active,
  input logic                      issue,
  input logic [2:0]                step,
  input logic [8:0]                prb,
  input logic [8:0]                prbs_per_symbol,
  input logic [23:0]               pending_tag,
  input logic [3:0][FREE_BITS-1:0] tx_wr_free,
  input logic [3:0]                tx_wr_en,
  input logic [3:0][65:0]          tx_wr_data,
  input logic [3:0]                tx_rd_en,
  input logic [3:0][65:0]          tx_rd_data,
  input logic [3:0]                tx_rd_link_up
);

  typedef struct {
    int number;
    logic [23:0] tag;
    real strobe;
    longint strobe_cycle;
    real done;
    longint done_cycle;
  } pass_record_t;

  longint cycle = 0;
  longint strobe_cycle = 0;
  real strobe_time = 0.0;
  int passes = 0;
  pass_record_t current;
  pass_record_t finished;
  pass_record_t lane_queue [4][$];
  int lane_pops [4] = '{default: 0};

  // PASS IN PROGRESS
  int prbs;
  longint start_cycle;
  real start_time;
  int wait_cycles;
  int prb1_wait;
  int prb1_pops_start;
  int prb1_pops;
  int min_free;

  always @(posedge tx_clk) begin
    for (int l = 0; l < 4; l++) begin
      if (tx_rd_en[l]) lane_pops[l]++;
    end
  end

  always @(posedge core_clk) begin
    cycle++;

    if (strobe) begin
      strobe_cycle = cycle;
      strobe_time = $realtime;
    end

    if (pass_start) begin
      current.number = passes++;
      current.tag = pending_tag;
      current.strobe = strobe_time;
      current.strobe_cycle = strobe_cycle;
      prbs = prbs_per_symbol;
      start_cycle = cycle;
      start_time = $realtime;
      wait_cycles = 0;
      prb1_wait = 0;
      prb1_pops = 0;
      min_free = 1 << (FREE_BITS - 1);
    end

    if (pass_active && waiting) begin
      wait_cycles++;
      if (prb == 9'd1) begin
        if (prb1_wait == 0) prb1_pops_start = lane_pops[0];
        prb1_wait++;
      end
    end
    if (pass_active && issue && prb == 9'd1 && step == 3'd0 && prb1_wait > 0) begin
      prb1_pops = lane_pops[0] - prb1_pops_start;
    end
    if (pass_active) begin
      for (int l = 0; l < 4; l++) begin
        if (int'(tx_wr_free[l]) < min_free) min_free = int'(tx_wr_free[l]);
      end
    end

    if (pass_done) begin
      current.done = $realtime;
      current.done_cycle = cycle;
      finished = current;
      $display("PROBE pass %0d tag %06x prbs %0d strobe %0.3f start %0.3f done %0.3f cycles %0d wait %0d prb1_wait %0d prb1_pops %0d min_free %0d",
               current.number, current.tag, prbs, current.strobe, start_time, current.done,
               current.done_cycle - current.strobe_cycle, wait_cycles, prb1_wait, prb1_pops, min_free);
    end

    // The last pair of a pass reaches its FIFOs four cycles after pass_done, before any later pass ends.
    for (int l = 0; l < 4; l++) begin
      if (tx_wr_en[l] && tx_wr_data[l][64]) lane_queue[l].push_back(finished);
    end
  end

  always @(posedge tx_clk) begin
    pass_record_t r;

    for (int l = 0; l < 4; l++) begin
      if (!tx_rd_link_up[l]) begin
        lane_queue[l].delete();
      end else if (tx_rd_en[l] && tx_rd_data[l][64] && lane_queue[l].size() > 0) begin
        r = lane_queue[l].pop_front();
        $display("PROBE last lane %0d pass %0d tag %06x done %0.3f pair %0.3f", l, r.number, r.tag, r.done,
                 $realtime);
      end
    end
  end

endmodule

bind sennar_fhp pass_probe #(.FREE_BITS(TX_FREE_BITS)) u_pass_probe (
  .core_clk        (core_clk),
  .tx_clk          (tx_clk),
  .strobe          (u_downlink.u_playout.strobe),
  .pass_start      (u_downlink.u_playout.pass_start),
  .pass_done       (u_downlink.u_playout.pass_done),
  .waiting         (u_downlink.u_playout.waiting),
  .pass_active     (u_downlink.u_playout.pass_active),
  .issue           (u_downlink.u_playout.issue),
  .step            (u_downlink.u_playout.step),
  .prb             (u_downlink.u_playout.prb),
  .prbs_per_symbol (prbs_per_symbol),
  .pending_tag     (u_downlink.u_playout.pending_tag),
  .tx_wr_free      (tx_wr_free),
  .tx_wr_en        (tx_wr_en),
  .tx_wr_data      (tx_wr_data),
  .tx_rd_en        (tx_rd_en),
  .tx_rd_data      (tx_rd_data),
  .tx_rd_link_up   (tx_rd_link_up)
);
