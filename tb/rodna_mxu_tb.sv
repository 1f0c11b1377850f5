// Rodna-MXU top-level testbench

`timescale 1ns/1ps

module rodna_mxu_tb;

  import mxu_pkg::*;

  localparam int MAX_PASSES = 4096;
  localparam int MAX_BEATS = 65536;
  localparam int MAX_ROWS = 8 * MAX_PASSES;
  localparam int B_WORD = (B_BITS + 3) / 4 * 4;
  localparam int RES_WORD = (RES_BITS + 3) / 4 * 4;
  localparam int QUIET_LIMIT = 5000;
  localparam int STALL_LIMIT = 4;
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_PHASE = 2.7183;

  localparam int RES_ALWAYS = 0;
  localparam int RES_RANDOM = 1;
  localparam int RES_SINGLE = 2;
  localparam int RES_LONG = 3;
  localparam int RES_ALTERNATE = 4;
  localparam int RES_NEVER = 5;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic preset_n = 1'b1;

  // operand and result streams
  logic opa_valid = 1'b0;
  logic [A_BITS-1:0] opa_data = '0;
  logic opa_ready;
  logic opb_valid = 1'b0;
  logic [B_BITS-1:0] opb_data = '0;
  logic opb_ready;
  logic res_valid;
  logic [RES_BITS-1:0] res_data;
  logic res_ready = 1'b0;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // scan, held off
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .res_ready(res_ready),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  real clk_period = 1.01725;

  // vectors
  int pass_count = 0;
  int beat_count = 0;
  int pass_len [MAX_PASSES + 1];
  int pass_start [MAX_PASSES + 1];
  logic [7:0] len_file [MAX_PASSES + 1];
  logic [A_BITS-1:0] a_mem [MAX_BEATS];
  logic [B_WORD-1:0] b_mem [MAX_BEATS];
  logic [RES_WORD-1:0] res_mem [MAX_ROWS];
  logic [7:0] sat_mem [MAX_PASSES];

  // stream state
  int a_next = 0;
  int b_next = 0;
  int beat_limit = 0;
  int a_valid_pct = 100;
  int b_valid_pct = 100;
  int res_next = 0;
  int res_limit = 0;
  int res_mode = RES_ALWAYS;
  int res_pct = 100;
  int res_count = 0;
  bit res_phase = 1'b1;
  bit vary_traffic = 1'b0;

  // checking state
  int errors = 0;
  int row_mismatches = 0;
  longint cycle = 0;
  int quiet_cycles = 0;
  int passes_done = 0;
  bit sat_sticky = 1'b0;
  int stall_worst = 0;
  bit stall_reported = 1'b0;
  bit known_armed = 1'b0;
  bit finished = 1'b0;
  longint first_row_cycle [MAX_PASSES];
  real first_beat_ns = 0.0;
  bit first_beat_seen = 1'b0;
  real last_row_ns = 0.0;

  // first pass of the hold cases in the stalls run
  int hold_first = 0;

  // register state as written
  int reg_pass_len = PASS_MAX;
  bit reg_enable = 1'b0;

  // Own generators, one per process, so that every simulator and the gate-level runs,
  // which reseed $urandom, see the same stimulus for a given seed
  localparam int RNG_A = 0;
  localparam int RNG_B = 1;
  localparam int RNG_RES = 2;
  localparam int RNG_CTRL = 3;
  localparam int RNG_APB = 4;
  bit [31:0] rng_state [5];

  function automatic void rng_seed(int value);
    for (int stream = 0; stream < 5; stream++) begin
      rng_state[stream] = 32'h9E37_79B9 * (32'(value) * 8 + 32'(stream) + 1);
      if (rng_state[stream] == 0) begin
        rng_state[stream] = 32'h1;
      end
      repeat (4) void'(rng_next(stream));
    end
  endfunction

  function automatic bit [31:0] rng_next(int stream);
    bit [31:0] x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    rng_state[stream] = x;
    return x;
  endfunction

  function automatic int rng_range(int stream, int low, int high);
    return low + int'(rng_next(stream) % 32'(high - low + 1));
  endfunction

  // reporting
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 40) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // vector loading
  task automatic load_case(string name);
    string dir;
    int first;
    dir = {case_root, "/", name};
    first = pass_count;
    for (int i = first; i <= MAX_PASSES; i++) begin
      len_file[i] = 8'h00;
    end
    $readmemh({dir, "/pass.hex"}, len_file, first);
    while (pass_count < MAX_PASSES && !$isunknown(len_file[pass_count]) && len_file[pass_count] != 8'h00) begin
      pass_len[pass_count] = int'(len_file[pass_count]);
      pass_start[pass_count] = beat_count;
      if (pass_len[pass_count] > PASS_MAX) begin
        fail($sformatf("case %s: pass %0d has length %0d", name, pass_count - first, pass_len[pass_count]));
      end
      beat_count += pass_len[pass_count];
      pass_count++;
    end
    pass_start[pass_count] = beat_count;
    if (pass_count == first || beat_count > MAX_BEATS) begin
      fail($sformatf("case %s: no passes read or too many beats", name));
      finish_run();
    end
    $readmemh({dir, "/a.hex"}, a_mem, pass_start[first]);
    $readmemh({dir, "/b.hex"}, b_mem, pass_start[first]);
    $readmemh({dir, "/res.hex"}, res_mem, 8 * first);
    $readmemh({dir, "/sat.hex"}, sat_mem, first);
    $display("case %s: passes %0d to %0d, %0d beats", name, first, pass_count - 1, beat_count - pass_start[first]);
  endtask

  // clocks
  initial begin
    real edge_ns;
    edge_ns = 0.0;
    #0;
    forever begin
      edge_ns += clk_period / 2.0;
      #(edge_ns - $realtime);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_PHASE);
    forever begin
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
    end
  end

  // result row check
  function automatic void take_row(logic [RES_BITS-1:0] row);
    int pass;
    int index;
    logic [RES_BITS-1:0] want;
    int shown;
    quiet_cycles = 0;
    last_row_ns = $realtime;
    if (res_next >= res_limit) begin
      fail($sformatf("unexpected result row: next expected row index %0d, rows offered up to %0d", res_next, res_limit));
      res_next++;
      return;
    end
    pass = res_next / 8;
    index = res_next % 8;
    want = res_mem[res_next][RES_BITS-1:0];
    if (row !== want) begin
      row_mismatches++;
      if (row_mismatches <= 6) begin
        fail($sformatf("pass %0d row %0d mismatch: E %0d, expected %0d", pass, index, row[RES_BITS-1 -: 6], want[RES_BITS-1 -: 6]));
        shown = 0;
        for (int j = 0; j < COLS && shown < 4; j++) begin
          if (row[32*j +: 32] !== want[32*j +: 32]) begin
            $display("    element %0d: I %0d Q %0d, expected I %0d Q %0d", j, $signed(row[32*j +: 16]), $signed(row[32*j+16 +: 16]),
                     $signed(want[32*j +: 16]), $signed(want[32*j+16 +: 16]));
            shown++;
          end
        end
      end else begin
        errors++;
      end
    end
    if (index == 0) begin
      first_row_cycle[pass] = cycle;
    end
    if (index == 7) begin
      passes_done++;
    end
    if (sat_mem[pass][index]) begin
      sat_sticky = 1'b1;
    end
    res_next++;
  endfunction

  // Reset synchronizer models. Each has four flops in a line, and the pin clears
  // the first two at once, so the synchronized reset asserts at the second edge
  // after the pin falls and releases at the fourth edge after it rises. A model
  // is trusted once the first reset has reached the outputs, since the
  // design's flops start from any value.
  bit [3:0] core_sync = '0;
  bit [3:0] apb_sync = '0;
  bit core_model_valid = 1'b0;
  bit apb_model_valid = 1'b0;
  int core_fall_edges = 1000;
  int core_fall_pclk_edges = 1000;
  int apb_fall_edges = 1000;
  int apb_rise_edges = 1000;
  real core_fall_ns = 0.0;

  // Power-up. No transfer is offered or taken and no output is judged until the domain's
  // first reset has asserted, because every register starts from any value. res_ready waits
  // one edge more, since res_valid falls only when the logic takes the reset.
  bit core_reset_seen = 1'b0;
  bit core_reset_taken = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    core_sync[1:0] = 2'b00;
    core_fall_edges = 0;
    core_fall_pclk_edges = 0;
    core_fall_ns = $realtime;
  end

  always @(negedge preset_n) begin
    apb_sync[1:0] = 2'b00;
    apb_fall_edges = 0;
  end

  always @(posedge preset_n) begin
    apb_rise_edges = 0;
  end

  // Synchronous outputs
  // Ready and res_valid come from registers, so each change must come with a
  // rising edge of its clock. The window leaves room for the cell delays of a
  // gate-level run. A change at the moment a reset pin moves fails here.
  localparam real EDGE_WINDOW = 0.3;
  real clk_rise_ns = 0.0;
  real pclk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_ns = $realtime;
  end

  always @(opa_ready or opb_ready or res_valid) begin
    if (core_reset_seen && $realtime - clk_rise_ns > EDGE_WINDOW) begin
      fail($sformatf("opa_ready %b, opb_ready %b, res_valid %b changed %0.3f ns after the last rising clk edge",
                     opa_ready, opb_ready, res_valid, $realtime - clk_rise_ns));
    end
  end

  always @(apb_pready) begin
    if (apb_reset_seen && $realtime - pclk_rise_ns > EDGE_WINDOW) begin
      fail($sformatf("apb_pready %b changed %0.3f ns after the last rising pclk edge", apb_pready,
                     $realtime - pclk_rise_ns));
    end
  end

  // port monitor
  int core_release_edges = 1000;
  bit core_taken = 1'b0;
  real ready_return_ns = -1.0;
  logic [1:0] ready_after_fall [1:4];
  bit res_low = 1'b0;
  longint res_low_since = 0;
  bit res_low_reported = 1'b0;
  bit res_held = 1'b0;
  logic [RES_BITS-1:0] res_held_data;

  // source models: each moves only with a transfer or a restart
  int a_moved_to = 0;
  int b_moved_to = 0;
  bit a_held = 1'b0;
  bit b_held = 1'b0;
  logic [A_BITS-1:0] a_held_data;
  logic [B_BITS-1:0] b_held_data;
  int a_hold_run = 0;
  int b_hold_run = 0;
  int a_hold_worst = 0;
  int b_hold_worst = 0;

  always @(posedge clk) begin
    bit a_take;
    bit b_take;
    bit core_held;
    cycle++;
    quiet_cycles++;
    a_take = (opa_valid === 1'b1) && (opa_ready === 1'b1);
    b_take = (opb_valid === 1'b1) && (opb_ready === 1'b1);

    // core reset, as the synchronizer model has it before this edge
    core_held = !core_sync[3];
    if (core_fall_edges < 1000) begin
      core_fall_edges++;
    end
    if (core_fall_edges == 2) begin
      core_reset_seen = 1'b1;
    end
    if (core_fall_edges == 3) begin
      core_reset_taken = 1'b1;
    end
    if (core_fall_edges == 4) begin
      core_model_valid = 1'b1;
    end
    if (core_held) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end
    if (core_fall_edges <= 4) begin
      ready_after_fall[core_fall_edges] = {opa_ready, opb_ready};
      ready_return_ns = -1.0;
    end else if (ready_return_ns < 0.0 && opa_ready === 1'b1 && opb_ready === 1'b1) begin
      ready_return_ns = $realtime;
    end
    if (core_model_valid) begin
      if (core_held && (opa_ready !== 1'b0 || opb_ready !== 1'b0)) begin
        fail($sformatf("operand ready high with the core's reset asserted, clk edge %0d after rst_n fell", core_fall_edges));
      end
      if (core_release_edges == 1 && (opa_ready !== 1'b0 || opb_ready !== 1'b0)) begin
        fail("operand ready high at the first clk edge after the core's reset released");
      end
      if (core_taken && res_valid !== 1'b0) begin
        fail($sformatf("res_valid high at clk edge %0d after rst_n fell, after the core took its reset", core_fall_edges));
      end
      if (known_armed && core_release_edges > 4 && $isunknown({opa_ready, opb_ready, res_valid})) begin
        fail("operand ready or res_valid unknown");
      end
    end
    core_taken = core_held;
    core_sync = {core_sync[2:0], rst_n === 1'b1};

    // source models
    if (a_next != a_moved_to || b_next != b_moved_to) begin
      fail($sformatf("bench: a source moved to beat %0d/%0d without a transfer, expected %0d/%0d", a_next, b_next, a_moved_to,
                     b_moved_to));
    end
    if (a_held && opa_valid === 1'b1 && opa_data !== a_held_data) begin
      fail("bench: the A source changed a beat that it was holding");
    end
    if (b_held && opb_valid === 1'b1 && opb_data !== b_held_data) begin
      fail("bench: the B source changed a beat that it was holding");
    end
    if (a_take && opa_data !== a_mem[a_next]) begin
      fail($sformatf("bench: A beat %0d transferred with other data", a_next));
    end
    if (b_take && opb_data !== b_mem[b_next][B_BITS-1:0]) begin
      fail($sformatf("bench: B beat %0d transferred with other data", b_next));
    end
    a_held = (opa_valid === 1'b1) && !a_take;
    b_held = (opb_valid === 1'b1) && !b_take;
    a_held_data = opa_data;
    b_held_data = opb_data;
    a_hold_run = a_held ? a_hold_run + 1 : 0;
    b_hold_run = b_held ? b_hold_run + 1 : 0;
    a_hold_worst = (a_hold_run > a_hold_worst) ? a_hold_run : a_hold_worst;
    b_hold_worst = (b_hold_run > b_hold_worst) ? b_hold_run : b_hold_worst;

    // operand beats
    if (a_take) begin
      a_next++;
      quiet_cycles = 0;
    end
    if (b_take) begin
      b_next++;
      quiet_cycles = 0;
    end
    a_moved_to = a_next;
    b_moved_to = b_next;
    if ((a_take || b_take) && !first_beat_seen) begin
      first_beat_seen = 1'b1;
      first_beat_ns = $realtime;
    end

    // operand beats accepted while res_ready stays low
    if (rst_n === 1'b1 && res_ready === 1'b0) begin
      if (!res_low) begin
        res_low = 1'b1;
        res_low_since = cycle;
        res_low_reported = 1'b0;
      end
      if (cycle - res_low_since > STALL_LIMIT && (opa_ready !== 1'b0 || opb_ready !== 1'b0) && !res_low_reported) begin
        res_low_reported = 1'b1;
        fail($sformatf("operand ready still high %0d cycles after res_ready was seen low", cycle - res_low_since));
      end
      if ((a_take || b_take) && int'(cycle - res_low_since) > stall_worst) begin
        stall_worst = int'(cycle - res_low_since);
        if (stall_worst > STALL_LIMIT && !stall_reported) begin
          stall_reported = 1'b1;
          fail($sformatf("operand beat accepted %0d cycles after res_ready was seen low", stall_worst));
        end
      end
    end else begin
      res_low = 1'b0;
    end

    // result rows
    if (res_held && !core_held && res_valid === 1'b1 && res_data !== res_held_data) begin
      fail("res_data changed while res_valid was high and res_ready low");
    end
    res_held = core_reset_taken && !core_held && (res_valid === 1'b1) && (res_ready === 1'b0);
    res_held_data = res_data;
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      take_row(res_data);
    end

    if (quiet_cycles > QUIET_LIMIT) begin
      fail($sformatf("no operand beat or result row for %0d cycles (next row %0d, beats offered %0d/%0d of %0d)",
                     QUIET_LIMIT, res_next, a_next, b_next, beat_limit));
      finish_run();
    end
  end

  // result ready patterns, never waiting for res_valid
  function automatic logic next_res_ready();
    case (res_mode)
      RES_ALWAYS: return 1'b1;
      RES_NEVER: return 1'b0;
      RES_RANDOM: return rng_range(RNG_RES, 0, 99) < res_pct;
      RES_SINGLE: begin
        if (res_count == 0) begin
          res_count = rng_range(RNG_RES, 3, 24);
          return 1'b0;
        end
        res_count--;
        return 1'b1;
      end
      RES_LONG: begin
        if (res_count == 0) begin
          res_phase = !res_phase;
          res_count = res_phase ? rng_range(RNG_RES, 4, 40) : rng_range(RNG_RES, 8, 60);
        end
        res_count--;
        return res_phase;
      end
      RES_ALTERNATE: begin
        res_phase = !res_phase;
        return res_phase;
      end
      default: return 1'b1;
    endcase
  endfunction

  // operand and result drivers, away from the rising edge
  bit sources_restarted = 1'b0;

  always @(negedge clk) begin
    if (sources_restarted) begin
      sources_restarted = 1'b0;
      a_held = 1'b0;
      b_held = 1'b0;
    end
    if (core_reset_seen && a_next < beat_limit && rng_range(RNG_A, 0, 99) < a_valid_pct) begin
      opa_valid = 1'b1;
      opa_data = a_mem[a_next];
    end else begin
      opa_valid = 1'b0;
      opa_data = ~a_mem[a_next];
    end
    if (core_reset_seen && b_next < beat_limit && rng_range(RNG_B, 0, 99) < b_valid_pct) begin
      opb_valid = 1'b1;
      opb_data = b_mem[b_next][B_BITS-1:0];
    end else begin
      opb_valid = 1'b0;
      opb_data = ~b_mem[b_next][B_BITS-1:0];
    end
    res_ready = next_res_ready() && core_reset_taken;
  end

  // APB monitor
  // apb_pready follows the synchronized APB reset alone, so it is checked at
  // every edge against the model.
  int apb_access_edge = 0;
  int apb_access_core_edge = 0;

  always @(posedge pclk) begin
    if (apb_fall_edges < 1000) begin
      apb_fall_edges++;
    end
    if (apb_rise_edges < 1000) begin
      apb_rise_edges++;
    end
    if (core_fall_pclk_edges < 1000) begin
      core_fall_pclk_edges++;
    end
    if (apb_fall_edges == 2) begin
      apb_reset_seen = 1'b1;
    end
    if (apb_fall_edges == 3) begin
      apb_model_valid = 1'b1;
    end
    if (apb_model_valid && apb_pready !== apb_sync[3]) begin
      fail($sformatf("apb_pready %b at pclk edge %0d after preset_n fell and %0d after it rose, expected %b", apb_pready,
                     apb_fall_edges, apb_rise_edges, apb_sync[3]));
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      apb_access_edge = apb_rise_edges;
      apb_access_core_edge = core_fall_pclk_edges;
    end
    apb_sync = {apb_sync[2:0], preset_n === 1'b1};
  end

  // Clock gate enables
  // The checks read every gate's enable inside the design, so they are built
  // only on request (MXU_GATE_CHECKS) and only on RTL. Sign-off keeps the bench
  // out of the design, and its netlist and mutant builds flatten the names.
`ifdef MXU_GATE_CHECKS
  localparam int TILE_MACS = 2 * MAC_COLS;
  localparam int TILES = TILE_ROWS * TILE_COLS;

  // tile reset registers (issue and distribution), plus one cycle
  localparam int RESET_STRETCH = 3;

  longint root_checks = 0;
  longint tile_checks = 0;

  // synchronized core reset and stall flop, from the ports
  bit gate_reset_n = 1'b0;
  bit gate_ready_q = 1'b0;
  bit gate_stall = 1'b1;

  always @(posedge clk) begin
    if (!gate_reset_n) begin
      gate_ready_q <= 1'b0;
      gate_stall <= 1'b1;
    end else begin
      gate_ready_q <= res_ready === 1'b1;
      gate_stall <= !gate_ready_q;
    end
  end

  // slots of every tile, from its own ports
  wire [TILES-1:0] tile_armed;
  wire [TILE_ROWS-1:0] row_slots;

  for (genvar row = 0; row < TILE_ROWS; row++) begin : gen_gate_row
    for (genvar column = 0; column < TILE_COLS; column++) begin : gen_gate_col
      wire tile_clk = dut.gen_row[row].gen_col[column].u_tile.clk;
      wire tile_rst_n = dut.gen_row[row].gen_col[column].u_tile.rst_n;
      wire upd_valid = dut.gen_row[row].gen_col[column].u_tile.upd_valid;
      wire drain_valid = dut.gen_row[row].gen_col[column].u_tile.drain_valid;
      wire drain_row = dut.gen_row[row].gen_col[column].u_tile.drain_row;
      wire out_valid = dut.gen_row[row].gen_col[column].u_tile.out_valid;

      bit armed = 1'b0;
      bit t0_update = 1'b0;
      bit t1a_update = 1'b0;
      bit t1b_update = 1'b0;
      bit [1:0] t0_drain = '0;
      bit [1:0] t1a_drain = '0;
      bit [1:0] t1b_drain = '0;
      bit r1a_valid = 1'b0;
      bit r1b_valid = 1'b0;

      always @(posedge tile_clk) begin
        if (tile_rst_n === 1'b0) begin
          armed <= 1'b1;
          t0_update <= 1'b0;
          t1a_update <= 1'b0;
          t1b_update <= 1'b0;
          t0_drain <= '0;
          t1a_drain <= '0;
          t1b_drain <= '0;
          r1a_valid <= 1'b0;
          r1b_valid <= 1'b0;
        end else begin
          t0_update <= upd_valid === 1'b1;
          t1a_update <= t0_update;
          t1b_update <= t1a_update;
          t0_drain <= {drain_valid === 1'b1 && drain_row === 1'b1, drain_valid === 1'b1 && drain_row === 1'b0};
          t1a_drain <= t0_drain;
          t1b_drain <= t1a_drain;
          r1a_valid <= |t1b_drain;
          r1b_valid <= r1a_valid;
        end
      end

      assign tile_armed[TILE_COLS*row+column] = armed;

      // the row's slots, with its drained slots in R2, R3a and R3b behind the core reset
      if (column == 0) begin : gen_row_slots
        bit [2:0] lane = '0;

        always @(posedge tile_clk) begin
          if (!gate_reset_n) begin
            lane <= '0;
          end else begin
            lane <= {lane[1:0], r1b_valid};
          end
        end

        assign row_slots[row] = upd_valid === 1'b1 || t0_update || t1a_update || t1b_update || drain_valid === 1'b1
                                || t0_drain != '0 || t1a_drain != '0 || t1b_drain != '0 || r1a_valid || r1b_valid || lane != '0;
      end

      // enables as the gates see them
      logic [TILE_MACS-1:0] operand_seen;
      logic [TILE_MACS-1:0] product_seen;
      logic [TILE_MACS-1:0] sum_seen;
      logic [TILE_MACS-1:0] accumulate_seen;
      wire read_seen = dut.gen_row[row].gen_col[column].u_tile.u_read_gate.enable;
      wire output_seen = dut.gen_row[row].gen_col[column].u_tile.u_output_gate.enable;

      for (genvar local_row = 0; local_row < 2; local_row++) begin : gen_local_row
        for (genvar mac = 0; mac < MAC_COLS; mac++) begin : gen_mac
          localparam int CELL = MAC_COLS * local_row + mac;

          assign operand_seen[CELL] = dut.gen_row[row].gen_col[column].u_tile.g_row[local_row].g_col[mac].u_cmac.u_operand_gate.enable;
          assign product_seen[CELL] = dut.gen_row[row].gen_col[column].u_tile.g_row[local_row].g_col[mac].u_cmac.u_product_gate.enable;
          assign sum_seen[CELL] = dut.gen_row[row].gen_col[column].u_tile.g_row[local_row].g_col[mac].u_cmac.u_sum_gate.enable;
          assign accumulate_seen[CELL] = dut.gen_row[row].gen_col[column].u_tile.g_row[local_row].g_col[mac].u_cmac.u_accumulate_gate.enable;
        end
      end

      function automatic void check_cells(string gate, logic [TILE_MACS-1:0] seen, bit in_reset, bit work);
        for (int index = 0; index < TILE_MACS; index++) begin
          if (seen[index] !== (in_reset || work)) begin
            fail($sformatf("tile %0d,%0d MAC %0d,%0d %s gate enable %b, expected %b (rst_n %b, work %b)", row, column,
                           index / MAC_COLS, index % MAC_COLS, gate, seen[index], in_reset || work, !in_reset, work));
            return;
          end
        end
      endfunction

      function automatic void check_gate(string gate, logic seen, bit in_reset, bit work);
        if (seen !== (in_reset || work)) begin
          fail($sformatf("tile %0d,%0d %s gate enable %b, expected %b (rst_n %b, work %b)", row, column, gate, seen,
                         in_reset || work, !in_reset, work));
        end
      endfunction

      always @(negedge clk) begin
        bit in_reset;
        in_reset = tile_rst_n === 1'b0;
        if (scan_en === 1'b0 && (armed || in_reset)) begin
          tile_checks++;
          check_cells("operand", operand_seen, in_reset, upd_valid === 1'b1);
          check_cells("product", product_seen, in_reset, t0_update);
          check_cells("sum", sum_seen, in_reset, t1a_update);
          check_cells("accumulate", accumulate_seen, in_reset, t1b_update);
          check_gate("read", read_seen, in_reset, t1b_drain != '0);
          check_gate("output", output_seen, in_reset, r1a_valid);
          if (armed && out_valid !== r1b_valid) begin
            fail($sformatf("tile %0d,%0d out_valid %b, expected %b", row, column, out_valid, r1b_valid));
          end
        end
      end
    end
  end

  // Root gate. A pass still being issued, the issue stage's slots, the core's
  // copy of CTRL.ENABLE and the skid buffers' fill reach no port, so we read
  // pass_active, the issue registers' upd_valid and drain_valid, copy_enable
  // and each skid buffer's nonempty. Later slots come from the tile models.
  wire root_seen = dut.u_array_ctrl.u_root_gate.enable;
  wire issue_pass = dut.u_issue.pass_active;
  wire issue_update = dut.u_issue.upd_valid;
  wire issue_drain = dut.u_issue.drain_valid;
  wire core_enable = dut.u_cfg_copy.copy_enable;
  wire skid_a_beat = dut.u_skid_a.nonempty;
  wire skid_b_beat = dut.u_skid_b.nonempty;

  int release_cycles = 0;

  always @(negedge clk) begin
    bit reset_active;
    bit in_flight;
    bit wake;
    bit want;
    gate_reset_n = core_sync[3];
    if (!gate_reset_n) begin
      release_cycles = 0;
    end else if (release_cycles <= RESET_STRETCH) begin
      release_cycles++;
    end
    reset_active = !gate_reset_n || release_cycles <= RESET_STRETCH;
    if (scan_en === 1'b0 && core_model_valid && (reset_active || &tile_armed)) begin
      root_checks++;
      in_flight = issue_pass === 1'b1 || issue_update === 1'b1 || issue_drain === 1'b1 || row_slots != '0;
      wake = core_enable === 1'b1 && skid_a_beat === 1'b1 && skid_b_beat === 1'b1;
      want = reset_active || (!gate_stall && (in_flight || wake));
      if (root_seen !== want) begin
        fail($sformatf("root gate enable %b, expected %b (reset %b, stall %b, in flight %b, wake %b)", root_seen, want,
                       reset_active, gate_stall, in_flight, wake));
      end
    end
  end

  function automatic void announce_gate_checks();
    $display("gate enable checks on: every gate and out_valid of the 16 tiles, and the root gate");
  endfunction

  function automatic void report_gate_checks();
    $display("gate enable checks: root gate in %0d cycles, tiles in %0d tile cycles", root_checks, tile_checks);
    if (root_checks == 0 || tile_checks == 0) begin
      fail("gate enable checks built, but no cycle was checked");
    end
  endfunction
`else
  function automatic void announce_gate_checks();
    $display("gate enable checks not run: they read enables inside the design, which only an RTL build with MXU_GATE_CHECKS reaches");
  endfunction

  function automatic void report_gate_checks();
  endfunction
`endif

  // APB master
  int apb_ticket_next = 0;
  int apb_ticket_served = 0;
  int apb_waits = 0;
  int apb_sample_passes = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int ticket;
    ticket = apb_ticket_next;
    apb_ticket_next++;
    wait (apb_ticket_served == ticket);
    wait (apb_reset_seen);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      apb_waits++;
      if (apb_waits > 40) begin
        fail($sformatf("APB access to 0x%03h never ended", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_sample_passes = passes_done;
    if (apb_waits == 0 && $isunknown(apb_pslverr)) begin
      fail($sformatf("apb_pslverr unknown at the end of an access to 0x%03h", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = rng_next(RNG_APB);
    apb_ticket_served++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
    end
    if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h returned unknown bits", address));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
    end
    if (address[11:2] == ADDR_CTRL[11:2]) begin
      reg_enable = data[0];
    end
    if (address[11:2] == ADDR_PASS_LEN[11:2]) begin
      reg_pass_len = int'(data[6:0]);
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, want));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    logic error;
    apb_access(write, address, wdata, data, error);
    if (error !== 1'b1) begin
      fail($sformatf("%s: %s of 0x%03h ended without apb_pslverr", what, write ? "write" : "read", address));
    end
    if (!write && data !== 32'h0) begin
      fail($sformatf("%s: failed read of 0x%03h returned 0x%08h, expected 0", what, address, data));
    end
  endtask

  // the last access ended at pclk edge `edge_number` after preset_n rose
  task automatic expect_access_edge(int edge_number, string what);
    if (apb_access_edge != edge_number) begin
      fail($sformatf("%s ended at pclk edge %0d after preset_n rose, expected %0d", what, apb_access_edge, edge_number));
    end
  endtask

  // STATUS fields
  function automatic bit status_busy(logic [31:0] status);
    return status[0];
  endfunction

  function automatic bit status_sat(logic [31:0] status);
    return status[1];
  endfunction

  function automatic bit status_sync(logic [31:0] status);
    return status[2];
  endfunction

  function automatic int status_passes(logic [31:0] status);
    return int'(status[31:16]);
  endfunction

  task automatic wait_sync();
    logic [31:0] status;
    int reads;
    reads = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      reads++;
    end while (status_sync(status) && reads < 100);
    if (status_sync(status)) begin
      fail("STATUS.SYNC stayed 1");
    end
  endtask

  task automatic wait_pclk(int edges);
    repeat (edges) @(posedge pclk);
  endtask

  // control acts a little after the falling edge, once the drivers have run
  task automatic control_step();
    @(negedge clk);
    #0.05;
  endtask

  task automatic wait_clk(int edges);
    repeat (edges) control_step();
  endtask

  // traffic mix for one pass
  function automatic int pick_valid_pct();
    return (rng_range(RNG_CTRL, 0, 1) == 0) ? 100 : rng_range(RNG_CTRL, 15, 99);
  endfunction

  function automatic void pick_traffic();
    int choice;
    a_valid_pct = pick_valid_pct();
    b_valid_pct = pick_valid_pct();
    choice = rng_range(RNG_CTRL, 0, 99);
    if (choice < 25) begin
      res_mode = RES_ALWAYS;
    end else if (choice < 65) begin
      res_mode = RES_RANDOM;
      res_pct = rng_range(RNG_CTRL, 40, 95);
    end else if (choice < 85) begin
      res_mode = RES_SINGLE;
    end else begin
      res_mode = RES_LONG;
    end
  endfunction

  // a pass has started once one of its beats has left a four-beat skid buffer, or a row of it has left
  function automatic bit pass_started(int pass);
    return (a_next - pass_start[pass] >= 5) || (b_next - pass_start[pass] >= 5) || (res_next > 8 * pass);
  endfunction

  task automatic wait_started(int pass);
    while (!pass_started(pass)) begin
      control_step();
    end
  endtask

  // Offer passes first to last - 1. A length change is written only once the previous pass has
  // started, and that pass's beats wait for SYNC = 0, so every pass runs with its own length.
  task automatic run_passes(int first, int last);
    for (int pass = first; pass < last; pass++) begin
      if (pass_len[pass] != reg_pass_len) begin
        if (pass > first) begin
          wait_started(pass - 1);
        end
        apb_write(ADDR_PASS_LEN, pass_len[pass]);
        wait_sync();
      end
      if (vary_traffic) begin
        pick_traffic();
      end
      if (res_limit < 8 * (pass + 1)) begin
        res_limit = 8 * (pass + 1);
      end
      beat_limit = pass_start[pass + 1];
    end
  endtask

  task automatic wait_rows(int target);
    while (res_next < target) begin
      control_step();
    end
  endtask

  task automatic wait_beats(int target);
    while (a_next < target || b_next < target) begin
      control_step();
    end
  endtask

  task automatic start_core();
    apb_write(ADDR_CTRL, 32'h1);
    wait_sync();
  endtask

  task automatic restart_stream(int pass);
    a_next = pass_start[pass];
    b_next = pass_start[pass];
    a_moved_to = a_next;
    b_moved_to = b_next;
    sources_restarted = 1'b1;
    beat_limit = pass_start[pass];
    res_next = 8 * pass;
    res_limit = 8 * pass;
  endtask

  // both domains in reset, then the APB domain, then the core
  task automatic power_on_reset();
    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_pclk(3);
    @(negedge pclk);
    #1.3;
    preset_n = 1'b1;
    apb_expect(ADDR_STATUS, 32'h0000_0004, "STATUS while the core is in reset");
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    known_armed = 1'b1;
  endtask

  // Core released first. With the APB domain still in reset the core gets no copy of the
  // configuration, so both ready outputs stay low however long we wait.
  task automatic power_on_reset_core_first();
    #0.1;
    rst_n = 1'b0;
    preset_n = 1'b0;
    wait_pclk(3);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    known_armed = 1'b1;
    repeat (80) begin
      control_step();
      if (opa_ready !== 1'b0 || opb_ready !== 1'b0 || res_valid !== 1'b0) begin
        fail("operand ready or res_valid high while the core has no configuration");
        break;
      end
    end
    @(negedge pclk);
    #1.3;
    preset_n = 1'b1;
    apb_expect(ADDR_STATUS, 32'h0000_0004, "STATUS in the first access after the APB reset ends");
    expect_access_edge(5, "first access after the APB reset");
    wait_sync();
  endtask

  // Core reset alone. Once an APB access is under way the beats up to open_limit are offered,
  // and the reset asserts delay cycles after beat wait_target has been accepted on both streams.
  // With lead above 0 the B source then stops until the A stream is that many beats ahead.
  task automatic core_reset(int restart, int open_limit, int wait_target, int delay, int lead = 0);
    logic [31:0] data;
    logic error;
    a_valid_pct = 100;
    b_valid_pct = 100;
    @(negedge clk);
    fork
      begin
        apb_access(1'b0, ADDR_ID, 32'h0, data, error);
        if (error !== 1'b0 || data !== ID_VALUE) begin
          fail($sformatf("ID read across a core reset returned 0x%08h, error %b", data, error));
        end
      end
      begin
        @(posedge pclk iff apb_psel === 1'b1);
        beat_limit = open_limit;
        wait_beats(wait_target);
        wait_clk(delay);
        if (lead > 0) begin
          b_valid_pct = 0;
          while (a_next - b_next < lead) begin
            control_step();
          end
        end
        control_step();
        #0.15;
        if (opa_valid !== 1'b1 || (lead == 0 && opb_valid !== 1'b1)) begin
          fail("bench: operand valid not high as the core reset asserts");
        end
        rst_n = 1'b0;
        $display("core reset asserted at %0.3f ns, beats %0d/%0d, next row %0d", $realtime, a_next, b_next, res_next);
      end
    join
    if (lead > 0) begin
      if (a_next - b_next < lead) begin
        fail($sformatf("bench: A stream only %0d beats ahead when the core took its reset", a_next - b_next));
      end
      $display("A stream %0d beats ahead of B when the core took its reset", a_next - b_next);
      b_valid_pct = 100;
    end
    wait_pclk(6);
    apb_read(ADDR_STATUS, data);
    if (!status_sync(data) || status_passes(data) != 0 || status_busy(data) || status_sat(data)) begin
      fail($sformatf("STATUS during core reset 0x%08h, expected SYNC 1 and BUSY, SAT, PASSES 0", data));
    end
    passes_done = 0;
    sat_sticky = 1'b0;
    restart_stream(restart);
    beat_limit = pass_start[restart + 1];
    res_limit = 8 * (restart + 1);
    if (pass_len[restart] != reg_pass_len) begin
      apb_write(ADDR_PASS_LEN, pass_len[restart]);
    end
    @(posedge pclk);
    #2.0;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    apb_read(ADDR_STATUS, data);
    if (!status_sync(data) || status_passes(data) != 0) begin
      fail($sformatf("STATUS in the first cycle after core reset 0x%08h, expected SYNC 1 and PASSES 0", data));
    end
    wait_sync();
    apb_expect(ADDR_CTRL, {31'h0, reg_enable}, "CTRL after core reset");
    apb_expect(ADDR_PASS_LEN, reg_pass_len, "PASS_LEN after core reset");
  endtask

  // STATUS once the unit is idle
  task automatic check_idle_status(string what);
    logic [31:0] status;
    wait_clk(40);
    wait_pclk(6);
    apb_read(ADDR_STATUS, status);
    if (status_busy(status) || status_sync(status) || status[15:3] != 0) begin
      fail($sformatf("STATUS 0x%08h %s, expected BUSY 0 and SYNC 0", status, what));
    end
    if (status_passes(status) != (passes_done % 65536)) begin
      fail($sformatf("STATUS.PASSES %0d %s, expected %0d", status_passes(status), what, passes_done % 65536));
    end
    if (status_sat(status) != sat_sticky) begin
      fail($sformatf("STATUS.SAT %b %s, expected %b", status_sat(status), what, sat_sticky));
    end
  endtask

  task automatic final_checks();
    res_mode = RES_ALWAYS;
    check_idle_status("when idle");
    if (opa_ready !== 1'b1 || opb_ready !== 1'b1) begin
      fail("operand ready low with the unit idle and res_ready high");
    end
    if (res_next != res_limit) begin
      fail($sformatf("rows delivered up to index %0d, expected up to %0d", res_next, res_limit));
    end
    $display("rows checked up to index %0d, passes counted %0d, worst stall %0d cycles", res_next, passes_done, stall_worst);
    report_gate_checks();
  endtask

  // tests

  // with beats always offered and res_ready high, first rows leave PASS_LEN + 8 cycles apart
  function automatic void check_spacing(int first, int last);
    int wrong;
    wrong = 0;
    for (int pass = first + 1; pass < last; pass++) begin
      if (first_row_cycle[pass] - first_row_cycle[pass - 1] != longint'(pass_len[pass]) + 64'd8) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("first rows of passes %0d and %0d are %0d cycles apart, expected %0d", pass - 1, pass,
                         first_row_cycle[pass] - first_row_cycle[pass - 1], pass_len[pass] + 8));
        end
      end
    end
  endfunction

  task automatic test_workload();
    longint span;
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_ALWAYS;
    start_core();
    run_passes(0, pass_count);
    wait_rows(8 * pass_count);
    check_spacing(0, pass_count);
    if (pass_count > 1) begin
      span = first_row_cycle[pass_count - 1] - first_row_cycle[0];
      if (span % longint'(pass_count - 1) == 0) begin
        $display("FIGURE pass_cycles %0d", span / longint'(pass_count - 1));
      end else begin
        $display("FIGURE pass_cycles %0.2f", real'(span) / real'(pass_count - 1));
      end
      if (span != 64'd72 * longint'(pass_count - 1)) begin
        fail($sformatf("mean pass interval %0.2f cycles, expected 72", real'(span) / real'(pass_count - 1)));
      end
    end
    $display("FIGURE load_start_ns %0.1f", first_beat_ns);
    $display("FIGURE load_end_ns %0.1f", last_row_ns);
  endtask

  task automatic test_random();
    vary_traffic = 1'b1;
    start_core();
    run_passes(0, pass_count);
    wait_rows(8 * pass_count);
  endtask

  task automatic test_saturate();
    logic [31:0] status;
    int turn;
    int reads;
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_RANDOM;
    res_pct = 85;
    turn = 0;
    start_core();
    for (int pass = 0; pass < pass_count; pass++) begin
      run_passes(pass, pass + 1);
      if (pass == 0) begin
        wait_beats(pass_start[1]);
        res_mode = RES_NEVER;
        wait_clk(100);
        apb_read(ADDR_STATUS, status);
        if (status_sat(status) || !status_busy(status)) begin
          fail($sformatf("STATUS 0x%08h with the first pass's rows held back, expected SAT 0 and BUSY 1", status));
        end
        res_mode = RES_RANDOM;
      end
      wait_rows(8 * (pass + 1));
      wait_pclk(4);
      apb_read(ADDR_STATUS, status);
      if (status_sat(status) != sat_sticky) begin
        fail($sformatf("after pass %0d (saturated rows 0x%02h): STATUS.SAT %b, expected %b", pass, sat_mem[pass],
                       status_sat(status), sat_sticky));
      end
      // Clear SAT before every saturating pass, and otherwise after every other one, so
      // that SAT is also seen to stay set through a pass without saturation.
      if (sat_sticky) begin
        turn++;
        if (turn % 2 == 1 || (pass + 1 < pass_count && sat_mem[pass + 1] != 8'h00)) begin
          apb_write(ADDR_STATUS, 32'hFFFF_FFFD);
          repeat (2) begin
            apb_read(ADDR_STATUS, status);
            if (!status_sat(status) || status_sync(status)) begin
              fail($sformatf("STATUS 0x%08h after a write with bit 1 at 0, expected SAT 1 and SYNC 0", status));
            end
          end
          apb_write(ADDR_STATUS, 32'h0000_0002);
          reads = 0;
          do begin
            apb_read(ADDR_STATUS, status);
            reads++;
            if (status_sync(status) && !status_sat(status)) begin
              fail("STATUS.SAT read 0 while SYNC was still 1 after its clear");
            end
          end while (status_sync(status) && reads < 100);
          if (status_sat(status)) begin
            fail($sformatf("STATUS.SAT still 1 after its clear reached the core (pass %0d)", pass));
          end
          sat_sticky = 1'b0;
        end
      end
    end
  endtask

  task automatic test_flush_zero();
    vary_traffic = 1'b1;
    start_core();
    run_passes(0, pass_count);
    wait_rows(8 * pass_count);
  endtask

  // Sources hold a beat with valid high while ready is low. First both skid buffers fill in the
  // drain slots of a pass and res_ready then stays low, so both sources hold. Then the B source
  // stops in mid-pass, so the A source holds behind its full buffer.
  localparam int HOLD_CYCLES = 150;

  task automatic test_holds(int first);
    int drained;
    int starved;
    drained = -1;
    for (int pass = first; pass + 1 < pass_count && drained < 0; pass++) begin
      if (pass_len[pass] >= 8 && pass_len[pass + 1] == pass_len[pass]) begin
        drained = pass;
      end
    end
    starved = (drained < 0) ? -1 : find_pass(drained + 2, 16, 0);
    if (drained < 0 || starved < 0) begin
      fail("bench: case has no passes for the hold cases");
      return;
    end
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_ALWAYS;
    run_passes(first, drained + 2);
    while (a_next < pass_start[drained + 1] + 4 || b_next < pass_start[drained + 1] + 4 || opa_ready !== 1'b0
           || opb_ready !== 1'b0) begin
      control_step();
    end
    a_hold_worst = 0;
    b_hold_worst = 0;
    res_mode = RES_NEVER;
    wait_clk(HOLD_CYCLES);
    res_mode = RES_ALWAYS;
    wait_rows(8 * (drained + 2));
    $display("beats held for %0d/%0d cycles from the drain slots of pass %0d", a_hold_worst, b_hold_worst, drained);
    if (a_hold_worst < HOLD_CYCLES - 10 || b_hold_worst < HOLD_CYCLES - 10) begin
      fail("bench: the sources did not hold their beats through the stall");
    end

    run_passes(drained + 2, starved + 1);
    wait_beats(pass_start[starved] + 6);
    a_hold_worst = 0;
    b_valid_pct = 0;
    wait_clk(HOLD_CYCLES);
    b_valid_pct = 100;
    wait_rows(8 * (starved + 1));
    $display("A beat held for %0d cycles with the B source stopped in pass %0d", a_hold_worst, starved);
    if (a_hold_worst < HOLD_CYCLES - 10) begin
      fail("bench: the A source did not hold its beat behind a full buffer");
    end
  endtask

  task automatic test_stalls();
    int modes [4];
    int group;
    int first;
    int last;
    modes = '{RES_SINGLE, RES_LONG, RES_ALTERNATE, RES_RANDOM};
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_pct = 60;
    group = (hold_first + 3) / 4;
    start_core();
    for (int phase = 0; phase < 4; phase++) begin
      first = phase * group;
      last = (first + group < hold_first) ? first + group : hold_first;
      if (first >= last) begin
        break;
      end
      res_mode = modes[phase];
      run_passes(first, last);
      wait_rows(8 * last);
    end
    test_holds(hold_first);
    $display("FIGURE stall_cycles %0d", stall_worst);
  endtask

  function automatic int find_pass(int from, int min_len, int avoid_len);
    for (int pass = from; pass < pass_count; pass++) begin
      if (pass_len[pass] >= min_len && pass_len[pass] != avoid_len && pass_len[pass] != PASS_MAX) begin
        return pass;
      end
    end
    for (int pass = from; pass < pass_count; pass++) begin
      if (pass_len[pass] >= min_len) begin
        return pass;
      end
    end
    return -1;
  endfunction

  // a pass that saturates nothing, for a restart
  function automatic int find_clean_pass(int from, int avoid_len);
    for (int pass = from; pass < pass_count; pass++) begin
      if (sat_mem[pass] == 8'h00 && pass_len[pass] != avoid_len && pass_len[pass] != PASS_MAX) begin
        return pass;
      end
    end
    return find_pass(from, 1, avoid_len);
  endfunction

  task automatic expect_sat(string what);
    logic [31:0] status;
    wait_pclk(4);
    apb_read(ADDR_STATUS, status);
    if (status_sat(status) != sat_sticky) begin
      fail($sformatf("STATUS.SAT %b %s, expected %b", status_sat(status), what, sat_sticky));
    end
  endtask

  task automatic test_reset_core();
    int during;
    int restart;
    int drained;
    int again;
    int skewed;
    int resumed;
    res_mode = RES_RANDOM;
    res_pct = 90;
    during = find_pass(1, 12, 0);
    restart = find_clean_pass(during + 1, pass_len[during]);
    if (during < 0 || restart < 0 || restart + 5 > pass_count) begin
      fail("bench: case too short for the core reset run");
      return;
    end
    start_core();

    // Late in the updates of a pass, with the restart pass's length already written. The
    // saturate case has saturated rows 0 to 3 by then, and the restart passes saturate
    // nothing, so a row flag that survives the reset would show in STATUS.SAT.
    run_passes(0, during + 1);
    beat_limit = pass_start[during] + pass_len[during] - 5;
    wait_beats(beat_limit);
    wait_started(during);
    apb_write(ADDR_PASS_LEN, pass_len[restart]);
    wait_sync();
    core_reset(restart, pass_start[during + 1], beat_limit + 2, 0);
    run_passes(restart, restart + 2);
    wait_rows(8 * (restart + 2));
    expect_sat($sformatf("after passes %0d and %0d following a core reset", restart, restart + 1));
    run_passes(restart + 2, restart + 3);
    wait_rows(8 * (restart + 3));

    // during the drain of a pass, with the next passes' beats offered
    res_mode = RES_ALWAYS;
    drained = restart + 3;
    run_passes(drained, drained + 1);
    beat_limit = pass_start[drained + 1] - 1;
    wait_beats(beat_limit);
    again = drained + 1;
    core_reset(again, pass_start[(drained + 4 < pass_count) ? drained + 4 : pass_count], pass_start[drained + 1], 4);

    // Mid-pass with the B source stopped, so that the A skid buffer holds 3 or 4 beats more
    // than the B one. The sources restart at a pass boundary all the same.
    skewed = find_pass(again + 2, 16, 0);
    resumed = (skewed < 0) ? -1 : find_clean_pass(skewed + 1, pass_len[skewed]);
    if (skewed < 0 || resumed < 0 || resumed + 2 > pass_count) begin
      fail("bench: case too short for the skewed core reset");
      return;
    end
    run_passes(again, skewed + 1);
    core_reset(resumed, pass_start[skewed + 1], pass_start[skewed] + 6, 0, 3);
    run_passes(resumed, pass_count);
    wait_rows(8 * pass_count);
    idle_core_reset();
  endtask

  // With the unit idle, no flag changes during the reset, so the status register is cleared
  // by the reset alone. PASSES and SAT must read 0 afterwards.
  task automatic idle_core_reset();
    check_idle_status("before the idle core reset");
    if (passes_done == 0) begin
      fail("bench: no pass counted before the idle core reset");
    end
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    $display("idle core reset at %0.3f ns, passes counted %0d, SAT %b", $realtime, passes_done, sat_sticky);
    wait_clk(8);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    passes_done = 0;
    sat_sticky = 1'b0;
    wait_sync();
  endtask

  // Ready bound after a short core reset. The no-copy flag is raised at the third clk edge after
  // rst_n falls, crosses a two-flop synchronizer and starts a transfer at the third pclk edge at
  // most, and the request's synchronizer, the capture and ready then take four clk edges. One
  // pclk period is added for margin.
  localparam real PCLK_PERIOD = 2.0 * PCLK_HALF;

  function automatic real ready_limit_ns();
    return 4.0 * PCLK_PERIOD + 8.0 * clk_period;
  endfunction

  // A core reset pulse of `width` ns from now. The sources and the sink restart at pass
  // `restart` once the core has taken the reset: a beat offered at the first two edges after
  // the fall would be taken and then lost. With `steady` set, ready was high before the pulse
  // and must stay high for two clk edges before it falls.
  task automatic core_pulse(real width, int restart, bit steady, string what);
    logic [31:0] status;
    real back;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
    $display("%s: rst_n low for %0.2f ns from %0.3f ns, beats %0d/%0d, next row %0d", what, width, core_fall_ns, a_next,
             b_next, res_next);
    fork
      begin
        while (core_fall_edges < 4) begin
          control_step();
        end
        passes_done = 0;
        sat_sticky = 1'b0;
        restart_stream(restart);
        beat_limit = pass_start[restart + 1];
        res_limit = 8 * (restart + 1);
      end
      begin
        wait (core_fall_pclk_edges >= 2);
        apb_read(ADDR_STATUS, status);
        if (!status_sync(status)) begin
          fail($sformatf("%s: STATUS 0x%08h at pclk edge %0d after rst_n fell, expected SYNC 1", what, status,
                         apb_access_core_edge));
        end
        if (apb_access_core_edge != 4) begin
          fail($sformatf("bench: %s: STATUS read at pclk edge %0d after rst_n fell, not 4", what, apb_access_core_edge));
        end
      end
    join
    if (steady && (ready_after_fall[1] !== 2'b11 || ready_after_fall[2] !== 2'b11 || ready_after_fall[3] !== 2'b00)) begin
      fail($sformatf("%s: operand ready %b, %b, %b at clk edges 1 to 3 after rst_n fell, expected 11, 11, 00", what,
                     ready_after_fall[1], ready_after_fall[2], ready_after_fall[3]));
    end
    while (ready_return_ns < 0.0 && $realtime - core_fall_ns < ready_limit_ns() + 2.0 * clk_period) begin
      control_step();
    end
    back = ready_return_ns - core_fall_ns;
    if (ready_return_ns < 0.0 || back > ready_limit_ns()) begin
      fail($sformatf("%s: operand ready not back within %0.1f ns after rst_n fell", what, ready_limit_ns()));
    end else begin
      $display("%s: operand ready back %0.1f ns after rst_n fell (limit %0.1f ns)", what, back, ready_limit_ns());
    end
  endtask

  // While pass `during` runs, hold its beats at `opened`, write the length of pass `restart`
  // and then offer the rest
  task automatic prepare_restart(int during, int restart, int opened);
    beat_limit = pass_start[during] + opened;
    wait_beats(beat_limit);
    wait_started(during);
    if (pass_len[restart] != reg_pass_len) begin
      apb_write(ADDR_PASS_LEN, pass_len[restart]);
      wait_sync();
    end
    beat_limit = pass_start[during + 1];
  endtask

  // The delay to the first time, at least `least` ns from now, that lies 0.6 clk periods after a
  // rising clk edge. A reset pin that moves there is far from both clk edges.
  function automatic real clk_middle_delay(real least);
    real phase;
    phase = $realtime + least - clk_rise_ns;
    while (phase >= clk_period) begin
      phase -= clk_period;
    end
    if (phase <= 0.6 * clk_period) begin
      return least + 0.6 * clk_period - phase;
    end
    return least + 1.6 * clk_period - phase;
  endfunction

  // a time in the clk period that keeps both ends of a pulse away from rising edges
  function automatic real pulse_phase(real width);
    real phase;
    phase = 0.05 + real'(rng_range(RNG_CTRL, 0, 999)) / 1000.0 * (clk_period - 0.1);
    if (phase + width > clk_period - 0.05 && phase + width < clk_period + 0.05) begin
      phase -= 0.1;
    end
    return phase;
  endfunction

  task automatic test_reset_short();
    int during;
    int restart;
    int next;
    int cycles;
    real phase;
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_ALWAYS;
    start_core();
    run_passes(0, 1);
    wait_rows(8);
    if (!sat_sticky) begin
      fail("bench: the first pass saturated nothing");
    end
    expect_sat("after the first pass");

    // 2 ns from just after a pclk edge, so that the pclk domain sees rst_n high at every edge,
    // and in the middle of a clk cycle
    during = find_pass(1, 40, 0);
    restart = (during < 0) ? -1 : find_clean_pass(during + 1, pass_len[during]);
    if (during < 0 || restart < 0 || restart + 2 > pass_count) begin
      fail("bench: case too short for the first short core reset");
      return;
    end
    run_passes(1, during + 1);
    prepare_restart(during, restart, 16);
    wait_beats(pass_start[during] + 18);
    @(posedge pclk);
    phase = clk_middle_delay(0.2);
    #(phase);
    core_pulse(2.0, restart, 1'b1, $sformatf("2 ns core reset %0.3f ns after a pclk edge", phase));
    run_passes(restart, restart + 2);
    wait_rows(8 * (restart + 2));
    check_idle_status("after the first short core reset");

    // 0.3 ns at a random phase of both clocks
    next = restart + 2;
    during = find_pass(next, 32, 0);
    restart = (during < 0) ? -1 : find_clean_pass(during + 1, pass_len[during]);
    if (during < 0 || restart < 0 || restart + 2 > pass_count) begin
      fail("bench: case too short for the second short core reset");
      return;
    end
    run_passes(next, during + 1);
    prepare_restart(during, restart, 8);
    wait_beats(pass_start[during] + 10);
    cycles = rng_range(RNG_CTRL, 0, 7);
    repeat (cycles) @(posedge clk);
    @(posedge clk);
    phase = pulse_phase(0.3);
    #(phase);
    core_pulse(0.3, restart, 1'b1, $sformatf("0.3 ns core reset %0.3f ns after a clk edge", phase));
    run_passes(restart, restart + 2);
    wait_rows(8 * (restart + 2));
    check_idle_status("after the second short core reset");

    // 0.3 ns just after the pclk edge that starts a configuration transfer, so that the core
    // may take the request before, during or after its reset
    next = restart + 2;
    during = find_pass(next, 56, 0);
    restart = (during < 0) ? -1 : find_clean_pass(during + 1, pass_len[during]);
    if (during < 0 || restart < 0 || restart + 2 > pass_count) begin
      fail("bench: case too short for the third short core reset");
      return;
    end
    run_passes(next, during + 1);
    wait_beats(pass_start[during] + 4);
    wait_started(during);
    apb_write(ADDR_PASS_LEN, pass_len[restart]);
    @(posedge pclk);
    phase = 0.1 + real'(rng_range(RNG_CTRL, 0, 290)) / 100.0;
    #(phase);
    core_pulse(0.3, restart, 1'b1, $sformatf("0.3 ns core reset %0.2f ns after a transfer starts", phase));
    run_passes(restart, restart + 2);
    wait_rows(8 * (restart + 2));
  endtask

  task automatic test_reset_apb();
    int during;
    int after;
    int held;
    real offset;
    logic [31:0] data;
    logic error;
    res_mode = RES_RANDOM;
    res_pct = 90;
    a_valid_pct = 70;
    b_valid_pct = 70;
    during = find_pass(1, 12, 0);
    after = -1;
    for (int pass = during + 1; pass < pass_count; pass++) begin
      if (pass_len[pass] == PASS_MAX && after < 0) begin
        after = pass;
      end
    end
    if (during < 0 || after < 0 || after + 2 > pass_count) begin
      fail("bench: case has no pass for the APB reset run");
      return;
    end
    start_core();
    run_passes(0, during + 1);
    beat_limit = pass_start[during + 1] - 1;
    wait_started(during);

    // APB reset alone while the pass waits for its last beat. The read starts in the first
    // cycle after the reset ends and waits until apb_pready rises after the fourth edge.
    @(negedge pclk);
    #1.7;
    preset_n = 1'b0;
    $display("APB reset asserted at %0.3f ns, beats %0d/%0d of pass %0d", $realtime, a_next - pass_start[during],
             b_next - pass_start[during], during);
    wait_pclk(4);
    @(posedge pclk);
    #2.2;
    preset_n = 1'b1;
    apb_access(1'b0, ADDR_PASS_LEN, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'h0000_0040) begin
      fail($sformatf("first PASS_LEN read after APB reset returned 0x%08h, error %b", data, error));
    end
    if (apb_waits != 3) begin
      fail($sformatf("first access after APB reset waited %0d cycles, expected 3", apb_waits));
    end
    expect_access_edge(5, "first access after the APB reset");
    reg_pass_len = PASS_MAX;
    reg_enable = 1'b0;
    apb_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after APB reset");
    wait_sync();
    apb_read(ADDR_STATUS, data);
    if (passes_done == 0 || !sat_sticky) begin
      fail("bench: no saturated pass delivered before the APB reset");
    end
    if (!status_busy(data) || status_passes(data) != (passes_done % 65536) || status_sat(data) != sat_sticky) begin
      fail($sformatf("STATUS 0x%08h after APB reset in a pass, expected BUSY 1, SAT %b and PASSES %0d", data, sat_sticky,
                     passes_done));
    end

    // the pass in progress ends with its own length
    beat_limit = pass_start[during + 1];
    wait_rows(8 * (during + 1));

    // ENABLE = 0 from the pass boundary
    restart_stream(after);
    beat_limit = pass_start[after + 1];
    wait_clk(300);
    if (a_next - pass_start[after] != 4 || b_next - pass_start[after] != 4) begin
      fail($sformatf("%0d/%0d beats accepted with CTRL.ENABLE at its reset value, expected 4", a_next - pass_start[after],
                     b_next - pass_start[after]));
    end
    apb_read(ADDR_STATUS, data);
    if (status_busy(data)) begin
      fail("STATUS.BUSY 1 with no pass started");
    end

    // PASS_LEN = 64 from its reset value
    res_limit = 8 * (after + 1);
    start_core();
    wait_rows(8 * (after + 1));

    // A preset_n pulse of 3 ns between two pclk edges. The registers return to their reset
    // values and the core keeps its status. With ENABLE back at 0 in the core, the next
    // pass's first beats wait in the skid buffers. The read starts after the second edge,
    // because an access that ends at the first or second edge after the pulse is taken before
    // the reset acts.
    apb_write(ADDR_PASS_LEN, 32'd17);
    wait_sync();
    @(posedge pclk);
    offset = 1.0 + real'(rng_range(RNG_CTRL, 0, 500)) / 100.0;
    #(offset);
    preset_n = 1'b0;
    #3.0;
    preset_n = 1'b1;
    $display("APB reset pulse of 3 ns at %0.3f ns after a pclk edge", offset);
    wait (apb_fall_edges >= 2);
    apb_access(1'b0, ADDR_CTRL, 32'h0, data, error);
    if (error !== 1'b0 || data !== 32'h0) begin
      fail($sformatf("first CTRL read after a short APB reset returned 0x%08h, error %b", data, error));
    end
    expect_access_edge(5, "first access after a short APB reset");
    reg_pass_len = PASS_MAX;
    reg_enable = 1'b0;
    apb_expect(ADDR_PASS_LEN, 32'h0000_0040, "PASS_LEN after a short APB reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a short APB reset");
    wait_sync();
    apb_read(ADDR_STATUS, data);
    if (status_busy(data) || status_passes(data) != (passes_done % 65536) || status_sat(data) != sat_sticky) begin
      fail($sformatf("STATUS 0x%08h after a short APB reset, expected BUSY 0, SAT %b and PASSES %0d", data, sat_sticky,
                     passes_done));
    end
    run_passes(after + 1, after + 2);
    wait_clk(300);
    held = held_beats(after + 1);
    if (a_next - pass_start[after + 1] != held || b_next - pass_start[after + 1] != held) begin
      fail($sformatf("%0d/%0d beats accepted after a short APB reset, expected %0d", a_next - pass_start[after + 1],
                     b_next - pass_start[after + 1], held));
    end
    start_core();
    wait_rows(8 * (after + 2));
  endtask

  // a skid buffer takes four beats while no pass starts
  function automatic int held_beats(int pass);
    return (pass_len[pass] < 4) ? pass_len[pass] : 4;
  endfunction

  task automatic test_apb();
    logic [31:0] status;
    logic [11:0] unmapped [5];
    logic [31:0] wide_len [6];
    bit seen_busy;
    int long_pass;
    int pass;
    unmapped = '{12'h010, 12'h014, 12'h100, 12'h7F0, 12'hFFC};
    wide_len = '{32'h0000_0101, 32'h0000_0140, 32'h0000_0081, 32'h8000_0020, 32'hFFFF_FFFF, 32'h0001_0001};

    // reset values and address decoding
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    apb_expect(ADDR_PASS_LEN, 32'h40, "PASS_LEN reset value");
    for (int low = 1; low < 4; low++) begin
      apb_expect(ADDR_ID | 12'(low), ID_VALUE, "ID with address bits 1:0 set");
    end
    apb_expect_error(1'b1, ADDR_ID, 32'h1234_5678, "ID write");
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");

    // CTRL
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL after writing all ones");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after writing ENABLE 0");

    // PASS_LEN range
    apb_write(ADDR_PASS_LEN, 32'h1);
    apb_expect(ADDR_PASS_LEN, 32'h1, "PASS_LEN 1");
    apb_write(ADDR_PASS_LEN, 32'd64);
    apb_expect(ADDR_PASS_LEN, 32'd64, "PASS_LEN 64");
    apb_write(ADDR_PASS_LEN | 12'h3, 32'd33);
    apb_expect(ADDR_PASS_LEN, 32'd33, "PASS_LEN written with address bits 1:0 set");
    apb_expect_error(1'b1, ADDR_PASS_LEN, 32'd0, "PASS_LEN 0");
    apb_expect(ADDR_PASS_LEN, 32'd33, "PASS_LEN after writing 0");
    apb_expect_error(1'b1, ADDR_PASS_LEN, 32'd65, "PASS_LEN 65");
    apb_expect(ADDR_PASS_LEN, 32'd33, "PASS_LEN after writing 65");
    apb_expect_error(1'b1, ADDR_PASS_LEN, 32'd127, "PASS_LEN 127");
    apb_expect(ADDR_PASS_LEN, 32'd33, "PASS_LEN after writing 127");
    foreach (wide_len[i]) begin
      apb_expect_error(1'b1, ADDR_PASS_LEN, wide_len[i], $sformatf("PASS_LEN 0x%08h", wide_len[i]));
      apb_expect(ADDR_PASS_LEN, 32'd33, $sformatf("PASS_LEN after writing 0x%08h", wide_len[i]));
    end

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_expect_error(1'b0, unmapped[i], 32'h0, "unmapped read");
      apb_expect_error(1'b1, unmapped[i], 32'hFFFF_FFFF, "unmapped write");
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
    apb_expect(ADDR_CTRL, 32'h0, "CTRL after unmapped writes");
    apb_expect(ADDR_PASS_LEN, 32'd33, "PASS_LEN after unmapped writes");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    wait_sync();
    apb_expect(ADDR_STATUS, 32'h0, "STATUS when idle after writing all ones");

    // a STATUS write with bit 1 at 0 starts no transfer
    apb_write(ADDR_STATUS, 32'hFFFF_FFFD);
    repeat (3) begin
      apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write with bit 1 at 0");
    end

    // two writes in a row: the last one counts
    apb_write(ADDR_PASS_LEN, (pass_len[0] % PASS_MAX) + 1);
    apb_write(ADDR_PASS_LEN, pass_len[0]);
    wait_sync();

    // ENABLE = 0 holds at most four beats of each stream
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_ALWAYS;
    run_passes(0, 1);
    wait_clk(200);
    if (a_next != held_beats(0) || b_next != held_beats(0) || res_next != 0) begin
      fail($sformatf("%0d/%0d beats accepted and %0d rows with CTRL.ENABLE 0, expected %0d beats", a_next, b_next, res_next,
                     held_beats(0)));
    end
    if (pass_len[0] > 4 && (opa_ready !== 1'b0 || opb_ready !== 1'b0)) begin
      fail("operand ready still high with four beats held and CTRL.ENABLE 0");
    end
    apb_read(ADDR_STATUS, status);
    if (status_busy(status)) begin
      fail("STATUS.BUSY 1 while beats wait with CTRL.ENABLE 0");
    end

    // transfers that keep ENABLE at 0 start no pass
    // Both skid buffers hold beats and res_ready is high, so a copy of the enable that is
    // wrong for a single cycle of the handshake would start a pass here.
    apb_write(ADDR_PASS_LEN, pass_len[0]);
    wait_sync();
    apb_write(ADDR_STATUS, 32'h0000_0002);
    wait_sync();
    apb_write(ADDR_CTRL, 32'h0);
    wait_sync();
    wait_clk(100);
    if (a_next != held_beats(0) || b_next != held_beats(0) || res_next != 0) begin
      fail($sformatf("%0d/%0d beats accepted and %0d rows after transfers with CTRL.ENABLE 0, expected %0d beats", a_next,
                     b_next, res_next, held_beats(0)));
    end
    apb_read(ADDR_STATUS, status);
    if (status_busy(status) || status_sat(status)) begin
      fail($sformatf("STATUS 0x%08h after transfers with CTRL.ENABLE 0, expected BUSY 0 and SAT 0", status));
    end

    // BUSY while passes run, up to a long one
    long_pass = find_pass(1, 30, 0);
    pass = (long_pass < 0) ? -1 : find_pass(long_pass + 1, 8, 0);
    if (pass < 0 || pass + 3 > pass_count) begin
      fail("bench: case too short for the APB run");
      return;
    end
    seen_busy = 1'b0;
    start_core();
    fork
      run_passes(1, long_pass + 1);
      while (res_next < 8 * (long_pass + 1)) begin
        apb_read(ADDR_STATUS, status);
        if (res_next < 8 * (long_pass + 1) && status_busy(status)) begin
          seen_busy = 1'b1;
        end
      end
    join
    wait_rows(8 * (long_pass + 1));
    if (!seen_busy) begin
      fail("STATUS.BUSY never read 1 while passes ran");
    end

    // ENABLE = 0 written during a pass stops the unit after it
    run_passes(long_pass + 1, pass + 1);
    beat_limit = pass_start[pass] + 6;
    wait_beats(beat_limit);
    wait_started(pass);
    apb_write(ADDR_CTRL, 32'h0);
    if (pass_len[pass + 1] != reg_pass_len) begin
      apb_write(ADDR_PASS_LEN, pass_len[pass + 1]);
    end
    wait_sync();
    beat_limit = pass_start[pass + 2];
    wait_rows(8 * (pass + 1));
    wait_clk(300);
    if (res_next != 8 * (pass + 1) || a_next - pass_start[pass + 1] != held_beats(pass + 1)
        || b_next - pass_start[pass + 1] != held_beats(pass + 1)) begin
      fail($sformatf("unit went on after CTRL.ENABLE 0: rows %0d, beats %0d/%0d of the next pass", res_next - 8 * (pass + 1),
                     a_next - pass_start[pass + 1], b_next - pass_start[pass + 1]));
    end
    apb_read(ADDR_STATUS, status);
    if (status_busy(status)) begin
      fail("STATUS.BUSY 1 after the unit stopped");
    end
    res_limit = 8 * (pass + 2);
    start_core();
    wait_rows(8 * (pass + 2));

    // rows held by a low res_ready keep BUSY at 1
    run_passes(pass + 2, pass + 3);
    wait_beats(pass_start[pass + 3]);
    res_mode = RES_NEVER;
    wait_clk(100);
    apb_read(ADDR_STATUS, status);
    if (!status_busy(status)) begin
      fail("STATUS.BUSY 0 with result rows held by res_ready");
    end
    res_mode = RES_ALWAYS;
    wait_rows(8 * (pass + 3));
  endtask

  task automatic test_passes();
    logic [31:0] status;
    int seen;
    int reads;
    int changes;
    bit done;
    a_valid_pct = 100;
    b_valid_pct = 100;
    res_mode = RES_ALWAYS;
    seen = 0;
    reads = 0;
    changes = 0;
    done = 1'b0;
    start_core();
    fork
      begin
        run_passes(0, pass_count);
        wait_rows(8 * pass_count);
        done = 1'b1;
      end
      while (!done) begin
        apb_read(ADDR_STATUS, status);
        reads++;
        if (status_passes(status) < seen || status_passes(status) > (apb_sample_passes % 65536)) begin
          fail($sformatf("STATUS.PASSES read %0d after %0d, with %0d passes delivered", status_passes(status), seen,
                         apb_sample_passes));
        end
        if (status_passes(status) != seen) begin
          changes++;
        end
        seen = status_passes(status);
      end
    join
    $display("STATUS read %0d times during %0d passes, PASSES changed %0d times", reads, pass_count, changes);
    check_spacing(0, pass_count);
    if (changes < 4) begin
      fail("bench: too few PASSES changes seen while polling");
    end
  endtask

  // main
  initial begin
    string cases;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("cases=%s", case_root)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", clk_period)) begin
    end
    rng_seed(seed);
    $display("test %s, seed %0d, clk period %0.5f ns", test_name, seed, clk_period);
    announce_gate_checks();

    case (test_name)
      "workload": load_case("workload");
      "random": begin
        load_case("random");
        load_case("walk");
      end
      "saturate": load_case("saturate");
      "flush_zero": begin
        load_case("flush");
        load_case("zero");
        load_case("renorm");
      end
      "stalls": begin
        load_case("workload");
        hold_first = pass_count;
        load_case("random");
      end
      "reset_core": begin
        load_case("saturate");
        load_case("random");
      end
      "reset_apb": begin
        load_case("saturate");
        load_case("workload");
      end
      "reset_short": begin
        load_case("saturate");
        load_case("random");
      end
      "apb": load_case("random");
      "passes": begin
        repeat (16) load_case("short");
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if ($value$plusargs("case=%s", cases)) begin
      pass_count = 0;
      beat_count = 0;
      load_case(cases);
      hold_first = pass_count / 2;
    end

    fork
      begin
        #(100_000.0);
        fail("watchdog: run did not end within 100 us");
        finish_run();
      end
    join_none

    if (test_name == "reset_apb") begin
      power_on_reset_core_first();
    end else begin
      power_on_reset();
    end
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "saturate": test_saturate();
      "flush_zero": test_flush_zero();
      "stalls": test_stalls();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_short": test_reset_short();
      "apb": test_apb();
      "passes": test_passes();
      default: ;
    endcase
    final_checks();
    finish_run();
  end

endmodule
