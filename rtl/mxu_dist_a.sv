// Stage D: A operands, shift codes, slot flags and tile reset for one tile row

module mxu_dist_a
  import mxu_pkg::*;
#(
  parameter int TILE_ROW = 0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic issue_tile_reset_n,
  input  logic upd_valid,
  input  logic [2*SHIFT_BITS-1:0] upd_shift,
  input  logic [TILE_A_BITS-1:0] a_mant,
  input  logic drain_valid,
  input  logic [2:0] drain_row,
  output logic tile_reset_n,
  output logic tile_upd_valid,
  output logic [2*SHIFT_BITS-1:0] tile_upd_shift,
  output logic [TILE_A_BITS-1:0] tile_a_mant,
  output logic tile_drain_valid,
  output logic tile_drain_row
);

  // slot flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_upd_valid <= 1'b0;
      tile_drain_valid <= 1'b0;
    end else begin
      tile_upd_valid <= upd_valid;
      tile_drain_valid <= drain_valid && drain_row[2:1] == 2'(TILE_ROW);
    end
  end

  // operands and reset
  always_ff @(posedge clk) begin
    tile_reset_n <= issue_tile_reset_n;
    tile_upd_shift <= upd_shift;
    tile_a_mant <= a_mant;
    tile_drain_row <= drain_row[0];
  end

endmodule
