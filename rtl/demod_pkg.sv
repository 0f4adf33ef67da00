package demod_pkg;

  localparam int TAPS = 4;
  localparam int TILES = TAPS / 4;
  localparam int LINE = TAPS + 4;
  localparam int BRANCHES = 4;

  localparam int SAMPLE_WIDTH = 10;
  localparam int TAP_WIDTH = 16;
  localparam int SYMBOL_WIDTH = 12;

  // snapshot ring, 64-bit words of two taps each and one tap at four taps
  localparam int SNAP_WORDS = (TILES == 3) ? 6 : 4;
  localparam int SNAP_ENTRIES = 64 / SNAP_WORDS;

  localparam logic [15:0] CFG_SYNC = 16'hC35A;
  localparam logic [15:0] CFG_ESC = 16'hC35B;

endpackage
