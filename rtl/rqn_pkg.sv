// Warbler-RQN shared constants

package rqn_pkg;

  // Flit and bus widths
  localparam int FLIT_W = 96;
  localparam int PT_W = 256;

  // Sizing
  localparam int MID_BUFFER_DEPTH = 4;
  localparam int INGRESS_DEPTH = 6;
  localparam int ROB_CREDITS_MAX = 4;
  localparam int MERGE_DEPTH = 2;
  localparam int LINKS = 16;
  localparam int TILES = 8;
  localparam int VAULT_GROUPS = 8;

  // Link credit return after reset
  localparam int CREDIT_WAIT_CYCLES = 32;

  // Identification
  localparam logic [23:0] DESIGN_ID = 24'h52514E;
  localparam logic [3:0] REVISION = 4'h1;

  // Scan
  localparam int SCAN_CHAINS_TILE = 4;
  localparam int SCAN_CHAINS_TOP = 43;

  // Flit fields
  localparam int DATA_LSB = 64;
  localparam int BE_LSB = 60;
  localparam int ADDR_LSB = 24;
  localparam int CMD_LSB = 20;
  localparam int SRC_LSB = 16;
  localparam int SEQ_LSB = 10;
  localparam int TAG_LSB = 0;
  localparam int VG_LSB = ADDR_LSB + 6;

endpackage
