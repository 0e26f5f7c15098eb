// Shared widths and constants of the engine.
package fep_pkg;

  // TILE ARITHMETIC
  localparam int SIG_W = 16;  // significand, leading one included

  // SIZES
  localparam int TILES = 4;
  localparam int REPLICAS = 64;
  localparam int TYPE_PAIRS = 256;
  localparam int FRAMES = 4;
  localparam int CREDITS = 6;

  // PAIR WORD
  localparam int PAIR_W = 80;
  localparam int R2_LSB = 0;
  localparam int TYPE_LSB = 32;
  localparam int REPLICA_LSB = 40;
  localparam int COULOMB_LSB = 46;
  localparam int INTERVAL_END_BIT = 78;

  // TILE INTERFACE
  localparam int TILE_RED_LATENCY = 4;  // red_valid to red_done, cycles

  // SCAN
  localparam int TILE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 4;
  localparam int SCAN_W = TILES * TILE_CHAINS + TOP_CLK_CHAINS + 1;

endpackage
