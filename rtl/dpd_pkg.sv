// Sizing and field constants shared by the lane and the top.
package dpd_pkg;

  // Correction segments per symbol: 3 uses seg 0..2, 2 drops seg 0
  localparam int SEGMENTS = 2;
  localparam int FIRST_SEG = 3 - SEGMENTS;

  // Lane word
  localparam int SLOTS = 25;
  localparam int SYM_BITS = 2 * SLOTS;
  localparam int CODE_BITS = 8 * SLOTS;

  // Master table entry
  localparam int ENTRY_BITS = 20;
  localparam int ENTRY_FRAC = 16;

  // Lane scan chains
  localparam int LANE_CHAINS = 4;

endpackage
