// Activity of rodna_mxu for the power check, idle or under the sustained workload

`timescale 1ns/1ps

module power_tb;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.01725;
  localparam real PCLK_PERIOD = 10.0;
  localparam int MAX_BEATS = 4096;
  localparam int B_WORD = (B_BITS + 3) / 4 * 4;
  localparam int SETTLE_CLKS = 100;
  localparam int PASS_CLKS = 72;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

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

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(PCLK_PERIOD / 4);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Run options
  string window;
  string cases;
  string vcd;
  string bounds_file;
  int window_clks;

  logic [A_BITS-1:0] a_mem [MAX_BEATS];
  logic [B_WORD-1:0] b_mem [MAX_BEATS];
  int beats;

  // Operand streams
  // Both streams offer a beat in every cycle and advance on each transfer.
  // The beats repeat once the case's list ends.
  bit streaming = 1'b0;
  int a_next = 0;
  int b_next = 0;
  int rows = 0;
  int beats_taken = 0;

  always @(posedge clk) begin
    if (opa_valid === 1'b1 && opa_ready === 1'b1) beats_taken <= beats_taken + 1;
    if (opa_valid === 1'b1 && opa_ready === 1'b1) a_next <= (a_next + 1) % beats;
    if (opb_valid === 1'b1 && opb_ready === 1'b1) b_next <= (b_next + 1) % beats;
    if (res_valid === 1'b1) rows <= rows + 1;
  end

  always @(negedge clk) begin
    opa_valid <= streaming;
    opb_valid <= streaming;
    opa_data <= a_mem[a_next];
    opb_data <= b_mem[b_next][B_BITS-1:0];
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(posedge pclk); while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic configure();
    logic [31:0] status;
    int reads;
    apb_access(1'b1, ADDR_PASS_LEN, 32'd64, status);
    apb_access(1'b1, ADDR_CTRL, 32'h1, status);
    reads = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, status);
      reads++;
    end while (status[2] !== 1'b0 && reads < 100);
    if (status[2] !== 1'b0) $fatal(1, "power: STATUS.SYNC stayed 1");
  endtask

  // The dump covers exactly the window, and its bounds go to a file in
  // picoseconds, so that the power analysis reads no other part.
  task automatic record(int clks);
    int bounds;
    longint first;
    int first_rows;
    int first_beats;
    @(posedge clk);
    first_rows = rows;
    first_beats = beats_taken;
    first = longint'($realtime * 1000.0);
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpvars(1, dut.\gen_row[0].gen_col[0].u_tile );
    $dumpvars(1, dut.\gen_row[0].gen_col[1].u_tile );
    $dumpvars(1, dut.\gen_row[0].gen_col[2].u_tile );
    $dumpvars(1, dut.\gen_row[0].gen_col[3].u_tile );
    $dumpvars(1, dut.\gen_row[1].gen_col[0].u_tile );
    $dumpvars(1, dut.\gen_row[1].gen_col[1].u_tile );
    $dumpvars(1, dut.\gen_row[1].gen_col[2].u_tile );
    $dumpvars(1, dut.\gen_row[1].gen_col[3].u_tile );
    $dumpvars(1, dut.\gen_row[2].gen_col[0].u_tile );
    $dumpvars(1, dut.\gen_row[2].gen_col[1].u_tile );
    $dumpvars(1, dut.\gen_row[2].gen_col[2].u_tile );
    $dumpvars(1, dut.\gen_row[2].gen_col[3].u_tile );
    $dumpvars(1, dut.\gen_row[3].gen_col[0].u_tile );
    $dumpvars(1, dut.\gen_row[3].gen_col[1].u_tile );
    $dumpvars(1, dut.\gen_row[3].gen_col[2].u_tile );
    $dumpvars(1, dut.\gen_row[3].gen_col[3].u_tile );
    repeat (clks) @(posedge clk);
    $dumpflush;
    bounds = $fopen(bounds_file, "w");
    $fdisplay(bounds, "%0d %0d", first, longint'($realtime * 1000.0));
    $fclose(bounds);
    $display("power: %s window of %0d clk cycles, %0d rows and %0d beats in it", window, clks,
             rows - first_rows, beats_taken - first_beats);
  endtask

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("cases=%s", cases)
        || !$value$plusargs("vcd=%s", vcd) || !$value$plusargs("bounds=%s", bounds_file)
        || !$value$plusargs("clks=%d", window_clks)) begin
      $fatal(1, "power: +window, +cases, +vcd, +bounds and +clks are needed");
    end
    if (window != "idle" && window != "full") $fatal(1, "power: window %s is neither idle nor full", window);
    for (int i = 0; i < MAX_BEATS; i++) a_mem[i] = 'x;
    $readmemh({cases, "/a.hex"}, a_mem);
    $readmemh({cases, "/b.hex"}, b_mem);
    beats = 0;
    while (beats < MAX_BEATS && !$isunknown(a_mem[beats])) beats++;
    if (beats < 64) $fatal(1, "power: %0d beats in %s", beats, cases);

    // Reset, then the workload's configuration
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    preset_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    configure();

    // Idle is the configured unit with no beat offered. Full load starts
    // once rows flow, and runs whole passes.
    if (window == "full") begin
      streaming = 1'b1;
      while (rows == 0) @(posedge clk);
      repeat (PASS_CLKS) @(posedge clk);
    end else begin
      repeat (SETTLE_CLKS) @(posedge clk);
    end
    record(window_clks);
    $finish;
  end

endmodule
