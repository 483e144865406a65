// Shared sizes of the engine and the tile

`ifndef STE_CIN_PER_TILE
`define STE_CIN_PER_TILE 6
`endif

package ste_pkg;

  // sizing
  localparam int CIN_PER_TILE = `STE_CIN_PER_TILE;
  localparam int TILES = 16;
  localparam int LANES = 4;
  localparam int CHANNELS = 64;
  localparam int PIXELS_PER_BLOCK = 16;
  localparam int BLOCKS = 64;

  // broadcast control bits
  localparam int BC_SOP = 0;
  localparam int BC_FIRST = 1;
  localparam int BC_LAST = 2;
  localparam int BC_NORM = 3;
  localparam int BC_BUF = 4;
  localparam int BC_CTRL_W = 5;

  // latest edge of the last x and y writes after the pass's beat 15 reaches the tile port registers
  localparam int TILE_X_LATENCY = 24;
  localparam int TILE_Y_LATENCY = 40;

endpackage
