// Sizes shared by the engine and the top.
package ldpc_pkg;

  // ENGINE SIZE
  localparam int ROW_UNITS = 16;                       // 12 or 16
  localparam int GROUP_WORDS = 96 / ROW_UNITS;         // D
  localparam int ITERATION_LIMIT_MAX = (ROW_UNITS == 16) ? 15 : 11;

  // WORD FORMATS
  localparam int LLR_WIDTH = 5;
  localparam int POSTERIOR_WIDTH = 8;
  localparam int MESSAGE_WIDTH = 6;
  localparam int DISPATCH_WIDTH = ROW_UNITS * LLR_WIDTH;
  localparam int CORR_TABLE_WIDTH = 24;
  localparam int LIMIT_WIDTH = 4;
  localparam int RETURN_WIDTH = 64;

  // CODEWORD
  localparam int COLUMNS = 100;
  localparam int DATA_COLUMNS = 88;
  localparam int DISPATCH_WORDS = COLUMNS * GROUP_WORDS;
  localparam int DATA_WORDS = 132;

  // BLOCK
  localparam int ENGINES = 8;
  localparam int CREDITS = 12;                         // above the 10-cycle credit round trip
  localparam int ENGINE_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam logic [23:0] CORR_TABLE_RESET = 24'h249493;

endpackage
