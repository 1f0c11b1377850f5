// Rodna-MXU top level
//
// We pair A and B beats from the skid buffers in the issue stage, send one
// slot per array edge through the distribution registers to all 16 tiles at
// once, and bring each drained row back through the column selects, the
// renormalization and the output FIFO. A single array enable on the root clock
// gate stops stages I through R3b together on a stall or when idle. The APB
// registers live on pclk and reach the core through a toggle handshake.

module rodna_mxu
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic opa_valid,
  input  logic [A_BITS-1:0] opa_data,
  output logic opa_ready,
  input  logic opb_valid,
  input  logic [B_BITS-1:0] opb_data,
  output logic opb_ready,
  output logic res_valid,
  output logic [RES_BITS-1:0] res_data,
  input  logic res_ready,
  input  logic pclk,
  input  logic preset_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_reset_caught_n;
  logic apb_pin_reset_n;
  logic apb_domain_reset_n;
  logic reset_active;

  // stall and array clock
  logic stall;
  logic array_enable;
  logic array_clk;
  logic slots_valid;

  // skid buffers
  logic a_push;
  logic b_push;
  logic a_full;
  logic b_full;
  logic a_nonempty;
  logic b_nonempty;
  logic [A_BITS-1:0] a_beat;
  logic [B_BITS-1:0] b_beat;
  logic skid_pop;

  // issue stage
  logic update;
  logic pass_active;
  logic issue_tile_reset_n;
  logic issue_upd_valid;
  logic [ROWS*SHIFT_BITS-1:0] issue_upd_shift;
  logic [ROWS*2*MANT_BITS-1:0] issue_a_mant;
  logic [COLS*2*MANT_BITS-1:0] issue_b_mant;
  logic issue_drain_valid;
  logic [2:0] issue_drain_row;
  logic [ROW_EXP_BITS-1:0] issue_drain_exp;

  // tile inputs by tile row and tile column
  logic [TILE_ROWS-1:0] tile_reset_n;
  logic [TILE_ROWS-1:0] tile_upd_valid;
  logic [TILE_ROWS-1:0][2*SHIFT_BITS-1:0] tile_upd_shift;
  logic [TILE_ROWS-1:0][TILE_A_BITS-1:0] tile_a_mant;
  logic [TILE_ROWS-1:0] tile_drain_valid;
  logic [TILE_ROWS-1:0] tile_drain_row;
  logic [TILE_COLS-1:0][TILE_B_BITS-1:0] tile_b_mant;

  // tile outputs by tile column and tile row
  logic [TILE_COLS-1:0][TILE_ROWS-1:0] tile_out_valid;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0][TILE_OUT_BITS-1:0] tile_out_mant;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0][LSC_BITS-1:0] tile_out_lsc;
  logic [TILE_COLS-1:0][TILE_ROWS-1:0] tile_out_sat;

  // drain
  logic track_valid;
  logic select_valid;
  logic [1:0] select_tile_row;
  logic held_valid;
  logic [2:0] held_row;
  logic [ROW_EXP_BITS-1:0] held_exp;
  logic [TILE_COLS-1:0][TILE_OUT_BITS-1:0] lane_mant;
  logic [TILE_COLS-1:0][LSC_BITS-1:0] lane_lsc;
  logic [TILE_COLS-1:0] lane_sat;
  logic normalize_valid;
  logic row_valid;
  logic [RES_BITS-1:0] row_data;
  logic row_sat;
  logic row_last;
  logic fifo_push;
  logic fifo_nonempty;
  logic delivered;
  logic delivered_sat;
  logic delivered_last;

  // configuration and status
  logic request;
  logic hold_enable;
  logic [6:0] hold_pass_len;
  logic hold_sat_clear;
  logic acknowledge;
  logic copy_valid;
  logic copy_enable;
  logic [6:0] copy_pass_len;
  logic sat_clear;
  logic busy;
  logic sat;
  logic [15:0] passes_gray;

  // reset synchronizers
  mxu_reset_sync u_core_reset_sync (
    .clk(clk),
    .async_reset_n(rst_n),
    .caught_n(),
    .reset_n(core_reset_n)
  );

  mxu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .async_reset_n(preset_n),
    .caught_n(apb_reset_caught_n),
    .reset_n(apb_reset_n)
  );

  // The APB domain's reset as the core sees it. The first synchronizer follows
  // the APB synchronizer's catch flop, low from the pin's fall until the second
  // pclk edge after its rise, and the second follows the APB domain's reset,
  // low from the second pclk edge after the fall. The two overlap for any
  // pulse, so together they cover the fall up to the end of the APB reset.
  mxu_reset_sync u_apb_pin_reset_sync (
    .clk(clk),
    .async_reset_n(apb_reset_caught_n),
    .caught_n(),
    .reset_n(apb_pin_reset_n)
  );

  mxu_reset_sync u_apb_domain_reset_sync (
    .clk(clk),
    .async_reset_n(apb_reset_n),
    .caught_n(),
    .reset_n(apb_domain_reset_n)
  );

  // stall, array enable and root gate
  assign slots_valid = track_valid || normalize_valid;

  mxu_array_ctrl u_array_ctrl (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .res_ready(res_ready),
    .pass_active(pass_active),
    .slots_valid(slots_valid),
    .copy_enable(copy_enable),
    .a_nonempty(a_nonempty),
    .b_nonempty(b_nonempty),
    .stall(stall),
    .reset_active(reset_active),
    .array_enable(array_enable),
    .array_clk(array_clk)
  );

  // operand streams
  assign opa_ready = core_reset_n && copy_valid && !stall && !a_full;
  assign opb_ready = core_reset_n && copy_valid && !stall && !b_full;
  assign a_push = opa_valid && opa_ready;
  assign b_push = opb_valid && opb_ready;
  assign skid_pop = array_enable && update;

  mxu_skid #(
    .WIDTH(A_BITS)
  ) u_skid_a (
    .clk(clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push(a_push),
    .push_data(opa_data),
    .pop(skid_pop),
    .head_data(a_beat),
    .nonempty(a_nonempty),
    .full(a_full)
  );

  mxu_skid #(
    .WIDTH(B_BITS)
  ) u_skid_b (
    .clk(clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push(b_push),
    .push_data(opb_data),
    .pop(skid_pop),
    .head_data(b_beat),
    .nonempty(b_nonempty),
    .full(b_full)
  );

  // stage I
  mxu_issue u_issue (
    .clk(array_clk),
    .reset_n(core_reset_n),
    .a_beat(a_beat),
    .b_beat(b_beat),
    .a_nonempty(a_nonempty),
    .b_nonempty(b_nonempty),
    .copy_enable(copy_enable),
    .copy_pass_len(copy_pass_len),
    .update(update),
    .pass_active(pass_active),
    .tile_reset_n(issue_tile_reset_n),
    .upd_valid(issue_upd_valid),
    .upd_shift(issue_upd_shift),
    .a_mant(issue_a_mant),
    .b_mant(issue_b_mant),
    .drain_valid(issue_drain_valid),
    .drain_row(issue_drain_row),
    .drain_exp(issue_drain_exp)
  );

  // stage D
  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_dist_a
    mxu_dist_a #(
      .TILE_ROW(row)
    ) u_dist_a (
      .clk(array_clk),
      .reset_n(core_reset_n),
      .issue_tile_reset_n(issue_tile_reset_n),
      .upd_valid(issue_upd_valid),
      .upd_shift(issue_upd_shift[2*SHIFT_BITS*row +: 2*SHIFT_BITS]),
      .a_mant(issue_a_mant[TILE_A_BITS*row +: TILE_A_BITS]),
      .drain_valid(issue_drain_valid),
      .drain_row(issue_drain_row),
      .tile_reset_n(tile_reset_n[row]),
      .tile_upd_valid(tile_upd_valid[row]),
      .tile_upd_shift(tile_upd_shift[row]),
      .tile_a_mant(tile_a_mant[row]),
      .tile_drain_valid(tile_drain_valid[row]),
      .tile_drain_row(tile_drain_row[row])
    );
  end

  for (genvar column = 0; column < TILE_COLS; column++) begin : gen_dist_b
    mxu_dist_b u_dist_b (
      .clk(array_clk),
      .b_mant(issue_b_mant[TILE_B_BITS*column +: TILE_B_BITS]),
      .tile_b_mant(tile_b_mant[column])
    );
  end

  // scan chains through the tiles
  // The 64 tile chains are divided in order among chains 0 to 14, four or
  // five to a chain. Chain 15 holds only pclk registers, so it passes no tile.
  localparam int TILE_CHAINS = TILE_ROWS * TILE_COLS * TILE_SCAN_CHAINS;
  localparam int CLK_CHAINS = SCAN_CHAINS - 1;

  logic [TILE_CHAINS-1:0] tile_scan_in;
  logic [TILE_CHAINS-1:0] tile_scan_out;

  for (genvar chain = 0; chain < CLK_CHAINS; chain++) begin : gen_chain
    localparam int FIRST = TILE_CHAINS * chain / CLK_CHAINS;
    localparam int LAST = TILE_CHAINS * (chain + 1) / CLK_CHAINS - 1;

    assign tile_scan_in[FIRST] = scan_in[chain];
    for (genvar link = FIRST + 1; link <= LAST; link++) begin : gen_link
      assign tile_scan_in[link] = tile_scan_out[link-1];
    end
    assign scan_out[chain] = tile_scan_out[LAST];
  end

  assign scan_out[SCAN_CHAINS-1] = 1'b0;

  // tiles
  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_row
    for (genvar column = 0; column < TILE_COLS; column++) begin : gen_col
      localparam int BASE = TILE_SCAN_CHAINS * (TILE_COLS * row + column);

      mxu_tile u_tile (
        .clk(array_clk),
        .rst_n(tile_reset_n[row]),
        .upd_valid(tile_upd_valid[row]),
        .upd_shift(tile_upd_shift[row]),
        .a_mant(tile_a_mant[row]),
        .b_mant(tile_b_mant[column]),
        .drain_valid(tile_drain_valid[row]),
        .drain_row(tile_drain_row[row]),
        .out_valid(tile_out_valid[column][row]),
        .out_mant(tile_out_mant[column][row]),
        .out_lsc(tile_out_lsc[column][row]),
        .out_sat(tile_out_sat[column][row]),
        .scan_en(scan_en),
        .scan_in(tile_scan_in[BASE +: TILE_SCAN_CHAINS]),
        .scan_out(tile_scan_out[BASE +: TILE_SCAN_CHAINS])
      );
    end
  end

  // drain slot track
  mxu_drain_track u_drain_track (
    .clk(array_clk),
    .reset_n(core_reset_n),
    .issue_valid(issue_drain_valid),
    .issue_row(issue_drain_row),
    .issue_exp(issue_drain_exp),
    .select_valid(select_valid),
    .select_tile_row(select_tile_row),
    .held_valid(held_valid),
    .held_row(held_row),
    .held_exp(held_exp),
    .any_valid(track_valid)
  );

  // The row checks wait for the first reset, because before it every
  // register holds whatever it powered up with.
  logic check_armed;
  initial check_armed = 1'b0;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      check_armed <= 1'b1;
    end
  end

  // R2
  for (genvar column = 0; column < TILE_COLS; column++) begin : gen_lane
    mxu_drain_select u_drain_select (
      .clk(array_clk),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .select_valid(select_valid),
      .select_tile_row(select_tile_row),
      .out_mant(tile_out_mant[column]),
      .out_lsc(tile_out_lsc[column]),
      .out_sat(tile_out_sat[column]),
      .lane_mant(lane_mant[column]),
      .lane_lsc(lane_lsc[column]),
      .lane_sat(lane_sat[column])
    );

    // the tile must present the row that the track expects
    always @(posedge array_clk) begin
      if (core_reset_n && check_armed && select_valid) begin
        assert (tile_out_valid[column][select_tile_row]);
      end
    end
  end

  // R3a and R3b
  mxu_normalize u_normalize (
    .clk(array_clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .held_valid(held_valid),
    .held_row(held_row),
    .held_exp(held_exp),
    .lane_mant(lane_mant),
    .lane_lsc(lane_lsc),
    .lane_sat(lane_sat),
    .any_valid(normalize_valid),
    .row_valid(row_valid),
    .row_data(row_data),
    .row_sat(row_sat),
    .row_last(row_last)
  );

  // R4
  assign fifo_push = array_enable && row_valid;

  mxu_out_fifo u_out_fifo (
    .clk(clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push(fifo_push),
    .push_data(row_data),
    .push_sat(row_sat),
    .push_last(row_last),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .delivered(delivered),
    .delivered_sat(delivered_sat),
    .delivered_last(delivered_last),
    .nonempty(fifo_nonempty)
  );

  // configuration crossing and status
  mxu_cfg_copy u_cfg_copy (
    .clk(clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .apb_pin_reset_n(apb_pin_reset_n),
    .apb_domain_reset_n(apb_domain_reset_n),
    .request(request),
    .hold_enable(hold_enable),
    .hold_pass_len(hold_pass_len),
    .hold_sat_clear(hold_sat_clear),
    .acknowledge(acknowledge),
    .copy_valid(copy_valid),
    .copy_enable(copy_enable),
    .copy_pass_len(copy_pass_len),
    .sat_clear(sat_clear)
  );

  mxu_status u_status (
    .clk(clk),
    .reset_n(core_reset_n),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .busy_next(pass_active || slots_valid || fifo_nonempty),
    .delivered(delivered),
    .delivered_sat(delivered_sat),
    .delivered_last(delivered_last),
    .sat_clear(sat_clear),
    .busy(busy),
    .sat(sat),
    .passes_gray(passes_gray)
  );

  assign apb_pready = apb_reset_n;

  mxu_apb_regs u_apb_regs (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pslverr(apb_pslverr),
    .acknowledge(acknowledge),
    .copy_valid(copy_valid),
    .busy(busy),
    .sat(sat),
    .passes_gray(passes_gray),
    .request(request),
    .hold_enable(hold_enable),
    .hold_pass_len(hold_pass_len),
    .hold_sat_clear(hold_sat_clear)
  );

endmodule
