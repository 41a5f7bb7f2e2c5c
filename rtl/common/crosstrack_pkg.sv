package crosstrack_pkg;

  // sizing
  localparam int CORRELATED_PHASES = 4;

  // geometry
  localparam int READERS = 4;
  localparam int TRACKS = 3;
  localparam int PHASES = 4;
  localparam int TAPS = 8;

  // sample and stream words
  localparam int SAMPLE_WIDTH = 8;
  localparam int SAMPLE_WORD_WIDTH = PHASES * SAMPLE_WIDTH;
  localparam int TAP_WIDTH = 8;
  localparam int STREAM_WIDTH = 7;
  localparam int STREAM_BUS_WIDTH = TRACKS * PHASES * STREAM_WIDTH;

  // gram transfer
  localparam int GRAM_TERMS = 6;
  localparam int GRAM_WIDTH = 32;
  localparam int GRAM_INDEX_WIDTH = 3;

  // coefficient and offset lanes
  localparam int COEF_WIDTH = 64;
  localparam int COEF_BEAT_WIDTH = 2;
  localparam int OFFSET_WIDTH = 16;
  localparam int SET_WIDTH = 6;

  // register chain
  localparam int REG_ADDR_WIDTH = 14;
  localparam int REG_DATA_WIDTH = 32;
  localparam int REG_OFFSET_WIDTH = 10;
  localparam int REG_WINDOW_WIDTH = REG_ADDR_WIDTH - REG_OFFSET_WIDTH;
  localparam int REG_REQUEST_WIDTH = 1 + REG_ADDR_WIDTH + REG_DATA_WIDTH;
  localparam int REG_RESPONSE_WIDTH = 1 + REG_DATA_WIDTH;

  // skew set delay in decisions
  localparam int SKEW_WIDTH = 13;
  localparam int D_MIN = 48;

endpackage
