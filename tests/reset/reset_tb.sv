// Four-state reset check of the control outputs of rodna_mxu

`timescale 1ns/1ps

module reset_tb;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.01725;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLKS = 8;
  localparam int SETTLE_EDGES = 4;
  localparam int WATCH_PCLKS = 100;

  // order A, both pins high at power-up and falling together
  localparam real A_PINS_FALL = 0.49;
  localparam real A_CORE_RELEASE = 1.05;
  localparam real A_APB_RELEASE = 60.0;

  // In order A both pins are high from time 0, with no event at time 0.
  bit order_a = $test$plusargs("order=A");

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = $test$plusargs("order=A") ? 1'b1 : 1'b0;
  logic preset_n = $test$plusargs("order=A") ? 1'b1 : 1'b0;

  wire opa_ready;
  wire opb_ready;
  wire res_valid;
  wire [RES_BITS-1:0] res_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [SCAN_CHAINS-1:0] scan_out;

  // Both operand streams and the APB bus stay idle, and the result sink is
  // always ready, so every output is decided by the reset state alone.
  rodna_mxu dut (
    .clk(clk),
    .rst_n(rst_n),
    .opa_valid(1'b0),
    .opa_data('0),
    .opa_ready(opa_ready),
    .opb_valid(1'b0),
    .opb_data('0),
    .opb_ready(opb_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(1'b1),
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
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

  // Unknown samples of each output
  int clk_samples = 0;
  int pclk_samples = 0;
  int unknown [string];
  realtime first_unknown [string];
  bit watch_ready = 1'b0;
  bit watch_valid = 1'b0;
  bit watch_apb = 1'b0;

  function automatic void note(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk) begin
    if (watch_ready) begin
      clk_samples++;
      note("opa_ready", opa_ready);
      note("opb_ready", opb_ready);
    end
    if (watch_valid) begin
      note("res_valid", res_valid);
    end
  end

  always @(negedge pclk) begin
    if (watch_apb) begin
      pclk_samples++;
      note("apb_pready", apb_pready);
      note("apb_pslverr", apb_pslverr);
      note("apb_prdata", apb_prdata);
    end
  end

  // Resets from time 0, clocks running. Watching starts a few edges of the
  // slower clock into the reset, which covers every output's reset path.
  task automatic reset_from_start();
    repeat (SETTLE_EDGES) @(posedge pclk);
    watch_ready = 1'b1;
    watch_valid = 1'b1;
    watch_apb = 1'b1;
    repeat (RESET_PCLKS - SETTLE_EDGES) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
  endtask

  // Order A. Each output is watched from the edge after which the interface
  // has it known, ready from the second clk edge, res_valid from the third
  // and the APB outputs from the second pclk edge.
  task automatic reset_after_power_up();
    fork
      begin
        #(A_PINS_FALL);
        rst_n = 1'b0;
        preset_n = 1'b0;
        #(A_CORE_RELEASE - A_PINS_FALL);
        rst_n = 1'b1;
        #(A_APB_RELEASE - A_CORE_RELEASE);
        preset_n = 1'b1;
      end
      begin
        @(negedge rst_n);
        repeat (2) @(posedge clk);
        @(negedge clk);
        watch_ready = 1'b1;
        @(negedge clk);
        watch_valid = 1'b1;
      end
      begin
        @(negedge preset_n);
        repeat (2) @(posedge pclk);
        @(negedge pclk);
        watch_apb = 1'b1;
      end
    join
  endtask

  initial begin
    if (order_a) reset_after_power_up();
    else reset_from_start();
    $display("reset: released at %0.3f ns", $realtime);
    repeat (WATCH_PCLKS) @(posedge pclk);
    @(negedge pclk);
    #1;

    $display("reset: %0d clk and %0d pclk samples", clk_samples, pclk_samples);
    foreach (unknown[name]) begin
      $display("reset: %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
    end
    $display("reset: %0d outputs unknown", unknown.num());
    $finish;
  end

endmodule
