package hmp_pkg;

  // datapath sizes
  localparam int MERGE_LANES = 8;
  localparam int BIN_W = 16;
  localparam int WORD_BINS = 8;
  localparam int WORD_W = WORD_BINS * BIN_W;
  localparam int HIST_BINS = 64;
  localparam int OUT_W = 2 * WORD_W;

  // sensor geometry
  localparam int QUARTERS = 4;
  localparam int PAIRS = 32;
  localparam int BEATS_PER_PIXEL = 8;
  localparam int MAX_ROWS = 256;

  // banks
  localparam int BANKS = 8;
  localparam int ADDR_W = 8;
  localparam int TAG_W = 9;
  localparam int LOCAL_QUEUE_DEPTH = 4;

  // bank slot bases
  localparam logic [ADDR_W-1:0] BASE_4X4 = 8'd128;
  localparam logic [ADDR_W-1:0] BASE_8X8 = 8'd192;

  // operation codes
  localparam logic [1:0] OP_WR = 2'd0;
  localparam logic [1:0] OP_ADD = 2'd1;
  localparam logic [1:0] OP_RD = 2'd2;

  // output levels
  localparam logic [1:0] LEVEL_2X2 = 2'd0;
  localparam logic [1:0] LEVEL_4X4 = 2'd1;
  localparam logic [1:0] LEVEL_8X8 = 2'd2;

  // configuration ring
  localparam int RING_W = 32;
  localparam int ROWS_CODE_W = 5;
  localparam logic [ROWS_CODE_W-1:0] ROWS_CODE_RESET = 5'd31;

endpackage
