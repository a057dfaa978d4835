// Jaluit-SRE shared constants

package sre_pkg;

  // stripe geometry
  localparam int PIXEL_BITS = 10;
  localparam int BEAT_PIXELS = 12;
  localparam int BEAT_BITS = PIXEL_BITS * BEAT_PIXELS;
  localparam int LINE_PIXELS = 992;
  localparam int LINE_BEATS = 83;
  localparam int MAX_LINES = 2160;
  localparam int BLOCKS_PER_ROW = 240;
  localparam int LINE_SLOTS = 12;
  localparam int WINDOW_ROWS = 9;
  localparam int WINDOW_WORDS = 3;

  // output stream
  localparam int OUT_PIXELS = 16;
  localparam int OUT_BITS = PIXEL_BITS * OUT_PIXELS;
  localparam int BLOCK_BEATS = 4;

  // search
  localparam int CANDIDATES = 768;
  localparam int PHASE_PAIRS = 16;
  localparam int INTEGER_OFFSETS = 48;
  localparam int SAD_BITS = 14;

  // configuration
  localparam int COEF_BITS = 8;
  localparam int ADDRESS_BITS = 10;
  localparam int RECORD_BITS = 64;

  // The fusion and refiner are built for a slot of 96 cycles, which only
  // 8 lanes give
  localparam int SLOT_CYCLES = 96;

  // bus timing in slot cycles
  localparam int FUSION_FETCH_FIRST = 0;
  localparam int SEARCH_FETCH_FIRST = 32;
  localparam int WINDOW_FETCH_CYCLES = WINDOW_ROWS * WINDOW_WORDS;
  localparam int FUSION_RECORD_READ_FIRST = 40;
  localparam int OUTPUT_CREDITS = 6;

  // register map
  localparam logic [ADDRESS_BITS-1:0] ADDR_COEF_P0 = 10'h000;
  localparam logic [ADDRESS_BITS-1:0] ADDR_COEF_P3 = 10'h003;
  localparam logic [ADDRESS_BITS-1:0] ADDR_DOWN_COEF = 10'h004;
  localparam logic [ADDRESS_BITS-1:0] ADDR_PASSES = 10'h005;
  localparam logic [ADDRESS_BITS-1:0] ADDR_STRENGTH = 10'h006;
  localparam logic [ADDRESS_BITS-1:0] ADDR_FRAMES_DONE = 10'h010;
  localparam logic [ADDRESS_BITS-1:0] ADDR_INPUT_ERRORS = 10'h011;
  localparam logic [ADDRESS_BITS-1:0] ADDR_CONFIG_ERRORS = 10'h012;
  localparam logic [ADDRESS_BITS-1:0] ADDR_ACCESS_ERRORS = 10'h013;
  localparam logic [ADDRESS_BITS-1:0] ADDR_REVISION = 10'h015;
  localparam logic [ADDRESS_BITS-1:0] ADDR_ERROR_STATUS = 10'h016;
  localparam logic [ADDRESS_BITS-1:0] ADDR_MATCH_VECTOR = 10'h100;

  // reset values of the configuration set
  localparam logic [31:0] RESET_COEF_P0 = 32'h0000_4000;
  localparam logic [31:0] RESET_COEF_P1 = 32'hFE10_36FC;
  localparam logic [31:0] RESET_COEF_P2 = 32'hFC24_24FC;
  localparam logic [31:0] RESET_COEF_P3 = 32'hFC36_10FE;
  localparam logic [31:0] RESET_DOWN_COEF = 32'h0818_1808;
  localparam logic [1:0] RESET_PASSES = 2'd2;
  localparam logic [6:0] RESET_STRENGTH = 7'd32;

  // revision fields, the metal revision in bits of sre_metal_bit
  localparam logic [15:0] BLOCK_CODE = 16'h4A53;
  localparam logic [7:0] BASE_LAYER_REVISION = 8'd6;
  localparam logic [3:0] METAL_REVISION = 4'd0;

endpackage
