// STATUS.SAT clear of rodna_mxu across a reset of the APB domain alone

`timescale 1ns/1ps

module w1c_tb;

  import mxu_pkg::*;

  localparam real CLK_PERIOD = 1.01725;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_PCLKS = 8;
  localparam real SECOND_READ = 50.0;
  localparam real ROW_WAIT = 400.0;
  localparam real TIME_LIMIT = 400000.0;

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] PASS_LEN = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;

  localparam int UPDATES = 40;
  localparam int PASS_ROWS = 8;
  localparam int APB_WAIT_PCLKS = 16;
  localparam int STATUS_READS = 30;

  // Full-scale operands at exponent 0. Every pQ is +32768, so each Q
  // accumulator passes the 24-bit limit at the 32nd update and its row
  // leaves as Q = 0x7FFF, I = 0 and E = 1.
  localparam logic [7:0] MANTISSA = 8'h80;
  localparam logic [15:0] ROW_Q = 16'h7FFF;
  localparam logic [5:0] ROW_EXPONENT = 6'd1;

  // sweeps
  localparam int A_TRIES = 37;
  localparam real A_FIRST = 0.5;
  localparam real A_LAST = 9.5;
  localparam int B_FINE_TRIES = 30;
  localparam int B_TRIES = 40;
  localparam real B_STEP = 0.1;
  localparam real B_COARSE_STEP = 0.6;
  localparam int C_TRIES = 40;
  localparam real C_FIRST = 10.0;
  localparam real C_LAST = 13.0;
  localparam int D_TRIES = 19;
  localparam real D_FIRST = 0.5;
  localparam real D_LAST = 9.5;
  localparam int LOW_PCLKS_MAX = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  logic opa_valid = 1'b0;
  logic [A_BITS-1:0] opa_data;
  wire opa_ready;
  logic opb_valid = 1'b0;
  logic [B_BITS-1:0] opb_data;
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

  // checks
  int checks = 0;
  int failed = 0;

  function automatic void check(bit good, string reason);
    checks++;
    if (!good) begin
      failed++;
      $display("w1c: FAIL at %0.3f ns: %s", $realtime, reason);
    end
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // operand beats
  initial begin
    for (int element = 0; element < ROWS; element++) begin
      opa_data[A_ELEM_BITS * element +: A_ELEM_BITS] = {5'd0, MANTISSA, MANTISSA};
    end
    for (int element = 0; element < COLS; element++) begin
      opb_data[16 * element +: 16] = {MANTISSA, MANTISSA};
    end
    opb_data[B_BITS-1 -: 5] = 5'd0;
  end

  int beat_limit = 0;
  int a_accepted = 0;
  int b_accepted = 0;

  always @(negedge clk) begin
    opa_valid = a_accepted < beat_limit;
    opb_valid = b_accepted < beat_limit;
  end

  // results
  bit watching = 1'b0;
  int rows = 0;
  int wrong_rows = 0;
  int unknown_samples = 0;
  realtime first_unknown = 0;

  function automatic bit row_as_expected(logic [RES_BITS-1:0] row);
    for (int element = 0; element < COLS; element++) begin
      if (row[32 * element +: 32] !== {ROW_Q, 16'd0}) return 1'b0;
    end
    return row[RES_BITS-1 -: 6] === ROW_EXPONENT;
  endfunction

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown(res_valid)) begin
        if (unknown_samples == 0) first_unknown = $realtime;
        unknown_samples++;
      end else if (res_valid) begin
        rows++;
        if (!row_as_expected(res_data)) begin
          if (wrong_rows == 0) $display("w1c: row %0d reads %h", rows, res_data);
          wrong_rows++;
        end
      end
    end
    if (opa_valid && opa_ready === 1'b1) a_accepted++;
    if (opb_valid && opb_ready === 1'b1) b_accepted++;
  end

  // APB master, driving on the falling edge of pclk. An access returns at
  // the pclk edge where it ends and leaves the bus in its access phase, so
  // that the caller can start the next one back to back or end it.
  realtime access_end = 0;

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
        access_end = $realtime;
      end
    end
    good = ended && !error;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output bit good);
    apb_access(1'b0, address, '0, value, good);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit good);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored, good);
    apb_idle();
  endtask

  function automatic string status_text(logic [31:0] value, bit good);
    if (!good) return "no STATUS read";
    return $sformatf("STATUS %h (BUSY %b SAT %b SYNC %b)", value, value[0], value[1], value[2]);
  endfunction

  // Reads STATUS until SYNC is 0, or until SAT is set as well
  task automatic read_until_synced(input bit want_sat, output logic [31:0] value, output bit synced);
    bit good = 1'b0;
    synced = 1'b0;
    for (int read = 0; read < STATUS_READS && !synced; read++) begin
      apb_read(STATUS, value, good);
      synced = good && value[2] === 1'b0 && (!want_sat || value[1] === 1'b1);
    end
    if (!good) value = 'x;
  endtask

  // Enable, one saturating pass, then SAT must read 1 with SYNC at 0
  task automatic saturate(string label);
    logic [31:0] value;
    bit good;
    bit synced;
    int first_row;

    apb_write(PASS_LEN, UPDATES, good);
    check(good, $sformatf("%s: the write of PASS_LEN did not end without error", label));
    apb_write(CTRL, 32'd1, good);
    check(good, $sformatf("%s: the write of CTRL did not end without error", label));
    read_until_synced(1'b0, value, synced);
    check(synced, $sformatf("%s: SYNC did not return to 0 after enabling, %s", label, status_text(value, 1'b1)));

    first_row = rows;
    beat_limit += UPDATES;
    fork
      wait (rows >= first_row + PASS_ROWS);
      #(ROW_WAIT);
    join_any
    disable fork;
    check(a_accepted == beat_limit && b_accepted == beat_limit,
          $sformatf("%s: %0d A and %0d B beats accepted, expected %0d of each", label, a_accepted, b_accepted, beat_limit));
    check(rows == first_row + PASS_ROWS, $sformatf("%s: %0d rows delivered, expected %0d", label, rows - first_row, PASS_ROWS));

    read_until_synced(1'b1, value, synced);
    check(synced, $sformatf("%s: SAT=1 with SYNC=0 not read before the W1C, %s", label, status_text(value, 1'b1)));
  endtask

  // One try. The W1C ends at pclk edge P0, back to back behind the writes
  // named by ahead, and preset_n falls the offset after edge P0 + edge_index.
  typedef enum {AHEAD_NONE, AHEAD_CTRL, AHEAD_PASS_LEN, AHEAD_BOTH} ahead_t;
  int lost = 0;

  task automatic try_clear(string label, ahead_t ahead, int edge_index, realtime offset, int low_pclks);
    logic [31:0] ignored;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] ctrl_value;
    logic [31:0] pass_len_value;
    bit good;
    bit synced;
    bit second_good;
    int rows_at_clear;
    realtime clear_end;

    rows_at_clear = rows;
    if (ahead == AHEAD_CTRL || ahead == AHEAD_BOTH) begin
      apb_access(1'b1, CTRL, 32'd1, ignored, good);
      check(good, $sformatf("%s: the write of CTRL did not end without error", label));
    end
    if (ahead == AHEAD_PASS_LEN || ahead == AHEAD_BOTH) begin
      apb_access(1'b1, PASS_LEN, UPDATES, ignored, good);
      check(good, $sformatf("%s: the write of PASS_LEN did not end without error", label));
    end
    apb_access(1'b1, STATUS, 32'h2, ignored, good);
    clear_end = access_end;
    check(good, $sformatf("%s: the W1C did not end without error", label));
    fork
      apb_idle();
      begin
        wait_until(clear_end + edge_index * PCLK_PERIOD + offset);
        preset_n = 1'b0;
        #(low_pclks * PCLK_PERIOD);
        preset_n = 1'b1;
      end
    join

    read_until_synced(1'b0, first_value, synced);
    check(synced, $sformatf("%s: SYNC did not return to 0 after the APB reset, %s", label, status_text(first_value, 1'b1)));
    #(SECOND_READ);
    apb_read(STATUS, second_value, second_good);
    if (synced && (first_value[1] !== 1'b0 || !second_good || second_value[1] !== 1'b0)) lost++;
    check(synced && first_value[1] === 1'b0 && second_good && second_value[1] === 1'b0,
          $sformatf("%s, fall %0.3f ns after P%0d, low %0d pclk: %s at the first SYNC 0 read, %s %0.0f ns later",
                    label, offset, edge_index, low_pclks, synced ? status_text(first_value, 1'b1) : "SYNC not back at 0",
                    status_text(second_value, second_good), SECOND_READ));
    check(rows == rows_at_clear, $sformatf("%s: %0d rows delivered after the W1C", label, rows - rows_at_clear));

    apb_read(CTRL, ctrl_value, good);
    apb_read(PASS_LEN, pass_len_value, second_good);
    check(good && second_good && ctrl_value === 32'd0 && pass_len_value === 32'(PASS_MAX),
          $sformatf("%s: CTRL reads %h and PASS_LEN %h after the APB reset", label, ctrl_value, pass_len_value));
  endtask

  // cases
  function automatic real sweep(real first, real last, int tries, int index);
    return first + (last - first) * index / (tries - 1);
  endfunction

  task automatic run_case(string name);
    int tries;
    int failed_before;
    int lost_before;
    realtime started;
    string label;
    realtime offset;
    int edge_index;
    ahead_t ahead;
    bit synced;
    int low_pclks;
    logic [31:0] value;
    bit good;

    case (name)
      "a": tries = A_TRIES;
      "b": tries = B_TRIES;
      "c": tries = C_TRIES;
      "d": tries = D_TRIES;
      default: begin
        check(1'b0, $sformatf("no case %s", name));
        return;
      end
    endcase
    failed_before = failed;
    lost_before = lost;
    started = $realtime;

    // A write right behind another must end while the other's transfer is
    // still in flight, which SYNC shows.
    if (name == "c") begin
      apb_access(1'b1, CTRL, 32'd1, value, good);
      apb_access(1'b0, STATUS, '0, value, good);
      apb_idle();
      check(good && value[2] === 1'b1,
            $sformatf("case c: SYNC not 1 in a read right behind a CTRL write, %s", status_text(value, good)));
      read_until_synced(1'b1, value, synced);
      check(synced, $sformatf("case c: SAT=1 with SYNC=0 not read before the W1C, %s", status_text(value, 1'b1)));
    end

    for (int index = 0; index < tries; index++) begin
      low_pclks = 1 + index % LOW_PCLKS_MAX;
      ahead = AHEAD_NONE;
      edge_index = 0;
      case (name)
        "a": offset = sweep(A_FIRST, A_LAST, A_TRIES, index);
        "b": begin
          if (index < B_FINE_TRIES) begin
            edge_index = 1;
            offset = B_STEP * (index + 1);
          end else begin
            edge_index = 2 + (index - B_FINE_TRIES) % 2;
            offset = B_STEP + B_COARSE_STEP * ((index - B_FINE_TRIES) / 2);
          end
        end
        "c": begin
          offset = sweep(C_FIRST, C_LAST, C_TRIES, index);
          ahead = index % 2 ? AHEAD_PASS_LEN : AHEAD_CTRL;
        end
        "d": begin
          offset = sweep(D_FIRST, D_LAST, D_TRIES, index);
          ahead = AHEAD_BOTH;
        end
      endcase
      label = $sformatf("case %s try %0d", name, index);
      if (ahead == AHEAD_CTRL) label = {label, " behind CTRL"};
      if (ahead == AHEAD_PASS_LEN) label = {label, " behind PASS_LEN"};
      try_clear(label, ahead, edge_index, offset, low_pclks);
      saturate(label);
    end

    $display("w1c: case %s, %0d tries, %0d lost, %0d checks failed, %0.1f us", name, tries, lost - lost_before,
             failed - failed_before, ($realtime - started) / 1000.0);
  endtask

  // run
  initial begin
    string cases;

    if (!$value$plusargs("case=%s", cases)) cases = "abcd";

    repeat (RESET_PCLKS) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    preset_n = 1'b1;
    watching = 1'b1;

    saturate("start");
    for (int index = 0; index < cases.len(); index++) begin
      run_case(cases.substr(index, index));
    end

    check(wrong_rows == 0, $sformatf("%0d of %0d rows differ from the saturated row", wrong_rows, rows));
    check(unknown_samples == 0,
          $sformatf("res_valid unknown in %0d samples, the first at %0.3f ns", unknown_samples, first_unknown));
    $display("w1c: %0d rows, %0d A and %0d B beats", rows, a_accepted, b_accepted);
    $display("w1c: %0d checks, %0d failed", checks, failed);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("w1c: FAIL at %0.3f ns: the run did not reach its end", $realtime);
    $display("w1c: %0d checks, %0d failed", checks, failed + 1);
    $finish;
  end

endmodule
