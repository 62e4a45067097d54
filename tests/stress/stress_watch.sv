`timescale 1ns/1ps

// CROSSING FIFO OCCUPANCY
// The true count uses the read pointer itself. The count seen by the writer uses the synchronised copy,
// which is what makes the FIFO full.
module fifo_watch #(
  parameter int POINTER_BITS = 6
) (
  input logic                    wr_clk,
  input logic                    wr_link_up,
  input logic                    wr_en,
  input logic                    wr_full,
  input logic [POINTER_BITS-1:0] wr_binary,
  input logic [POINTER_BITS-1:0] rd_binary,
  input logic [POINTER_BITS-1:0] rd_binary_sync
);
  int max_real = 0;
  int max_seen = 0;
  int full_cycles = 0;
  int refused = 0;

  always @(posedge wr_clk) begin
    if (wr_link_up) begin
      if (wr_full) full_cycles++;
      if (wr_full && wr_en) refused++;
      if (int'(POINTER_BITS'(wr_binary - rd_binary)) > max_real) begin
        max_real = int'(POINTER_BITS'(wr_binary - rd_binary));
      end
      if (int'(POINTER_BITS'(wr_binary - rd_binary_sync)) > max_seen) begin
        max_seen = int'(POINTER_BITS'(wr_binary - rd_binary_sync));
      end
    end
  end
endmodule

// LANE ELEMENTS AND OVERRUNS
module lane_watch (
  input logic rx_fclk,
  input logic element_valid,
  input logic fifo_link_up,
  input logic fifo_wr_full
);
  int elements = 0;
  int overruns = 0;

  always @(posedge rx_fclk) begin
    if (element_valid && fifo_link_up) begin
      elements++;
      if (fifo_wr_full) begin
        overruns++;
        $display("%0t %m: element lost, receive FIFO full", $realtime);
      end
    end
  end
endmodule

// COMPRESSOR READ HOLDS
module compress_watch (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] stall
);
  int run [4] = '{default: 0};
  int longest [4] = '{default: 0};

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && stall[s]) begin
        run[s]++;
        if (run[s] > longest[s]) longest[s] = run[s];
      end else begin
        run[s] = 0;
      end
    end
  end
endmodule

// PACKETIZER CYCLES A RB
// A busy run plus its load cycle.
module packetizer_watch (
  input logic clk,
  input logic rst_n,
  input logic busy
);
  int run = 0;
  int longest = 0;

  always @(posedge clk) begin
    if (rst_n && busy) begin
      run++;
      if (run + 1 > longest) longest = run + 1;
    end else begin
      run = 0;
    end
  end
endmodule

// FRAME BUFFER BACK PRESSURE
module framebuf_watch (
  input logic            clk,
  input logic            rst_n,
  input logic            wr_valid,
  input logic            wr_ready,
  input logic [1:0]      wr_stream,
  input logic            reader_start,
  input logic [2:0]      reader_slot,
  input logic [1:0]      close_now,
  input logic [1:0][2:0] close_slot,
  input logic [3:0]      ul_drop
);
  int run = 0;
  int longest = 0;
  int drops = 0;
  bit trace;

  initial trace = $test$plusargs("trace");

  always @(posedge clk) begin
    if (rst_n && wr_valid && !wr_ready) begin
      run++;
      if (run > longest) longest = run;
    end else begin
      if (trace && run > 0) $display("%0t packetizer held %0d cycles on stream %0d", $realtime, run, wr_stream);
      run = 0;
    end

    for (int s = 0; s < 4; s++) begin
      if (ul_drop[s]) drops++;
    end

    if (trace) begin
      if (reader_start) begin
        $display("%0t reader starts slot %0d (stream %0d, macro %0d)", $realtime, reader_slot, reader_slot[2:1],
                 reader_slot[2]);
      end
      for (int m = 0; m < 2; m++) begin
        if (close_now[m]) $display("%0t packet complete in slot %0d", $realtime, close_slot[m]);
      end
      if (|ul_drop) $display("%0t packet dropped, streams %b", $realtime, ul_drop);
    end
  end
endmodule

bind fhp_cdc_fifo fifo_watch #(.POINTER_BITS(POINTER_BITS)) u_watch (.*);
bind fhp_rx_lane lane_watch u_watch (.*);
bind fhp_ul_compress compress_watch u_watch (.*);
bind fhp_ul_packetizer packetizer_watch u_watch (.*);
bind fhp_ul_framebuf framebuf_watch u_watch (.*);
