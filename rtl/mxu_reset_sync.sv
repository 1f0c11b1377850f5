// Reset synchronizer: asynchronous assert, synchronous release

module mxu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic reset_n
);

  logic first_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      reset_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      reset_n <= first_stage;
    end
  end

endmodule
