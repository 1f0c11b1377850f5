// One complex MAC cell: it multiplies an A element by a B element and adds the
// product into 24-bit I and Q accumulators. Each cell registers its own copy of
// its operands in T0, so that no multiplier recoding fans out across the tile.
// In T1b we form the complex sums, align them for the product side of the shift
// and decode the accumulator side into a one-hot select, so that T2 is left
// with only the accumulate loop.

module mxu_cmac
  import mxu_pkg::*;
#(
  localparam int ALIGNED_BITS = PROD_BITS + GUARD_BITS,
  localparam int SHIFT_STEPS = 2 ** SHIFT_FLUSH
) (
  input  logic clk,
  input  logic scan_en,
  input  logic operand_enable,
  input  logic product_enable,
  input  logic sum_enable,
  input  logic accumulate_enable,
  input  logic [2*MANT_BITS-1:0] a_mant,
  input  logic [2*MANT_BITS-1:0] b_mant,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [ACC_BITS-1:0] acc_i,
  output logic [ACC_BITS-1:0] acc_q,
  output logic saturated
);

  // stage clocks
  logic operand_clk;
  logic product_clk;
  logic sum_clk;
  logic accumulate_clk;

  mxu_clock_gate u_operand_gate (
    .clk(clk),
    .enable(operand_enable),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  mxu_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  mxu_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  mxu_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(accumulate_enable),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  // T0 operands
  logic [2*MANT_BITS-1:0] operand_a;
  logic [2*MANT_BITS-1:0] operand_b;
  logic [SHIFT_BITS-1:0] operand_shift;

  always_ff @(posedge operand_clk) begin
    operand_a <= a_mant;
    operand_b <= b_mant;
    operand_shift <= shift;
  end

  // T1a products
  logic signed [MANT_BITS-1:0] a_i;
  logic signed [MANT_BITS-1:0] a_q;
  logic signed [MANT_BITS-1:0] b_i;
  logic signed [MANT_BITS-1:0] b_q;
  logic signed [2*MANT_BITS-1:0] product_ii;
  logic signed [2*MANT_BITS-1:0] product_qq;
  logic signed [2*MANT_BITS-1:0] product_iq;
  logic signed [2*MANT_BITS-1:0] product_qi;
  logic [SHIFT_BITS-1:0] product_shift;

  assign a_i = operand_a[MANT_BITS-1:0];
  assign a_q = operand_a[2*MANT_BITS-1:MANT_BITS];
  assign b_i = operand_b[MANT_BITS-1:0];
  assign b_q = operand_b[2*MANT_BITS-1:MANT_BITS];

  always_ff @(posedge product_clk) begin
    product_ii <= a_i * b_i;
    product_qq <= a_q * b_q;
    product_iq <= a_i * b_q;
    product_qi <= a_q * b_i;
    product_shift <= operand_shift;
  end

  // T1b complex sums
  logic [PROD_BITS-1:0] sum_i;
  logic [PROD_BITS-1:0] sum_q;

  assign sum_i = {product_ii[2*MANT_BITS-1], product_ii} - {product_qq[2*MANT_BITS-1], product_qq};
  assign sum_q = {product_iq[2*MANT_BITS-1], product_iq} + {product_qi[2*MANT_BITS-1], product_qi};

  // T1b shift decode
  logic target;
  logic flush;
  logic [SHIFT_FLUSH-1:0] amount;
  logic [SHIFT_FLUSH-1:0] product_amount;
  logic product_zero;
  logic [SHIFT_STEPS-1:0] select_next;

  assign target = product_shift[SHIFT_TARGET];
  assign flush = product_shift[SHIFT_FLUSH];
  assign amount = product_shift[SHIFT_FLUSH-1:0];
  assign product_amount = target ? '0 : amount;
  assign product_zero = !target && flush;

  always_comb begin
    select_next = '0;
    if (!target) begin
      select_next[0] = 1'b1;
    end else if (!flush) begin
      select_next[amount] = 1'b1;
    end
  end

  // T1b product alignment
  logic signed [ALIGNED_BITS-1:0] guarded_i;
  logic signed [ALIGNED_BITS-1:0] guarded_q;
  logic signed [ALIGNED_BITS-1:0] shifted_i;
  logic signed [ALIGNED_BITS-1:0] shifted_q;

  assign guarded_i = {sum_i, {GUARD_BITS{1'b0}}};
  assign guarded_q = {sum_q, {GUARD_BITS{1'b0}}};
  assign shifted_i = guarded_i >>> product_amount;
  assign shifted_q = guarded_q >>> product_amount;

  // Each accumulator gets its own copy of the select, since every select bit
  // drives an AND-OR gate for each accumulator bit inside the loop.
  logic [ALIGNED_BITS-1:0] addend_i;
  logic [ALIGNED_BITS-1:0] addend_q;
  logic [SHIFT_STEPS-1:0] select_i;
  logic [SHIFT_STEPS-1:0] select_q;

  always_ff @(posedge sum_clk) begin
    addend_i <= product_zero ? '0 : shifted_i;
    addend_q <= product_zero ? '0 : shifted_q;
    select_i <= select_next;
    select_q <= select_next;
  end

  // T2 accumulators
  logic saturated_i;
  logic saturated_q;

  mxu_accumulate u_accumulate_i (
    .clk(accumulate_clk),
    .select(select_i),
    .addend(addend_i),
    .acc(acc_i),
    .saturated(saturated_i)
  );

  mxu_accumulate u_accumulate_q (
    .clk(accumulate_clk),
    .select(select_q),
    .addend(addend_q),
    .acc(acc_q),
    .saturated(saturated_q)
  );

  assign saturated = saturated_i || saturated_q;

endmodule
