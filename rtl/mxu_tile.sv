// Hardened MAC tile: two accumulator rows of MAC_COLS complex MAC cells, which
// register their own operands from the ports. Update and drain slots travel from
// T0 to T1b side by side. An update is accumulated in T2, while a drain slot in
// its place reads the selected row in R1a with its leading-sign count and
// saturation flag, and R1b normalizes it to the outputs.

module mxu_tile
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic upd_valid,
  input  logic [2*SHIFT_BITS-1:0] upd_shift,
  input  logic [TILE_A_BITS-1:0] a_mant,
  input  logic [TILE_B_BITS-1:0] b_mant,
  input  logic drain_valid,
  input  logic drain_row,
  output logic out_valid,
  output logic [TILE_OUT_BITS-1:0] out_mant,
  output logic [LSC_BITS-1:0] out_lsc,
  output logic out_sat,
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LOCAL_ROWS = 2;
  localparam int ROW_VALUES = 2 * MAC_COLS;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // slot flags
  logic t0_update;
  logic t1a_update;
  logic t1b_update;
  logic [LOCAL_ROWS-1:0] drain_select;
  logic [LOCAL_ROWS-1:0] t0_drain;
  logic [LOCAL_ROWS-1:0] t1a_drain;
  logic [LOCAL_ROWS-1:0] t1b_drain;
  logic r1a_valid;

  assign drain_select = {drain_valid && drain_row, drain_valid && !drain_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t0_update <= 1'b0;
      t1a_update <= 1'b0;
      t1b_update <= 1'b0;
      t0_drain <= '0;
      t1a_drain <= '0;
      t1b_drain <= '0;
      r1a_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      t0_update <= upd_valid;
      t1a_update <= t0_update;
      t1b_update <= t1a_update;
      t0_drain <= drain_select;
      t1a_drain <= t0_drain;
      t1b_drain <= t1a_drain;
      r1a_valid <= |t1b_drain;
      out_valid <= r1a_valid;
    end
  end

  // Every gate also opens while rst_n is low. The gated registers take no
  // reset, but this keeps each gated clock known from the first reset edge,
  // whatever the slot flags held before it.
  logic operand_enable;
  logic product_enable;
  logic sum_enable;
  logic accumulate_enable;
  logic read_enable;
  logic output_enable;

  assign operand_enable = upd_valid || !rst_n;
  assign product_enable = t0_update || !rst_n;
  assign sum_enable = t1a_update || !rst_n;
  assign accumulate_enable = t1b_update || !rst_n;
  assign read_enable = |t1b_drain || !rst_n;
  assign output_enable = r1a_valid || !rst_n;

  // MAC cells and row saturation flags
  logic [LOCAL_ROWS-1:0][ROW_VALUES-1:0][ACC_BITS-1:0] acc_value;
  logic [LOCAL_ROWS-1:0][MAC_COLS-1:0] cell_saturated;
  logic [LOCAL_ROWS-1:0] row_saturated;

  for (genvar r = 0; r < LOCAL_ROWS; r++) begin : g_row
    for (genvar c = 0; c < MAC_COLS; c++) begin : g_col
      mxu_cmac u_cmac (
        .clk(clk),
        .scan_en(scan_en),
        .operand_enable(operand_enable),
        .product_enable(product_enable),
        .sum_enable(sum_enable),
        .accumulate_enable(accumulate_enable),
        .a_mant(a_mant[2*MANT_BITS*r +: 2*MANT_BITS]),
        .b_mant(b_mant[2*MANT_BITS*c +: 2*MANT_BITS]),
        .shift(upd_shift[SHIFT_BITS*r +: SHIFT_BITS]),
        .acc_i(acc_value[r][2*c]),
        .acc_q(acc_value[r][2*c+1]),
        .saturated(cell_saturated[r][c])
      );
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_saturated[r] <= 1'b0;
      end else if (t1b_drain[r]) begin
        row_saturated[r] <= 1'b0;
      end else if (t1b_update && |cell_saturated[r]) begin
        row_saturated[r] <= 1'b1;
      end
    end
  end

  // R1a row read and count
  logic read_clk;
  logic [ROW_VALUES-1:0][ACC_BITS-1:0] drained;
  logic [LSC_BITS-1:0] drained_lsc;
  logic [ROW_VALUES-1:0][ACC_BITS-1:0] r1a_value;
  logic [LSC_BITS-1:0] r1a_lsc;
  logic r1a_saturated;

  mxu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  assign drained = t1b_drain[1] ? acc_value[1] : acc_value[0];

  mxu_lsc u_lsc (
    .values(acc_value),
    .row_select(t1b_drain),
    .count(drained_lsc)
  );

  always_ff @(posedge read_clk) begin
    r1a_value <= drained;
    r1a_lsc <= drained_lsc;
    r1a_saturated <= t1b_drain[1] ? row_saturated[1] : row_saturated[0];
  end

  // R1b normalize
  logic output_clk;
  logic [ROW_VALUES-1:0][ACC_BITS-1:0] normalized;
  logic [ROW_VALUES-1:0][OUT_BITS-1:0] mantissa;

  mxu_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  for (genvar k = 0; k < ROW_VALUES; k++) begin : g_normalize
    assign normalized[k] = r1a_value[k] << r1a_lsc;
    assign mantissa[k] = normalized[k][ACC_BITS-1 -: OUT_BITS];
  end

  always_ff @(posedge output_clk) begin
    out_mant <= mantissa;
    out_lsc <= r1a_lsc;
    out_sat <= r1a_saturated;
  end

endmodule
