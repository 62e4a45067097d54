// Shared constants of the fronthaul packetizer and reorder engine.
package fhp_pkg;

  // STREAMS AND SIZES
  localparam int STREAMS = 4;
  localparam int RB_ELEMENTS = 12;
  localparam int MAX_PRBS = 273;
  localparam int MAX_PRBS_PER_PACKET = 17;
  localparam int PRB_BYTES = 28;
  localparam int HEADER_BYTES = 18;

  // REORDER BUFFER WORDS
  localparam int PAIR_WORDS_PER_PRB = 6;
  localparam int TAG_BASE = 1638;
  localparam logic [23:0] TAG_INVALID = 24'hFFFFFF;

  // SYMBOL TIME
  localparam int SYMBOLS_PER_SLOT = 14;
  localparam int SLOTS_PER_SUBFRAME = 2;
  localparam int SUBFRAMES_PER_FRAME = 10;
  localparam int SYMBOL_CYCLE = 71680;

  // REGISTER RESET VALUES
  localparam logic [31:0] ID_VALUE = 32'h46485001;
  localparam logic [15:0] LEAD_RESET = 16'd1911;
  localparam logic [15:0] SYMBOL_LEN0_RESET = 16'd38460;
  localparam logic [15:0] SYMBOL_LEN_RESET = 16'd37907;

  // PACKET CONSTANTS
  localparam logic [7:0] ECPRI_REVISION_BYTE = 8'h10;
  localparam logic [7:0] ECPRI_IQ_DATA = 8'h00;
  localparam logic [7:0] UL_RADIO_BYTE = 8'h10;
  localparam logic [7:0] DL_RADIO_BYTE = 8'h90;
  localparam logic [7:0] UD_COMP_HDR = 8'h91;

endpackage
