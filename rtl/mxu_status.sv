// Core status for the APB side: busy, sticky saturation and the Gray pass count

module mxu_status (
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic busy_next,
  input  logic delivered,
  input  logic delivered_sat,
  input  logic delivered_last,
  input  logic sat_clear,
  output logic busy,
  output logic sat,
  output logic [15:0] passes_gray
);

  logic status_clk;
  logic [15:0] passes;
  logic [15:0] passes_next;

  mxu_clock_gate u_status_gate (
    .clk(clk),
    .enable(delivered || sat_clear || busy_next != busy || reset_active),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  assign passes_next = passes + 16'd1;

  always_ff @(posedge status_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      sat <= 1'b0;
      passes <= '0;
      passes_gray <= '0;
    end else begin
      busy <= busy_next;
      if (delivered && delivered_sat) begin
        sat <= 1'b1;
      end else if (sat_clear) begin
        sat <= 1'b0;
      end
      if (delivered && delivered_last) begin
        passes <= passes_next;
        passes_gray <= passes_next ^ (passes_next >> 1);
      end
    end
  end

endmodule
