// Drain slot track beside the array
//
// We shift each drain slot's valid flag, row number and final R_i along the
// array clock in step with the slot itself, from the issue register through
// the distribution register and the tile. The R2 select takes the row number
// when the tile presents the row, and R3a takes R_i one edge later.

module mxu_drain_track
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic issue_valid,
  input  logic [2:0] issue_row,
  input  logic [ROW_EXP_BITS-1:0] issue_exp,
  output logic select_valid,
  output logic [1:0] select_tile_row,
  output logic held_valid,
  output logic [2:0] held_row,
  output logic [ROW_EXP_BITS-1:0] held_exp,
  output logic any_valid
);

  // The tile registers a drain slot five times before out_valid rises: T0,
  // T1a, T1b, R1a and R1b. This must follow the tile's pipeline.
  localparam int TILE_DRAIN_STAGES = 5;

  // the distribution register, then the tile
  localparam int SELECT_STAGE = 1 + TILE_DRAIN_STAGES;

  // one more for the R2 registers
  localparam int STAGES = SELECT_STAGE + 1;

  logic [STAGES:1] valid;
  logic [STAGES:1][2:0] row;
  logic [STAGES:1][ROW_EXP_BITS-1:0] exponent;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    row <= {row[STAGES-1:1], issue_row};
    exponent <= {exponent[STAGES-1:1], issue_exp};
  end

  assign select_valid = valid[SELECT_STAGE];
  assign select_tile_row = row[SELECT_STAGE][2:1];
  assign held_valid = valid[STAGES];
  assign held_row = row[STAGES];
  assign held_exp = exponent[STAGES];
  assign any_valid = issue_valid || valid != '0;

endmodule
