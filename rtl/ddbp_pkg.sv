// Sizes shared by the backprojector's top and tiles.
package ddbp_pkg;

  localparam int LANES = 2;          // merge lanes a tile
  localparam int TILES = 8;
  localparam int ROWS = 32 * LANES;  // patch rows
  localparam int ROW_BITS = 7;       // width of a patch row number on the buses

endpackage
