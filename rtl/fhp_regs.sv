// Register port with the configuration and status registers.
module fhp_regs
  import fhp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CONFIGURATION
  output logic        ul_enable,
  output logic        dl_enable,
  output logic [8:0]  prbs_per_symbol,
  output logic [11:0] range_limit,        // -1 - PRBS_PER_SYMBOL
  output logic [15:0] full_payload_size,  // 14 + 28 x PRBS_PER_SYMBOL
  output logic [4:0]  prbs_per_packet,
  output logic [3:0]  rx_latency,
  output logic [15:0] lead,
  output logic [15:0] symbol_len0,
  output logic [15:0] symbol_len,
  output logic [7:0]  lane_map,
  output logic [3:0][15:0] eaxc_id,

  // STATUS
  input  logic        init_done,
  input  logic        time_valid,
  input  logic [7:0]  playout_lat_last,
  input  logic [7:0]  playout_lat_max,

  // COUNTER BANK
  output logic        counter_read_en,
  output logic [5:0]  counter_read_offset,
  input  logic [31:0] counter_read_data
);

  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_CONTROL          = 12'h004;
  localparam logic [11:0] ADDR_PRBS_PER_SYMBOL  = 12'h008;
  localparam logic [11:0] ADDR_PRBS_PER_PACKET  = 12'h00C;
  localparam logic [11:0] ADDR_RX_LATENCY       = 12'h010;
  localparam logic [11:0] ADDR_LEAD             = 12'h014;
  localparam logic [11:0] ADDR_SYMBOL_LEN0      = 12'h018;
  localparam logic [11:0] ADDR_SYMBOL_LEN       = 12'h01C;
  localparam logic [11:0] ADDR_LANE_MAP         = 12'h020;
  localparam logic [11:0] ADDR_STATUS           = 12'h040;
  localparam logic [11:0] ADDR_PLAYOUT_LAT_LAST = 12'h044;
  localparam logic [11:0] ADDR_PLAYOUT_LAT_MAX  = 12'h048;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    RESPOND,
    HOLD
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [9:0]  word_q;
  logic [11:0] address;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        write_access;
  logic        eaxc_hit;
  logic [1:0]  eaxc_index;
  logic        counter_hit;
  logic        counter_hit_q;
  logic [31:0] local_rdata;
  logic [31:0] local_rdata_q;

  // REQUEST SYNCHRONISER
  fhp_sync2 #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (req_sync)
  );

  // HANDSHAKE
  // Address, direction and data are sampled only after the synchronised
  // request is seen, by which time the requester holds them stable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= HOLD;
          reg_ack <= 1'b1;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            reg_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      word_q <= reg_addr;
      write_q <= reg_wr;
      wdata_q <= reg_wdata;
    end
  end

  // ADDRESS DECODE
  assign address = {word_q, 2'b00};
  assign write_access = (state == ACCESS) && write_q;
  assign eaxc_hit = (address[11:4] == 8'h03);
  assign eaxc_index = address[3:2];
  assign counter_hit = (address[11:8] == 4'h1);

  assign counter_read_en = (state == ACCESS) && !write_q && counter_hit;
  assign counter_read_offset = address[7:2];

  // CONFIGURATION REGISTERS
  // Out-of-range sizes are compared over the whole written word, so a write
  // with stray upper bits is ignored rather than truncated. The downlink's size
  // and range terms are written with PRBS_PER_SYMBOL, so its header checks
  // compare against registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ul_enable <= 1'b0;
      dl_enable <= 1'b0;
      prbs_per_symbol <= 9'(MAX_PRBS);
      range_limit <= ~12'(MAX_PRBS);
      full_payload_size <= 16'(14 + 28 * MAX_PRBS);
      prbs_per_packet <= 5'(MAX_PRBS_PER_PACKET);
      rx_latency <= 4'd0;
      lead <= LEAD_RESET;
      symbol_len0 <= SYMBOL_LEN0_RESET;
      symbol_len <= SYMBOL_LEN_RESET;
      lane_map <= 8'hE4;
      for (int s = 0; s < STREAMS; s++) begin
        eaxc_id[s] <= 16'(s);
      end
    end else if (write_access) begin
      case (address)
        ADDR_CONTROL: begin
          ul_enable <= wdata_q[0];
          dl_enable <= wdata_q[1];
        end
        ADDR_PRBS_PER_SYMBOL: begin
          if (wdata_q != 32'd0 && wdata_q <= 32'(MAX_PRBS)) begin
            prbs_per_symbol <= wdata_q[8:0];
            range_limit <= ~12'(wdata_q[8:0]);
            full_payload_size <= 16'(14 + 28 * wdata_q[8:0]);
          end
        end
        ADDR_PRBS_PER_PACKET: begin
          if (wdata_q != 32'd0 && wdata_q <= 32'(MAX_PRBS_PER_PACKET)) begin
            prbs_per_packet <= wdata_q[4:0];
          end
        end
        ADDR_RX_LATENCY: rx_latency <= wdata_q[3:0];
        ADDR_LEAD: lead <= wdata_q[15:0];
        ADDR_SYMBOL_LEN0: symbol_len0 <= wdata_q[15:0];
        ADDR_SYMBOL_LEN: symbol_len <= wdata_q[15:0];
        ADDR_LANE_MAP: lane_map <= wdata_q[7:0];
        default: begin
          if (eaxc_hit) begin
            eaxc_id[eaxc_index] <= wdata_q[15:0];
          end
        end
      endcase
    end
  end

  // READ SELECT
  always_comb begin
    local_rdata = 32'd0;
    case (address)
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_CONTROL: local_rdata = {30'd0, dl_enable, ul_enable};
      ADDR_PRBS_PER_SYMBOL: local_rdata = {23'd0, prbs_per_symbol};
      ADDR_PRBS_PER_PACKET: local_rdata = {27'd0, prbs_per_packet};
      ADDR_RX_LATENCY: local_rdata = {28'd0, rx_latency};
      ADDR_LEAD: local_rdata = {16'd0, lead};
      ADDR_SYMBOL_LEN0: local_rdata = {16'd0, symbol_len0};
      ADDR_SYMBOL_LEN: local_rdata = {16'd0, symbol_len};
      ADDR_LANE_MAP: local_rdata = {24'd0, lane_map};
      ADDR_STATUS: local_rdata = {30'd0, time_valid, init_done};
      ADDR_PLAYOUT_LAT_LAST: local_rdata = {24'd0, playout_lat_last};
      ADDR_PLAYOUT_LAT_MAX: local_rdata = {24'd0, playout_lat_max};
      default: begin
        if (eaxc_hit) begin
          local_rdata = {16'd0, eaxc_id[eaxc_index]};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      local_rdata_q <= local_rdata;
      counter_hit_q <= counter_hit;
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (state == RESPOND && !write_q) begin
      reg_rdata <= counter_hit_q ? counter_read_data : local_rdata_q;
    end
  end

endmodule
