// Carballo-FDU shared sizes and field layouts
package fdu_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int TILES = 12;
  localparam int COLUMNS = 6;
  localparam int ENTRIES = 25;
  localparam int BASIS = 24;
  localparam int ELEMENTS = 300;
  localparam int DENS_WORDS = 150;

  // Fixed point
  localparam int ACC_WIDTH = 56;
  localparam int SUM_WIDTH = 58;
  localparam int FRAC_BITS = 36;

  // Scan
  localparam int TILE_SCAN_CHAINS = 5;
  localparam int TOP_SCAN_CHAINS = 34;

  // Record fields, record 0 in flit bits [63:0] and record 1 in [127:64]
  localparam int REC_VALUE_LSB = 0;
  localparam int REC_I_LSB = 32;
  localparam int REC_J_LSB = 37;
  localparam int REC_K_LSB = 42;
  localparam int REC_L_LSB = 47;
  localparam int REC_CODE_LSB = 52;

  // Degeneracy codes 0 to 3 give 2^code distinct permutations, 7 is an empty record
  localparam logic [2:0] CODE_EMPTY = 3'd7;

  // Register addresses
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_GROUP = 8'h01;
  localparam logic [7:0] REG_BLOCKS = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_FLAGS = 8'h04;
  localparam logic [7:0] REG_DENS_COUNT = 8'h05;
  localparam logic [7:0] REG_BLOCKS_SEEN = 8'h06;
  localparam logic [7:0] REG_BLOCKS_DROPPED = 8'h07;
  localparam logic [7:0] REG_RECORDS = 8'h08;

  // Flag bits
  localparam int FLAG_NAN = 0;
  localparam int FLAG_OVERFLOW = 1;
  localparam int FLAG_DROP = 2;
  localparam int FLAG_STRAY = 3;
  localparam int FLAG_LONG = 4;
  localparam int FLAG_RECORD = 5;
  localparam int FLAG_START_BUSY = 6;
  localparam int FLAG_START_DENSITY = 7;
  localparam int FLAG_DENS_RANGE = 8;
  localparam int FLAG_REPLAY = 9;
  localparam int FLAG_COUNT = 10;

endpackage
