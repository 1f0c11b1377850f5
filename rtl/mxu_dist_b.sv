// Stage D: B operands for one tile column

module mxu_dist_b
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic [TILE_B_BITS-1:0] b_mant,
  output logic [TILE_B_BITS-1:0] tile_b_mant
);

  always_ff @(posedge clk) begin
    tile_b_mant <= b_mant;
  end

endmodule
