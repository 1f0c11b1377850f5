// Stall, array enable, reset stretch and the root clock gate
//
// We register res_ready at the port and set the stall flop one edge later, so
// the root gate stops the array clock from the edge after that. The array
// enable opens the root gate while work is in flight or a pass can start. A
// stretched copy of the synchronized core reset keeps the root gate and every
// local gate open until the tiles have seen their reset released.

module mxu_array_ctrl (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,
  input  logic res_ready,
  input  logic pass_active,
  input  logic slots_valid,
  input  logic copy_enable,
  input  logic a_nonempty,
  input  logic b_nonempty,
  output logic stall,
  output logic reset_active,
  output logic array_enable,
  output logic array_clk
);

  // registers between the synchronized reset and the tiles: issue and row distribution
  localparam int TILE_RESET_DEPTH = 2;
  localparam int STRETCH = TILE_RESET_DEPTH + 1;

  logic control_clk;
  logic res_ready_q;
  logic [STRETCH-1:0] stretch;
  logic in_flight;
  logic wake;

  assign reset_active = !reset_n || stretch != '0;

  // port register, stall flop and stretch
  mxu_clock_gate u_control_gate (
    .clk(clk),
    .enable(res_ready != res_ready_q || stall == res_ready_q || reset_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      res_ready_q <= 1'b0;
      stall <= 1'b1;
      stretch <= '1;
    end else begin
      res_ready_q <= res_ready;
      stall <= !res_ready_q;
      stretch <= stretch << 1;
    end
  end

  // root gate
  assign in_flight = pass_active || slots_valid;
  assign wake = copy_enable && a_nonempty && b_nonempty;
  assign array_enable = (!stall && (in_flight || wake)) || reset_active;

  mxu_clock_gate u_root_gate (
    .clk(clk),
    .enable(array_enable),
    .test_enable(scan_en),
    .gated_clk(array_clk)
  );

endmodule
