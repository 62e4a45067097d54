// Random clock edges, reset changes and traffic on one crossing pair, printed after every event.
module fhp_handshake_tb;

  parameter int DEPTH = 16;
  localparam int POINTER_BITS = $clog2(DEPTH) + 1;

  logic                    wr_clk = 1'b0;
  logic                    wr_rst_n = 1'b1;
  logic                    wr_en = 1'b0;
  logic                    wr_full;
  logic [POINTER_BITS-1:0] wr_free;
  logic                    wr_link_up;
  logic                    rd_clk = 1'b0;
  logic                    rd_rst_n = 1'b1;
  logic                    rd_en = 1'b0;
  logic                    rd_empty;
  logic [POINTER_BITS-1:0] rd_count;
  logic                    rd_link_up;

  fhp_handshake_pair #(
    .DEPTH (DEPTH)
  ) dut (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n),
    .wr_en      (wr_en),
    .wr_data    (1'b0),
    .wr_full    (wr_full),
    .wr_free    (wr_free),
    .wr_link_up (wr_link_up),
    .rd_clk     (rd_clk),
    .rd_rst_n   (rd_rst_n),
    .rd_en      (rd_en),
    .rd_empty   (rd_empty),
    .rd_count   (rd_count),
    .rd_link_up (rd_link_up)
  );

  // STATE LINE
  // Every register of the pair, named as in the netlist, so that the model can replay the run.
  task automatic show(input string event_name);
    $display("EVENT %s wr_en=%b rd_en=%b wr_rst_n=%b rd_rst_n=%b", event_name, wr_en, rd_en, wr_rst_n, rd_rst_n);
    $display("STATE u_wr_reset_sync.sync_meta=%b u_wr_reset_sync.sync_q=%b u_rd_reset_sync.sync_meta=%b u_rd_reset_sync.sync_q=%b",
             dut.u_wr_reset_sync.sync_meta, dut.u_wr_reset_sync.sync_q,
             dut.u_rd_reset_sync.sync_meta, dut.u_rd_reset_sync.sync_q);
    $display("STATE u_fifo.u_wr_link.u_sync.sync_meta=%b u_fifo.u_wr_link.u_sync.sync_q=%b u_fifo.u_wr_link.step=%b u_fifo.u_wr_link.granted=%b u_fifo.u_wr_link.settled=%b",
             dut.u_fifo.u_wr_link.u_sync.sync_meta, dut.u_fifo.u_wr_link.u_sync.sync_q,
             dut.u_fifo.u_wr_link.step, dut.u_fifo.u_wr_link.granted, dut.u_fifo.u_wr_link.settled);
    $display("STATE u_fifo.u_rd_link.u_sync.sync_meta=%b u_fifo.u_rd_link.u_sync.sync_q=%b u_fifo.u_rd_link.step=%b u_fifo.u_rd_link.granted=%b u_fifo.u_rd_link.settled=%b",
             dut.u_fifo.u_rd_link.u_sync.sync_meta, dut.u_fifo.u_rd_link.u_sync.sync_q,
             dut.u_fifo.u_rd_link.step, dut.u_fifo.u_rd_link.granted, dut.u_fifo.u_rd_link.settled);
    $display("STATE u_fifo.wr_binary=%b u_fifo.wr_gray=%b u_fifo.u_rd_gray_sync.sync_meta=%b u_fifo.u_rd_gray_sync.sync_q=%b u_fifo.rd_binary_sync=%b",
             dut.u_fifo.wr_binary, dut.u_fifo.wr_gray, dut.u_fifo.u_rd_gray_sync.sync_meta,
             dut.u_fifo.u_rd_gray_sync.sync_q, dut.u_fifo.rd_binary_sync);
    $display("STATE u_fifo.rd_binary=%b u_fifo.rd_gray=%b u_fifo.u_wr_gray_sync.sync_meta=%b u_fifo.u_wr_gray_sync.sync_q=%b u_fifo.wr_binary_sync=%b",
             dut.u_fifo.rd_binary, dut.u_fifo.rd_gray, dut.u_fifo.u_wr_gray_sync.sync_meta,
             dut.u_fifo.u_wr_gray_sync.sync_q, dut.u_fifo.wr_binary_sync);
  endtask

  // SCHEDULE
  // Resets change rarely, so that most windows between them are long enough for the link to come up
  // and carry traffic.
  int events;
  int draw;

  initial begin
    if (!$value$plusargs("events=%d", events)) begin
      events = 20000;
    end
    // Both resets fall after time 0, so that the asynchronous clear sees an edge.
    #1;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    #1;
    show("start");
    for (int i = 0; i < events; i++) begin
      draw = $urandom_range(999);
      if (draw < 2) begin
        wr_rst_n = ~wr_rst_n;
        #1;
        show(wr_rst_n ? "release wr" : "wr assert");
      end else if (draw < 4) begin
        rd_rst_n = ~rd_rst_n;
        #1;
        show(rd_rst_n ? "release rd" : "rd assert");
      end else if (draw < 502) begin
        wr_en = $urandom_range(1) & ~wr_full;
        rd_en = $urandom_range(1) & ~rd_empty;
        #1 wr_clk = 1'b1;
        #1 wr_clk = 1'b0;
        show("wr edge");
      end else begin
        wr_en = $urandom_range(1) & ~wr_full;
        rd_en = $urandom_range(1) & ~rd_empty;
        #1 rd_clk = 1'b1;
        #1 rd_clk = 1'b0;
        show("rd edge");
      end
    end
    $display("BENCH DONE");
    $finish;
  end

endmodule
