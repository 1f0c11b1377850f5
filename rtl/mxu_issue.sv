// Stage I: operand pairing, row exponents, shift codes and drain slots
//
// We pair the heads of the two skid buffers into one update slot per array
// edge and compare each row's product exponent p_i with its row exponent R_i,
// which gives the row's shift code and the new R_i in the same cycle. A pass is
// PASS_LEN updates, taken from the core's copy of the configuration when the
// pass starts, followed by one drain slot for each row on consecutive edges.
// Each drain slot carries its row's final R_i, since the next pass overwrites it.

module mxu_issue
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic [A_BITS-1:0] a_beat,
  input  logic [B_BITS-1:0] b_beat,
  input  logic a_nonempty,
  input  logic b_nonempty,
  input  logic copy_enable,
  input  logic [6:0] copy_pass_len,
  output logic update,
  output logic pass_active,
  output logic tile_reset_n,
  output logic upd_valid,
  output logic [ROWS*SHIFT_BITS-1:0] upd_shift,
  output logic [ROWS*2*MANT_BITS-1:0] a_mant,
  output logic [COLS*2*MANT_BITS-1:0] b_mant,
  output logic drain_valid,
  output logic [2:0] drain_row,
  output logic [ROW_EXP_BITS-1:0] drain_exp
);

  logic draining;
  logic [6:0] updates_left;
  logic [2:0] drain_count;
  logic [ROWS-1:0][ROW_EXP_BITS-1:0] row_exp;
  logic [ROWS-1:0][ROW_EXP_BITS-1:0] next_exp;
  logic [ROWS*SHIFT_BITS-1:0] shift_code;
  logic [ROWS*2*MANT_BITS-1:0] a_mant_next;
  logic [EXP_BITS-1:0] b_exp;
  logic both_ready;
  logic first;
  logic drain_slot;

  // slot choice
  assign both_ready = a_nonempty && b_nonempty;
  assign update = both_ready && (pass_active ? !draining : copy_enable);
  assign first = !pass_active;
  assign drain_slot = pass_active && draining;

  // shift codes and new row exponents
  assign b_exp = b_beat[B_BITS-1 -: EXP_BITS];

  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    logic [EXP_BITS-1:0] a_exp;
    logic [ROW_EXP_BITS-1:0] product_exp;
    logic [ROW_EXP_BITS-1:0] rise;
    logic [ROW_EXP_BITS:0] fall;
    logic above;
    logic flush;
    logic [2:0] amount;

    assign a_exp = a_beat[A_ELEM_BITS*row + 2*MANT_BITS +: EXP_BITS];
    assign product_exp = {1'b0, a_exp} + {1'b0, b_exp};

    // Both differences are taken from the three exponents at once, and the
    // sign of R_i - p_i picks between them last, since it settles last.
    assign rise = {1'b0, a_exp} + {1'b0, b_exp} - row_exp[row];
    assign fall = {1'b0, row_exp[row]} - {2'b0, a_exp} - {2'b0, b_exp};
    assign above = fall[ROW_EXP_BITS];
    assign flush = above ? rise[ROW_EXP_BITS-1:3] != '0 : fall[ROW_EXP_BITS-1:3] != '0;
    assign amount = above ? rise[2:0] : fall[2:0];

    always_comb begin
      if (first) begin
        shift_code[SHIFT_BITS*row +: SHIFT_BITS] = {1'b1, 1'b1, 3'd0};
      end else if (flush) begin
        shift_code[SHIFT_BITS*row +: SHIFT_BITS] = {above, 1'b1, 3'd0};
      end else begin
        shift_code[SHIFT_BITS*row +: SHIFT_BITS] = {above, 1'b0, amount};
      end
    end

    assign next_exp[row] = (first || above) ? product_exp : row_exp[row];
    assign a_mant_next[2*MANT_BITS*row +: 2*MANT_BITS] = a_beat[A_ELEM_BITS*row +: 2*MANT_BITS];
  end

  // pass state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_active <= 1'b0;
      draining <= 1'b0;
      updates_left <= '0;
      drain_count <= '0;
      row_exp <= '0;
      upd_valid <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      if (update && first) begin
        pass_active <= 1'b1;
        draining <= copy_pass_len <= 7'd1;
        updates_left <= copy_pass_len - 7'd1;
      end else if (update) begin
        draining <= updates_left == 7'd1;
        updates_left <= updates_left - 7'd1;
      end else if (drain_slot) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'(ROWS - 1)) begin
          pass_active <= 1'b0;
          draining <= 1'b0;
        end
      end
      if (update) begin
        row_exp <= next_exp;
      end
      upd_valid <= update;
      drain_valid <= drain_slot;
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    tile_reset_n <= reset_n;
    upd_shift <= shift_code;
    a_mant <= a_mant_next;
    b_mant <= b_beat[COLS*2*MANT_BITS-1:0];
    drain_row <= drain_count;
    drain_exp <= row_exp[drain_count];
  end

endmodule
