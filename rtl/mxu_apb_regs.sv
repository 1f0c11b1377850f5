// APB registers and the sending side of the configuration crossing
//
// We hold CTRL and PASS_LEN here and send them to the core by a toggle
// request, with the values held stable in a holding register until the
// acknowledge returns. A transfer starts when a register was written or a SAT
// clear is pending, and also whenever the core reports that it holds no copy,
// which resends every field after a core reset. Status comes back through
// two-flop synchronizers, the pass count in Gray code.

module mxu_apb_regs
  import mxu_pkg::*;
(
  input  logic pclk,
  input  logic reset_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pslverr,
  input  logic acknowledge,
  input  logic copy_valid,
  input  logic busy,
  input  logic sat,
  input  logic [15:0] passes_gray,
  output logic request,
  output logic hold_enable,
  output logic [6:0] hold_pass_len,
  output logic hold_sat_clear
);

  logic acknowledge_sync;
  logic copy_valid_sync;
  logic busy_sync;
  logic sat_sync;
  logic [15:0] passes_gray_sync;
  logic [15:0] passes;

  logic ctrl_enable;
  logic [6:0] pass_len;
  logic dirty;
  logic sat_clear_pending;
  logic in_reset;
  logic in_flight;
  logic start;
  logic sync_flag;

  logic access;
  logic select_id;
  logic select_ctrl;
  logic select_pass_len;
  logic select_status;
  logic pass_len_legal;
  logic error;
  logic write;
  logic write_ctrl;
  logic write_pass_len;
  logic write_sat_clear;

  // status from the core
  mxu_sync u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  mxu_sync u_copy_valid_sync (
    .clk(pclk),
    .async_in(copy_valid),
    .sync_out(copy_valid_sync)
  );

  mxu_sync u_busy_sync (
    .clk(pclk),
    .async_in(busy),
    .sync_out(busy_sync)
  );

  mxu_sync u_sat_sync (
    .clk(pclk),
    .async_in(sat),
    .sync_out(sat_sync)
  );

  mxu_sync #(
    .WIDTH(16)
  ) u_passes_sync (
    .clk(pclk),
    .async_in(passes_gray),
    .sync_out(passes_gray_sync)
  );

  // Gray to binary
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : gen_passes
    assign passes[bit_index] = ^passes_gray_sync[15:bit_index];
  end

  // decode
  assign access = apb_psel && apb_penable;
  assign select_id = apb_paddr[11:2] == ADDR_ID[11:2];
  assign select_ctrl = apb_paddr[11:2] == ADDR_CTRL[11:2];
  assign select_pass_len = apb_paddr[11:2] == ADDR_PASS_LEN[11:2];
  assign select_status = apb_paddr[11:2] == ADDR_STATUS[11:2];
  assign pass_len_legal = apb_pwdata != 32'd0 && apb_pwdata <= 32'(PASS_MAX);

  always_comb begin
    error = 1'b1;
    if (select_id) begin
      error = apb_pwrite;
    end else if (select_ctrl || select_status) begin
      error = 1'b0;
    end else if (select_pass_len) begin
      error = apb_pwrite && !pass_len_legal;
    end
  end

  assign apb_pslverr = access && error;
  assign write = access && apb_pwrite && !error;
  assign write_ctrl = write && select_ctrl;
  assign write_pass_len = write && select_pass_len;
  assign write_sat_clear = write && select_status && apb_pwdata[1];

  // read data
  always_comb begin
    apb_prdata = '0;
    if (select_id) begin
      apb_prdata = ID_VALUE;
    end else if (select_ctrl) begin
      apb_prdata[0] = ctrl_enable;
    end else if (select_pass_len) begin
      apb_prdata[6:0] = pass_len;
    end else if (select_status) begin
      apb_prdata[0] = busy_sync;
      apb_prdata[1] = sat_sync;
      apb_prdata[2] = sync_flag;
      apb_prdata[31:16] = passes;
    end
  end

  // transfer to the core
  assign in_flight = request != acknowledge_sync;
  assign start = !in_flight && (dirty || !copy_valid_sync);
  assign sync_flag = dirty || in_flight || !copy_valid_sync;

  // A reset sends the reset values. A transfer in flight was taken by the
  // core within a few clk cycles, long before this reset edge can change the
  // holding register. A SAT clear that is still waiting behind a transfer in
  // flight goes out at the first edge of the reset, because the write that
  // asked for it has ended. The core follows this reset from the third clk
  // edge after preset_n falls, so it takes only the clear, and the request
  // returns to 0 at the next edge.
  always_ff @(posedge pclk) begin
    in_reset <= !reset_n;
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      pass_len <= 7'(PASS_MAX);
      dirty <= 1'b1;
      sat_clear_pending <= 1'b0;
      hold_enable <= 1'b0;
      hold_pass_len <= 7'(PASS_MAX);
      if (!in_reset && sat_clear_pending) begin
        request <= !request;
        hold_sat_clear <= 1'b1;
      end else begin
        request <= 1'b0;
        hold_sat_clear <= 1'b0;
      end
    end else begin
      if (write_ctrl) begin
        ctrl_enable <= apb_pwdata[0];
      end
      if (write_pass_len) begin
        pass_len <= apb_pwdata[6:0];
      end
      if (write_ctrl || write_pass_len || write_sat_clear) begin
        dirty <= 1'b1;
      end else if (start) begin
        dirty <= 1'b0;
      end
      if (write_sat_clear) begin
        sat_clear_pending <= 1'b1;
      end else if (start) begin
        sat_clear_pending <= 1'b0;
      end
      if (start) begin
        request <= !request;
        hold_enable <= ctrl_enable;
        hold_pass_len <= pass_len;
        hold_sat_clear <= sat_clear_pending;
      end
    end
  end

endmodule
