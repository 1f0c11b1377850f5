// R3a and R3b: row renormalization across the four tile columns
//
// Each tile column sends its part of the row already shifted left by its own
// leading-sign count m_t. In R3a we take the row minimum m, limit it to
// R_i + 1 as m_eff, and register each column's remaining right shift
// m_t - m_eff with the row exponent E = R_i + 1 - m_eff. In R3b we shift each
// column's values right by that amount, which gives the one-level result.

module mxu_normalize
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic held_valid,
  input  logic [2:0] held_row,
  input  logic [ROW_EXP_BITS-1:0] held_exp,
  input  logic [TILE_COLS-1:0][TILE_OUT_BITS-1:0] lane_mant,
  input  logic [TILE_COLS-1:0][LSC_BITS-1:0] lane_lsc,
  input  logic [TILE_COLS-1:0] lane_sat,
  output logic any_valid,
  output logic row_valid,
  output logic [RES_BITS-1:0] row_data,
  output logic row_sat,
  output logic row_last
);

  localparam int VALUES = TILE_OUT_BITS / OUT_BITS;

  localparam int CANDIDATES = TILE_COLS + 1;

  logic [ROW_EXP_BITS:0] limit;
  logic [CANDIDATES-1:0][ROW_EXP_BITS:0] candidate;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0] smallest;
  logic [TILE_COLS-1:0][CANDIDATES-1:0][LSC_BITS-1:0] difference;
  logic [CANDIDATES-1:0][ROW_EXP_BITS-1:0] exponent;
  logic [TILE_COLS-1:0][LSC_BITS-1:0] shift_next;
  logic [ROW_EXP_BITS-1:0] exponent_next;

  logic shift_valid;
  logic shift_clk;
  logic [TILE_COLS-1:0][TILE_OUT_BITS-1:0] shift_mant;
  logic [TILE_COLS-1:0][LSC_BITS-1:0] shift_amount;
  logic [ROW_EXP_BITS-1:0] shift_exp;
  logic shift_sat;
  logic shift_last;

  logic row_clk;
  logic [TILE_COLS*TILE_OUT_BITS-1:0] shifted;

  // candidates for m_eff: the four column counts and R_i + 1
  assign limit = {1'b0, held_exp} + 7'd1;

  for (genvar column = 0; column < TILE_COLS; column++) begin : gen_candidate
    assign candidate[column] = {2'b0, lane_lsc[column]};
  end

  assign candidate[TILE_COLS] = limit;

  // We compare every pair at once and flag the first smallest candidate,
  // rather than chain the minimum, the limit and the subtractions.
  for (genvar first = 0; first < CANDIDATES; first++) begin : gen_pair
    for (genvar second = 0; second < CANDIDATES; second++) begin : gen_second
      if (first < second) begin : gen_compare
        assign ahead[first][second] = candidate[first] <= candidate[second];
      end else if (first > second) begin : gen_mirror
        assign ahead[first][second] = !ahead[second][first];
      end else begin : gen_self
        assign ahead[first][second] = 1'b1;
      end
    end

    assign smallest[first] = &ahead[first];
  end

  // shift amounts and exponents for each candidate
  // A limit that wins is at most 23, so its low five bits suffice.
  for (genvar winner = 0; winner < CANDIDATES; winner++) begin : gen_winner
    for (genvar column = 0; column < TILE_COLS; column++) begin : gen_column
      assign difference[column][winner] = lane_lsc[column] - candidate[winner][LSC_BITS-1:0];
    end

    assign exponent[winner] = limit[ROW_EXP_BITS-1:0] - candidate[winner][ROW_EXP_BITS-1:0];
  end

  always_comb begin
    shift_next = '0;
    exponent_next = '0;
    for (int winner = 0; winner < CANDIDATES; winner++) begin
      if (smallest[winner]) begin
        for (int column = 0; column < TILE_COLS; column++) begin
          shift_next[column] = shift_next[column] | difference[column][winner];
        end
        exponent_next = exponent_next | exponent[winner];
      end
    end
  end

  // R3a registers
  mxu_clock_gate u_shift_gate (
    .clk(clk),
    .enable(held_valid || reset_active),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_mant <= lane_mant;
    shift_amount <= shift_next;
    shift_exp <= exponent_next;
    shift_sat <= lane_sat != '0;
    shift_last <= held_row == 3'(ROWS - 1);
  end

  // right shifts
  for (genvar column = 0; column < TILE_COLS; column++) begin : gen_column
    for (genvar value = 0; value < VALUES; value++) begin : gen_value
      logic signed [OUT_BITS-1:0] part;

      assign part = shift_mant[column][OUT_BITS*value +: OUT_BITS];
      assign shifted[TILE_OUT_BITS*column + OUT_BITS*value +: OUT_BITS] = part >>> shift_amount[column];
    end
  end

  // R3b registers
  mxu_clock_gate u_row_gate (
    .clk(clk),
    .enable(shift_valid || reset_active),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= {shift_exp, shifted};
    row_sat <= shift_sat;
    row_last <= shift_last;
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      shift_valid <= held_valid;
      row_valid <= shift_valid;
    end
  end

  assign any_valid = shift_valid || row_valid;

endmodule
