// One 24-bit accumulator of a MAC cell, the T2 loop. We keep the loop short:
// the select is one-hot (all zero flushes), so the shifted accumulator is one
// AND-OR level, and the addend arrives already aligned. Only the low 20 bits need
// a carry chain, since the top four bits of the addend copy its sign, and the
// carry out of the low part picks both the high bits and the saturation.

module mxu_accumulate
  import mxu_pkg::*;
#(
  localparam int ALIGNED_BITS = PROD_BITS + GUARD_BITS,
  localparam int HIGH_BITS = ACC_BITS - ALIGNED_BITS,
  localparam int SHIFT_STEPS = 2 ** SHIFT_FLUSH
) (
  input  logic clk,
  input  logic [SHIFT_STEPS-1:0] select,
  input  logic [ALIGNED_BITS-1:0] addend,
  output logic [ACC_BITS-1:0] acc,
  output logic saturated
);

  // accumulator alignment
  logic signed [ACC_BITS-1:0] acc_signed;
  logic [SHIFT_STEPS-1:0][ACC_BITS-1:0] shifted;
  logic [ACC_BITS-1:0] aligned;

  assign acc_signed = acc;

  for (genvar k = 0; k < SHIFT_STEPS; k++) begin : g_shift
    assign shifted[k] = acc_signed >>> k;
  end

  always_comb begin
    aligned = '0;
    for (int k = 0; k < SHIFT_STEPS; k++) begin
      aligned = aligned | ({ACC_BITS{select[k]}} & shifted[k]);
    end
  end

  // low and high sums
  logic [ALIGNED_BITS:0] low_sum;
  logic carry;
  logic addend_sign;
  logic [HIGH_BITS-1:0] aligned_high;
  logic [HIGH_BITS-1:0] high_up;
  logic [HIGH_BITS-1:0] high_down;
  logic [HIGH_BITS-1:0] high_sum;

  assign low_sum = {1'b0, aligned[ALIGNED_BITS-1:0]} + {1'b0, addend};
  assign carry = low_sum[ALIGNED_BITS];
  assign addend_sign = addend[ALIGNED_BITS-1];
  assign aligned_high = aligned[ACC_BITS-1:ALIGNED_BITS];
  assign high_up = aligned_high + 1'b1;
  assign high_down = aligned_high - 1'b1;

  // high bits, one step either way
  always_comb begin
    if (carry == addend_sign) begin
      high_sum = aligned_high;
    end else if (carry) begin
      high_sum = high_up;
    end else begin
      high_sum = high_down;
    end
  end

  // saturation
  logic positive_limit;
  logic negative_limit;
  logic [ACC_BITS-1:0] acc_next;

  assign positive_limit = !addend_sign && aligned_high == {1'b0, {(HIGH_BITS - 1){1'b1}}};
  assign negative_limit = addend_sign && aligned_high == {1'b1, {(HIGH_BITS - 1){1'b0}}};
  assign saturated = carry ? positive_limit : negative_limit;
  assign acc_next = saturated ? {addend_sign, {(ACC_BITS - 1){!addend_sign}}} : {high_sum, low_sum[ALIGNED_BITS-1:0]};

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

endmodule
