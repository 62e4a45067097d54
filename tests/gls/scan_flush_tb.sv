`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MARKER_BITS = 8;
  localparam int COMPARE_BITS = 64;
  localparam int MAX_REPORTS = 4;         // per chain

  // DUT PORTS
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic [3:0] rx_fclk = '0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // SHIFT CLOCKS
  always #(PERIOD / 2.0) begin
    core_clk = ~core_clk;
    tx_clk = ~tx_clk;
    rx_fclk = ~rx_fclk;
  end

  sennar_fhp dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .tx_clk         (tx_clk),
    .tx_rst_n       (1'b1),
    .rx_fclk0       (rx_fclk[0]),
    .rx_fclk1       (rx_fclk[1]),
    .rx_fclk2       (rx_fclk[2]),
    .rx_fclk3       (rx_fclk[3]),
    .rx_rst_n0      (1'b1),
    .rx_rst_n1      (1'b1),
    .rx_rst_n2      (1'b1),
    .rx_rst_n3      (1'b1),
    .rx_d0          (4'h0),
    .rx_d1          (4'h0),
    .rx_d2          (4'h0),
    .rx_d3          (4'h0),
    .rx_frm0        (1'b0),
    .rx_frm1        (1'b0),
    .rx_frm2        (1'b0),
    .rx_frm3        (1'b0),
    .tx_fclk0       (),
    .tx_fclk1       (),
    .tx_fclk2       (),
    .tx_fclk3       (),
    .tx_d0          (),
    .tx_d1          (),
    .tx_d2          (),
    .tx_d3          (),
    .tx_frm0        (),
    .tx_frm1        (),
    .tx_frm2        (),
    .tx_frm3        (),
    .ul_axis_tdata  (),
    .ul_axis_tkeep  (),
    .ul_axis_tlast  (),
    .ul_axis_tvalid (),
    .ul_axis_tready (1'b1),
    .dl_axis_tdata  (64'h0),
    .dl_axis_tkeep  (8'h0),
    .dl_axis_tlast  (1'b0),
    .dl_axis_tvalid (1'b0),
    .dl_axis_tready (),
    .sym_strobe     (1'b0),
    .sym_time       (24'h0),
    .reg_req        (1'b0),
    .reg_wr         (1'b0),
    .reg_addr       (12'h0),
    .reg_wdata      (32'h0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN LIST
  int chain_length [CHAINS];
  string chain_clock [CHAINS];

  task automatic read_chains(input string path);
    int handle;
    int fields;
    int index;
    int length;
    string clock;
    string first;
    string last;
    string header;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_flush: cannot open chain list %s", path);
    end
    void'($fgets(header, handle));
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %s %d %s %s\n", index, clock, length, first, last);
      if (fields <= 0) begin
        break;
      end
      if (fields != 5 || index < 0 || index >= CHAINS || length <= 0 || chain_length[index] != 0) begin
        $fatal(1, "scan_flush: bad line for chain %0d in %s", index, path);
      end
      chain_length[index] = length;
      chain_clock[index] = clock;
    end
    $fclose(handle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length[chain] == 0) begin
        $fatal(1, "scan_flush: chain %0d is missing from %s", chain, path);
      end
    end
  endtask

  // PATTERN
  // A marker that carries the chain number, then 0011 repeated. The marker catches two chains swapped at
  // their ports and a shift by a multiple of four.
  function automatic logic stream_bit(int chain, int position);
    logic [MARKER_BITS-1:0] marker;
    marker = {4'b1110, 4'(chain)};
    if (position < MARKER_BITS) begin
      return marker[MARKER_BITS - 1 - position];
    end
    return ((position - MARKER_BITS) % 4) >= 2;
  endfunction

  // SHIFT AND COMPARE
  // After rising edge k the last flop of a chain of length L holds input bit k - L, inverted once per
  // QN-only scan flop, so the output must be unknown before edge L and then follow the pattern.
  int longest;
  int failures [CHAINS];
  int early [CHAINS];
  int compared [CHAINS];
  logic expected;
  int total_failures;
  string path;

  initial begin
    // In shift mode the macro enables follow whatever the scan flops hold, so the macro models' checks
    // on their control pins are off for this run.
    $assertoff(0, dut);
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan_flush: no +chains=FILE given");
    end
    read_chains(path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream_bit(chain, 0);
    end

    for (int edge_count = 1; edge_count <= longest + COMPARE_BITS; edge_count++) begin
      @(posedge core_clk);
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < chain_length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
            if (early[chain] == 1) begin
              $display("scan_flush: chain %0d output known after %0d edges, before its length %0d",
                       chain, edge_count, chain_length[chain]);
            end
          end
        end else if (edge_count < chain_length[chain] + COMPARE_BITS) begin
          expected = stream_bit(chain, edge_count - chain_length[chain]) ^ chain_length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            failures[chain]++;
            if (failures[chain] <= MAX_REPORTS) begin
              $display("scan_flush: chain %0d edge %0d output %b, expected %b",
                       chain, edge_count, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = stream_bit(chain, edge_count);
      end
    end

    total_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_flush: chain %0d %s length %0d %s: %0d compared, %0d wrong, %0d known early",
               chain, chain_clock[chain], chain_length[chain],
               chain_length[chain][0] ? "inverting" : "non-inverting",
               compared[chain], failures[chain], early[chain]);
      if (failures[chain] != 0 || early[chain] != 0 || compared[chain] != COMPARE_BITS) begin
        total_failures++;
      end
      if (failures[chain] == COMPARE_BITS && early[chain] == 0) begin
        $display("scan_flush: chain %0d shifts with the listed length but the other polarity, so an odd number of inverters sits in it",
                 chain);
      end
    end
    $display("scan_flush: %0d passed, %0d failed", CHAINS - total_failures, total_failures);
    if (total_failures != 0) begin
      $error("scan_flush: %0d chains do not shift as listed", total_failures);
    end
    $finish;
  end

endmodule
