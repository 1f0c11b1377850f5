// Output FIFO: four rows with their saturation and last-row flags

module mxu_out_fifo
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic push,
  input  logic [RES_BITS-1:0] push_data,
  input  logic push_sat,
  input  logic push_last,
  input  logic res_ready,
  output logic res_valid,
  output logic [RES_BITS-1:0] res_data,
  output logic delivered,
  output logic delivered_sat,
  output logic delivered_last,
  output logic nonempty
);

  logic [RES_BITS+1:0] head;
  logic full;

  assign delivered = res_valid && res_ready;

  // The head register drives res_data, so the port sees no read mux.
  mxu_skid #(
    .WIDTH(RES_BITS + 2)
  ) u_rows (
    .clk(clk),
    .reset_n(reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push(push),
    .push_data({push_last, push_sat, push_data}),
    .pop(delivered),
    .head_data(head),
    .nonempty(res_valid),
    .full(full)
  );

  assign nonempty = res_valid;
  assign res_data = head[RES_BITS-1:0];
  assign delivered_sat = head[RES_BITS];
  assign delivered_last = head[RES_BITS+1];

  // the stall leaves at most three rows in use
  // The check waits for the first reset, because before it every register
  // holds whatever it powered up with.
  logic check_armed;
  initial check_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      check_armed <= 1'b1;
    end
    if (reset_n && check_armed) begin
      assert (!(push && full));
    end
  end

endmodule
