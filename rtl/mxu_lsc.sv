// Leading-sign count of the drained row, the smallest redundant-sign-bit count
// over its values. For each row we OR the values' sign-change vectors, since the
// highest change of any value sets the minimum, and we count the leading zeros
// once, on the vector of the selected row. The row select thus drives 23 bits
// here, not the whole row. A row of zeros and minus ones gives ACC_BITS - 1.

module mxu_lsc
  import mxu_pkg::*;
(
  input  logic [1:0][2*MAC_COLS-1:0][ACC_BITS-1:0] values,
  input  logic [1:0] row_select,
  output logic [LSC_BITS-1:0] count
);

  // sign changes of each row
  logic [1:0][ACC_BITS-2:0] row_changes;

  always_comb begin
    row_changes = '0;
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 2 * MAC_COLS; k++) begin
        row_changes[r] = row_changes[r] | (values[r][k][ACC_BITS-1:1] ^ values[r][k][ACC_BITS-2:0]);
      end
    end
  end

  // selected row
  logic [ACC_BITS-2:0] changes;

  assign changes = ({(ACC_BITS - 1){row_select[0]}} & row_changes[0]) | ({(ACC_BITS - 1){row_select[1]}} & row_changes[1]);

  // leading zeros
  always_comb begin
    count = LSC_BITS'(ACC_BITS - 1);
    for (int i = 0; i < ACC_BITS - 1; i++) begin
      if (changes[i]) begin
        count = LSC_BITS'(ACC_BITS - 2 - i);
      end
    end
  end

endmodule
