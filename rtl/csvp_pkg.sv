// Sizes and configuration-beat layout shared by every level
package csvp_pkg;

  // Sizing
  localparam int COLS_PER_BANK = 8;
  localparam int BANKS = 4;
  localparam int COLUMNS = BANKS * COLS_PER_BANK;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int LANES = 32;
  localparam int SLOTS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = (COLS_PER_BANK + GROUPS - 1) / GROUPS;
  localparam int BUFFER_WORDS = 128 / GROUP_SIZE;
  localparam int LOCAL_BITS = $clog2(COLS_PER_BANK);

  // Configuration beat, byte offsets into s_axis_tdata
  localparam int CFG_DELIMITER_BYTE = 0;
  localparam int CFG_QUOTE_BYTE = 1;
  localparam int CFG_ESCAPE_BYTE = 2;
  localparam int CFG_TERMINATOR_BYTE = 3;
  localparam int CFG_FLAGS_BYTE = 4;
  localparam int CFG_COUNT_BYTE = 6;
  localparam int CFG_MAP_BIT = 64;

  // Reset configuration
  localparam logic [7:0] RESET_DELIMITER = 8'h2c;
  localparam logic [7:0] RESET_QUOTE = 8'h22;
  localparam logic [7:0] RESET_ESCAPE = 8'h5c;
  localparam logic [7:0] RESET_TERMINATOR = 8'h0a;

  // Record status word
  localparam int STATUS_MISMATCH_BIT = 16;
  localparam int STATUS_OPEN_QUOTE_BIT = 17;
  localparam int STATUS_END_OF_FILE_BIT = 18;
  localparam int STATUS_OVERFLOW_BIT = 19;
  localparam int STATUS_REJECTED_BIT = 20;

endpackage
