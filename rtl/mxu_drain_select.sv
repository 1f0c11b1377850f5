// R2: the drained row's tile in one tile column, registered

module mxu_drain_select
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_active,
  input  logic scan_en,
  input  logic select_valid,
  input  logic [1:0] select_tile_row,
  input  logic [TILE_ROWS-1:0][TILE_OUT_BITS-1:0] out_mant,
  input  logic [TILE_ROWS-1:0][LSC_BITS-1:0] out_lsc,
  input  logic [TILE_ROWS-1:0] out_sat,
  output logic [TILE_OUT_BITS-1:0] lane_mant,
  output logic [LSC_BITS-1:0] lane_lsc,
  output logic lane_sat
);

  logic lane_clk;

  mxu_clock_gate u_lane_gate (
    .clk(clk),
    .enable(select_valid || reset_active),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_mant <= out_mant[select_tile_row];
    lane_lsc <= out_lsc[select_tile_row];
    lane_sat <= out_sat[select_tile_row];
  end

endmodule
