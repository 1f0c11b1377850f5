// Four-beat operand buffer

module mxu_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic reset_n,
  input  logic reset_active,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic nonempty,
  output logic full
);

  localparam int DEPTH = 4;

  logic control_clk;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // pointers and count
  mxu_clock_gate u_control_gate (
    .clk(clk),
    .enable(push || pop || reset_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  assign nonempty = count != '0;
  assign full = count[2];

  // entries, each behind its own gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    mxu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  assign head_data = entries[read_pointer];

endmodule
