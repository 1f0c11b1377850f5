// Output FIFO: four rows with their saturation and last-row flags

module mxu_out_fifo
  import mxu_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic push,
  input  logic [RES_BITS-1:0] push_data,
  input  logic push_sat,
  input  logic push_last,
  input  logic res_ready,
  output logic res_valid,
  output logic [RES_BITS-1:0] res_data,
  output logic delivered,
  output logic delivered_sat,
  output logic delivered_last,
  output logic nonempty
);

  localparam int DEPTH = 4;
  localparam int ENTRY_BITS = RES_BITS + 2;

  logic control_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;
  logic full;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0] head;

  assign delivered = res_valid && res_ready;

  // pointers and count
  mxu_clock_gate u_control_gate (
    .clk(clk),
    .enable(push || delivered || reset_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_comb begin
    count_next = count;
    if (push && !delivered) begin
      count_next = count + 3'd1;
    end else if (delivered && !push) begin
      count_next = count - 3'd1;
    end
  end

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (delivered) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      res_valid <= count_next != '0;
    end
  end

  assign full = count[2];
  assign nonempty = res_valid;

  // the stall leaves at most three entries in use
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && full));
    end
  end

  // entries, each behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    mxu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [ENTRY_BITS-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= {push_last, push_sat, push_data};
    end

    assign entries[entry] = data;
  end

  assign head = entries[read_pointer];
  assign res_data = head[RES_BITS-1:0];
  assign delivered_sat = head[RES_BITS];
  assign delivered_last = head[RES_BITS+1];

endmodule
