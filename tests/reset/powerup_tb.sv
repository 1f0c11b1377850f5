// Power-up of rodna_mxu with the APB side ready to send a stale configuration

`timescale 1ns/1ps

module powerup_tb;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.01725;
  localparam real PCLK_PERIOD = 10.0;
  localparam real PCLK_FIRST_RISE = 9.2;
  localparam real PINS_FALL = 0.49;
  localparam real IDLE_WATCH = 600.0;
  localparam real ROW_WAIT = 300.0;
  localparam real AFTER_ROWS = 100.0;
  localparam real TIME_LIMIT = 4000.0;

  // order A, both pins falling together and rst_n released first
  localparam real A_CORE_RELEASE = 1.05;
  localparam real A_APB_RELEASE = 60.0;

  // order B, a short core reset and the APB reset long after it
  localparam real B_CORE_RELEASE = 5.0;
  localparam real B_APB_FALL = 80.0;
  localparam real B_APB_RELEASE = 140.0;

  // order C, clk stopped through the APB reset and started with rst_n low
  localparam real C_APB_RELEASE = 60.0;
  localparam real C_CLK_START = 100.0;
  localparam real C_CORE_RELEASE = 110.0;

  // order D, rst_n released first, then a preset_n pulse 1 ns after the pclk
  // edge at 79.2 ns that ends before the APB domain's reset acts
  localparam real D_CORE_RELEASE = 5.0;
  localparam real D_APB_FALL = 80.2;
  localparam real D_APB_RELEASE = 83.2;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PASS_LEN = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;

  localparam int SKID_DEPTH = 4;
  localparam int PASS_LEN_RESET = 64;
  localparam int NEW_PASS_LEN = 5;
  localparam int PASS_ROWS = 8;
  localparam int APB_WAIT_PCLKS = 16;
  localparam int SYNC_READS = 20;
  localparam int PASSES_READS = 10;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;

  logic opa_valid = 1'b0;
  logic [A_BITS-1:0] opa_data = '0;
  wire opa_ready;
  logic opb_valid = 1'b0;
  logic [B_BITS-1:0] opb_data = '0;
  wire opb_ready;
  wire res_valid;
  wire [RES_BITS-1:0] res_data;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  rodna_mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .opa_valid(opa_valid),
    .opa_data(opa_data),
    .opa_ready(opa_ready),
    .opb_valid(opb_valid),
    .opb_data(opb_data),
    .opb_ready(opb_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  bit clk_running = 1'b0;

  always begin
    wait (clk_running);
    #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #(PCLK_FIRST_RISE - PCLK_PERIOD / 2);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // checks
  int checks = 0;
  int failed = 0;

  function automatic void check(bit good, string reason);
    checks++;
    if (!good) begin
      failed++;
      $display("powerup: FAIL at %0.3f ns: %s", $realtime, reason);
    end
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // Power-up state and pins. The APB side's reset synchronizer starts
  // released and a transfer of the held values starts at the first pclk
  // edge. Every other register stays unknown. A netlist run
  // (POWERUP_NETLIST) sets the same registers, the core side's too, from
  // powerup_state.svh, which names their cells in a copy of the netlist.
  string order;
  int power_up_pass_len;
  bit both_asserted = 1'b0;
  bit pins_released = 1'b0;
  int offer_edge = 3;

  initial begin
    if (!$value$plusargs("order=%s", order)) order = "A";
    if (!$value$plusargs("pass_len=%d", power_up_pass_len)) power_up_pass_len = 10;
    if (order == "C" || order == "D") offer_edge = 4;
    clk_running = order != "C";

`ifdef POWERUP_NETLIST
    `include "powerup_state.svh"
`else
    force dut.u_apb_reset_sync.first_stage = 1'b1;
    force dut.u_apb_reset_sync.caught_n = 1'b1;
    force dut.u_apb_reset_sync.assert_stage = 1'b1;
    force dut.u_apb_reset_sync.reset_n = 1'b1;
    force dut.u_apb_regs.ctrl_enable = 1'b1;
    force dut.u_apb_regs.pass_len = 7'(power_up_pass_len);
    force dut.u_apb_regs.dirty = 1'b1;
    force dut.u_apb_regs.sat_clear_pending = 1'b0;
    force dut.u_apb_regs.request = 1'b0;
    force dut.u_apb_regs.hold_enable = 1'b1;
    force dut.u_apb_regs.hold_pass_len = 7'(power_up_pass_len);
    force dut.u_apb_regs.hold_sat_clear = 1'b0;
    force dut.u_apb_regs.u_acknowledge_sync.first_stage = 1'b0;
    force dut.u_apb_regs.u_acknowledge_sync.sync_out = 1'b0;
    force dut.u_apb_regs.u_copy_valid_sync.first_stage = 1'b0;
    force dut.u_apb_regs.u_copy_valid_sync.sync_out = 1'b0;
    force dut.u_apb_regs.u_busy_sync.first_stage = 1'b0;
    force dut.u_apb_regs.u_busy_sync.sync_out = 1'b0;
    force dut.u_apb_regs.u_sat_sync.first_stage = 1'b0;
    force dut.u_apb_regs.u_sat_sync.sync_out = 1'b0;
    force dut.u_apb_regs.u_passes_sync.first_stage = '0;
    force dut.u_apb_regs.u_passes_sync.sync_out = '0;

    release dut.u_apb_reset_sync.first_stage;
    release dut.u_apb_reset_sync.caught_n;
    release dut.u_apb_reset_sync.assert_stage;
    release dut.u_apb_reset_sync.reset_n;
    release dut.u_apb_regs.ctrl_enable;
    release dut.u_apb_regs.pass_len;
    release dut.u_apb_regs.dirty;
    release dut.u_apb_regs.sat_clear_pending;
    release dut.u_apb_regs.request;
    release dut.u_apb_regs.hold_enable;
    release dut.u_apb_regs.hold_pass_len;
    release dut.u_apb_regs.hold_sat_clear;
    release dut.u_apb_regs.u_acknowledge_sync.first_stage;
    release dut.u_apb_regs.u_acknowledge_sync.sync_out;
    release dut.u_apb_regs.u_copy_valid_sync.first_stage;
    release dut.u_apb_regs.u_copy_valid_sync.sync_out;
    release dut.u_apb_regs.u_busy_sync.first_stage;
    release dut.u_apb_regs.u_busy_sync.sync_out;
    release dut.u_apb_regs.u_sat_sync.first_stage;
    release dut.u_apb_regs.u_sat_sync.sync_out;
    release dut.u_apb_regs.u_passes_sync.first_stage;
    release dut.u_apb_regs.u_passes_sync.sync_out;
`endif

    wait_until(PINS_FALL);
    case (order)
      "B": begin
        rst_n = 1'b0;
        wait_until(B_CORE_RELEASE);
        rst_n = 1'b1;
        wait_until(B_APB_FALL);
        preset_n = 1'b0;
        both_asserted = 1'b1;
        wait_until(B_APB_RELEASE);
        preset_n = 1'b1;
      end
      "C": begin
        preset_n = 1'b0;
        wait_until(C_APB_RELEASE);
        preset_n = 1'b1;
        wait_until(C_CLK_START);
        clk_running = 1'b1;
        rst_n = 1'b0;
        both_asserted = 1'b1;
        wait_until(C_CORE_RELEASE);
        rst_n = 1'b1;
      end
      "D": begin
        rst_n = 1'b0;
        wait_until(D_CORE_RELEASE);
        rst_n = 1'b1;
        wait_until(D_APB_FALL);
        preset_n = 1'b0;
        both_asserted = 1'b1;
        wait_until(D_APB_RELEASE);
        preset_n = 1'b1;
      end
      default: begin
        rst_n = 1'b0;
        preset_n = 1'b0;
        both_asserted = 1'b1;
        wait_until(A_CORE_RELEASE);
        rst_n = 1'b1;
        wait_until(A_APB_RELEASE);
        preset_n = 1'b1;
      end
    endcase
    pins_released = 1'b1;
  end

  // Core side at power-up, the APB reset released
`ifndef POWERUP_NETLIST
  initial begin
    force dut.u_apb_pin_reset_sync.first_stage = 1'b1;
    force dut.u_apb_pin_reset_sync.caught_n = 1'b1;
    force dut.u_apb_pin_reset_sync.assert_stage = 1'b1;
    force dut.u_apb_pin_reset_sync.reset_n = 1'b1;
    force dut.u_apb_domain_reset_sync.first_stage = 1'b1;
    force dut.u_apb_domain_reset_sync.caught_n = 1'b1;
    force dut.u_apb_domain_reset_sync.assert_stage = 1'b1;
    force dut.u_apb_domain_reset_sync.reset_n = 1'b1;

    // The acknowledge and copy flag start at 0. In order C the core is not
    // clocked before the APB reset ends, and their X would leave the APB
    // side's start unknown for good in a four-state netlist run, where real
    // flops hold 0 or 1.
    force dut.u_cfg_copy.acknowledge = 1'b0;
    force dut.u_cfg_copy.copy_valid = 1'b0;

    release dut.u_apb_pin_reset_sync.first_stage;
    release dut.u_apb_pin_reset_sync.caught_n;
    release dut.u_apb_pin_reset_sync.assert_stage;
    release dut.u_apb_pin_reset_sync.reset_n;
    release dut.u_apb_domain_reset_sync.first_stage;
    release dut.u_apb_domain_reset_sync.caught_n;
    release dut.u_apb_domain_reset_sync.assert_stage;
    release dut.u_apb_domain_reset_sync.reset_n;
    release dut.u_cfg_copy.acknowledge;
    release dut.u_cfg_copy.copy_valid;
  end
`endif

  // Operand beats. Orders C and D offer the first one at the fourth clk edge
  // after both pins have been low, the earliest the chip allows. Orders A and
  // B offer it one edge earlier than that, where the design still holds.
  bit offering = 1'b0;
  int beat_limit = 1 << 30;
  int a_accepted = 0;
  int b_accepted = 0;
  logic [511:0] noise;

  initial begin
    wait (both_asserted);
    repeat (offer_edge - 1) @(posedge clk);
    offering = 1'b1;
  end

  function automatic logic [511:0] random_bits();
    logic [511:0] bits;
    for (int word = 0; word < 16; word++) bits[32 * word +: 32] = $urandom();
    return bits;
  endfunction

  always @(negedge clk) begin
    opa_valid = offering && a_accepted < beat_limit;
    opb_valid = offering && b_accepted < beat_limit;
    noise = random_bits();
    opa_data = noise[A_BITS-1:0];
    noise = random_bits();
    opb_data = noise[B_BITS-1:0];
  end

  // Results. res_valid is known from the third clk edge after rst_n falls.
  bit watching = 1'b0;
  int rows = 0;
  int early_rows = 0;
  realtime first_row = 0;
  int a_ready_edges = 0;
  int b_ready_edges = 0;
  int unknown_samples = 0;
  realtime first_unknown = 0;
  string unknown_name = "";

  initial begin
    @(negedge rst_n);
    repeat (3) @(posedge clk);
    @(negedge clk);
    watching = 1'b1;
  end

  function automatic void note_unknown(string name);
    if (unknown_samples == 0) begin
      first_unknown = $realtime;
      unknown_name = name;
    end
    unknown_samples++;
  endfunction

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(res_valid)) begin
        note_unknown("res_valid");
      end else if (res_valid) begin
        if (rows == 0) first_row = $realtime;
        if (a_accepted < NEW_PASS_LEN || b_accepted < NEW_PASS_LEN) early_rows++;
        rows++;
      end
    end
    if (pins_released) begin
      if (opa_ready === 1'b1) a_ready_edges++;
      if (opb_ready === 1'b1) b_ready_edges++;
    end
    if (opa_valid) begin
      if ($isunknown(opa_ready)) note_unknown("opa_ready");
      else if (opa_ready) a_accepted++;
    end
    if (opb_valid) begin
      if ($isunknown(opb_ready)) note_unknown("opb_ready");
      else if (opb_ready) b_accepted++;
    end
  end

  // APB master, driving on the falling edge of pclk
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit good);
    bit ended = 1'b0;
    bit error = 1'b1;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    read_data = 'x;
    for (int cycle = 0; cycle < APB_WAIT_PCLKS && !ended; cycle++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        ended = 1'b1;
        error = apb_pslverr !== 1'b0;
        read_data = apb_prdata;
      end
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    good = ended && !error;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit good);
    apb_access(1'b0, address, '0, value, good);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit good);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored, good);
  endtask

  // run
  initial begin
    logic [31:0] value;
    logic [31:0] ctrl_value;
    logic [31:0] pass_len_value;
    logic [31:0] status_value;
    bit good;
    bit ctrl_good;
    bit pass_len_good;
    bit status_good;
    bit synced;
    bit counted;
    int held_a;
    int held_b;
    int held_rows;
    int passes;

    wait (pins_released);
    #(IDLE_WATCH);

    // nothing runs before software enables the unit
    apb_read(CTRL, ctrl_value, ctrl_good);
    apb_read(PASS_LEN, pass_len_value, pass_len_good);
    apb_read(STATUS, status_value, status_good);
    held_a = a_accepted;
    held_b = b_accepted;
    held_rows = rows;
    check(held_a <= SKID_DEPTH, $sformatf("%0d A beats accepted while CTRL reads 0", held_a));
    check(held_b <= SKID_DEPTH, $sformatf("%0d B beats accepted while CTRL reads 0", held_b));
    check(held_rows == 0, $sformatf("%0d rows left while CTRL reads 0, the first at %0.3f ns", held_rows, first_row));
    check(ctrl_good && ctrl_value === 32'd0, $sformatf("CTRL reads %h (ended without error %0d)", ctrl_value, ctrl_good));
    check(pass_len_good && pass_len_value === 32'(PASS_LEN_RESET),
          $sformatf("PASS_LEN reads %0d (ended without error %0d)", pass_len_value, pass_len_good));
    check(status_good && status_value[0] === 1'b0,
          $sformatf("STATUS reads %h with BUSY not 0 (ended without error %0d)", status_value, status_good));

    // first pass after enabling
    beat_limit = NEW_PASS_LEN;
    apb_write(PASS_LEN, NEW_PASS_LEN, good);
    check(good, "the write of PASS_LEN did not end without error");
    apb_write(CTRL, 32'd1, good);
    check(good, "the write of CTRL did not end without error");

    synced = 1'b0;
    for (int read = 0; read < SYNC_READS && !synced; read++) begin
      apb_read(STATUS, value, good);
      synced = good && value[2] === 1'b0;
    end
    check(synced, "STATUS.SYNC did not return to 0");

    fork
      wait (rows >= PASS_ROWS);
      #(ROW_WAIT);
    join_any
    disable fork;
    #(AFTER_ROWS);
    check(a_accepted == NEW_PASS_LEN && b_accepted == NEW_PASS_LEN,
          $sformatf("%0d A and %0d B beats accepted in all, expected %0d of each", a_accepted, b_accepted, NEW_PASS_LEN));
    check(early_rows == 0, $sformatf("%0d rows left before the fifth pair, the first at %0.3f ns", early_rows, first_row));
    check(rows == PASS_ROWS, $sformatf("%0d rows delivered, expected %0d", rows, PASS_ROWS));

    counted = 1'b0;
    passes = -1;
    for (int read = 0; read < PASSES_READS && !counted; read++) begin
      apb_read(STATUS, value, good);
      if (good && !$isunknown(value[31:16])) passes = value[31:16];
      counted = passes == 1;
    end
    check(counted, $sformatf("STATUS.PASSES reads %0d, expected 1", passes));
    check(a_ready_edges > 0 && b_ready_edges > 0,
          $sformatf("opa_ready high at %0d and opb_ready high at %0d clk edges after both pins rose",
                    a_ready_edges, b_ready_edges));
    check(unknown_samples == 0,
          $sformatf("%0d unknown samples of ready or res_valid, the first of %s at %0.3f ns",
                    unknown_samples, unknown_name, first_unknown));

    $display("powerup: order %s, power-up PASS_LEN %0d: %0d A and %0d B beats held and %0d rows while disabled, then %0d A and %0d B beats, %0d rows and %0d passes",
             order, power_up_pass_len, held_a, held_b, held_rows, a_accepted, b_accepted, rows, passes);
    $display("powerup: %0d checks, %0d failed", checks, failed);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("powerup: FAIL at %0.3f ns: the run did not reach its end", $realtime);
    $display("powerup: %0d checks, %0d failed", checks, failed + 1);
    $finish;
  end

endmodule
