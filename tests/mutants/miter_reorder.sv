// Reorder buffer against its mutated copy, with the macro pins compared as the macros use them.

// The macro outputs reach only rd_data, so the macros are left empty and their pins are compared instead.
module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  assign rd_out = '0;

endmodule

module miter_reorder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rec_valid,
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
  input  logic [23:0]      cur_sym,
  input  logic             time_valid,
  input  logic [1:0]       lock,
  input  logic             play_ce,
  input  logic             play_we,
  input  logic             play_parity,
  input  logic [10:0]      play_addr
);

  typedef struct packed {
    logic       rec_ready;
    logic [1:0] write_busy;
    logic       init_done;
    logic [3:0] dl_early_inc;
    logic [3:0] dl_ontime_inc;
    logic [3:0] dl_late_inc;
    logic [3:0] dl_seqerr_inc;
    logic       dl_malformed_inc;
    logic       dl_unknown_inc;
  } outputs_t;

  outputs_t original;
  outputs_t mutant;

  fhp_reorder_buf u_original (
    .clk, .rst_n, .rec_valid, .rec_ready (original.rec_ready), .rec_prb, .rec_end, .rec_stream, .rec_parity,
    .rec_pair_addr, .rec_tag_addr, .rec_tag, .rec_exponent, .rec_pairs, .rec_early, .rec_ontime, .rec_late,
    .rec_malformed, .rec_unknown, .rec_seqerr, .cur_sym, .time_valid, .lock,
    .write_busy (original.write_busy), .init_done (original.init_done), .play_ce, .play_we, .play_parity,
    .play_addr, .rd_data (), .dl_early_inc (original.dl_early_inc), .dl_ontime_inc (original.dl_ontime_inc),
    .dl_late_inc (original.dl_late_inc), .dl_seqerr_inc (original.dl_seqerr_inc),
    .dl_malformed_inc (original.dl_malformed_inc), .dl_unknown_inc (original.dl_unknown_inc)
  );

  fhp_reorder_buf_mutant u_mutant (
    .clk, .rst_n, .rec_valid, .rec_ready (mutant.rec_ready), .rec_prb, .rec_end, .rec_stream, .rec_parity,
    .rec_pair_addr, .rec_tag_addr, .rec_tag, .rec_exponent, .rec_pairs, .rec_early, .rec_ontime, .rec_late,
    .rec_malformed, .rec_unknown, .rec_seqerr, .cur_sym, .time_valid, .lock,
    .write_busy (mutant.write_busy), .init_done (mutant.init_done), .play_ce, .play_we, .play_parity,
    .play_addr, .rd_data (), .dl_early_inc (mutant.dl_early_inc), .dl_ontime_inc (mutant.dl_ontime_inc),
    .dl_late_inc (mutant.dl_late_inc), .dl_seqerr_inc (mutant.dl_seqerr_inc),
    .dl_malformed_inc (mutant.dl_malformed_inc), .dl_unknown_inc (mutant.dl_unknown_inc)
  );

  always_comb begin
    assert (original == mutant);
  end

  // MACRO PINS
  // The enable counts always, the write enable and the address while enabled, the write data while writing.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic [38:0] wd;

    assign ce = u_original.g_macro[m].u_sram.ce_in;
    assign we = u_original.g_macro[m].u_sram.we_in;
    assign addr = u_original.g_macro[m].u_sram.addr_in;
    assign wd = u_original.g_macro[m].u_sram.wd_in;

    always_comb begin
      assert (u_mutant.g_macro[m].u_sram.ce_in == ce);
      if (ce) begin
        assert (u_mutant.g_macro[m].u_sram.we_in == we);
        assert (u_mutant.g_macro[m].u_sram.addr_in == addr);
      end
      if (ce && we) begin
        assert (u_mutant.g_macro[m].u_sram.wd_in == wd);
      end
    end
  end

endmodule
