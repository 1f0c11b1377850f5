// Rodna-MXU sizes and field layouts

package mxu_pkg;

  // array shape
  localparam int MAC_COLS = 4;
  localparam int TILE_ROWS = 4;
  localparam int TILE_COLS = 4;
  localparam int ROWS = 2 * TILE_ROWS;
  localparam int COLS = MAC_COLS * TILE_COLS;
  localparam int PASS_MAX = 64;

  // operand and result beats
  localparam int A_ELEM_BITS = 21;
  localparam int A_BITS = ROWS * A_ELEM_BITS;
  localparam int B_BITS = 16 * COLS + 5;
  localparam int RES_BITS = 32 * COLS + 6;

  // arithmetic widths
  localparam int MANT_BITS = 8;
  localparam int PROD_BITS = 17;
  localparam int ACC_BITS = 24;
  localparam int GUARD_BITS = 3;
  localparam int OUT_BITS = 16;
  localparam int EXP_BITS = 5;
  localparam int ROW_EXP_BITS = 6;
  localparam int LSC_BITS = 5;

  // shift code sent to each row: {target, flush, amount[2:0]}
  localparam int SHIFT_BITS = 5;
  localparam int SHIFT_TARGET = 4;
  localparam int SHIFT_FLUSH = 3;

  // tile ports
  localparam int TILE_A_BITS = 2 * 2 * MANT_BITS;
  localparam int TILE_B_BITS = MAC_COLS * 2 * MANT_BITS;
  localparam int TILE_OUT_BITS = MAC_COLS * 2 * OUT_BITS;
  localparam int TILE_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = 16;

  // APB register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PASS_LEN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [31:0] ID_VALUE = {16'h524D, 8'h01, 8'(MAC_COLS)};

endpackage
