// Reset synchronizer: asynchronous catch, synchronous assert and release
//
// The raw reset clears only the two catch flops, so a pulse of any width is
// held and released through two edges. The two plain flops behind them make the
// domain's reset a normal synchronous signal in both directions, so the ready
// outputs that it gates never change between clock edges. The second catch
// flop is an output too, for a synchronizer in another domain that must see
// this reset from the pin's fall until it has acted here.

module mxu_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic caught_n,
  output logic reset_n
);

  logic first_stage;
  logic assert_stage;

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      caught_n <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      caught_n <= first_stage;
    end
  end

  always_ff @(posedge clk) begin
    assert_stage <= caught_n;
    reset_n <= assert_stage;
  end

endmodule
