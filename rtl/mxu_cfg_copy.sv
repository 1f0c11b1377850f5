// Core copy of the configuration
//
// We capture the held configuration when the synchronized request differs
// from our acknowledge, clear the saturation flag one edge later if the
// transfer asks for it, and flip the acknowledge one edge after that, so the
// APB side never sees the acknowledge ahead of the cleared flag. While in
// reset, or while following the APB domain's reset, the acknowledge follows
// the request, so a stale request is never taken for a new transfer. The APB
// side resends when it sees that we hold no copy.

module mxu_cfg_copy
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic apb_pin_reset_n,
  input  logic apb_domain_reset_n,
  input  logic request,
  input  logic hold_enable,
  input  logic [6:0] hold_pass_len,
  input  logic hold_sat_clear,
  output logic acknowledge,
  output logic copy_valid,
  output logic copy_enable,
  output logic [6:0] copy_pass_len,
  output logic sat_clear
);

  logic request_sync;
  logic pending;
  logic arrived;
  logic capture;
  logic taken;
  logic settling;
  logic copy_sat_clear;
  logic copy_clk;
  logic quiet;
  logic absorbed_clear;

  mxu_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  assign quiet = !apb_pin_reset_n || !apb_domain_reset_n;
  assign pending = request_sync != acknowledge;
  assign arrived = pending && !taken && !settling;
  assign capture = arrived && !quiet;

  mxu_clock_gate u_copy_gate (
    .clk(clk),
    .enable(pending || reset_active || quiet || absorbed_clear),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  // handshake
  always_ff @(posedge copy_clk) begin
    if (!reset_n || quiet) begin
      acknowledge <= request_sync;
      taken <= 1'b0;
      settling <= 1'b0;
    end else begin
      taken <= capture;
      settling <= taken;
      if (settling) begin
        acknowledge <= !acknowledge;
      end
    end
  end

  // copy
  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      copy_valid <= 1'b0;
      copy_enable <= 1'b0;
      copy_pass_len <= 7'(PASS_MAX);
      copy_sat_clear <= 1'b0;
    end else if (quiet) begin
      copy_enable <= 1'b0;
      copy_pass_len <= 7'(PASS_MAX);
      copy_sat_clear <= 1'b0;
    end else if (capture) begin
      copy_valid <= 1'b1;
      copy_enable <= hold_enable;
      copy_pass_len <= hold_pass_len;
      copy_sat_clear <= hold_sat_clear;
    end
  end

  // A transfer that arrives while we follow the APB reset is acknowledged
  // without a capture, but its SAT clear still applies. It can carry a W1C
  // that ended before preset_n fell, and SAT must not survive that write.
  always_ff @(posedge copy_clk) begin
    if (!reset_n) begin
      absorbed_clear <= 1'b0;
    end else begin
      absorbed_clear <= quiet && arrived && hold_sat_clear;
    end
  end

  assign sat_clear = (taken && copy_sat_clear) || absorbed_clear;

endmodule
