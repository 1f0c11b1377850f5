// Scan shift of a netlist, with a pattern driven into every chain and the outputs recorded

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam int MAX_CYCLES = 16384;
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int cycles;
  string pattern_file;
  string out_file;
  int out;

`ifdef SCAN_TOP
  rodna_mxu dut (
    .clk(clk),
    .rst_n(1'b0),
    .opa_valid(1'b0),
    .opa_data('0),
    .opa_ready(),
    .opb_valid(1'b0),
    .opb_data('0),
    .opb_ready(),
    .res_valid(),
    .res_data(),
    .res_ready(1'b0),
    .pclk(clk),
    .preset_n(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  mxu_tile dut (
    .clk(clk),
    .rst_n(1'b0),
    .upd_valid(1'b0),
    .upd_shift('0),
    .a_mant('0),
    .b_mant('0),
    .drain_valid(1'b0),
    .drain_row(1'b0),
    .out_valid(),
    .out_mant(),
    .out_lsc(),
    .out_sat(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Shift clock, 100 MHz, both domains together
  always #(HALF_PERIOD) clk = ~clk;

  // The output is recorded at each falling edge, before the next input bit
  // is applied, so line c holds the chains' outputs after c rising edges.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: +pattern, +out and +cycles are needed");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan: %0d cycles, at most %0d", cycles, MAX_CYCLES);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      $fdisplay(out, "%b", scan_out);
      scan_in = pattern[c];
    end
    $fclose(out);
    $display("scan: %0d chains shifted for %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
