// Four-beat buffer: each operand skid buffer, and the rows of the output FIFO
//
// We hold the oldest beat in a head register, so that its reader (the issue
// stage, or the res port) takes it straight from flops, and up to three
// younger beats in a ring behind it. A
// beat pushed into an empty buffer goes straight to the head, any other joins
// the ring, and each pop refills the head from the ring. When the only beat
// leaves as a new one arrives, the new one goes to the head and its copy in
// the ring is skipped, so that the ring's write gates never wait for the pop.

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

  localparam int RING = 3;

  logic control_clk;
  logic [2:0] count;
  logic [2:0] count_next;
  logic [RING-1:0] write_select;
  logic [RING-1:0] read_select;
  logic ring_nonempty;
  logic ring_push;
  logic ring_pop;
  logic head_load;
  logic head_clk;
  logic [RING-1:0] entry_clk;
  logic [RING-1:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0] ring_data;

  assign full = count[2];

  // the ring holds every beat but the head
  assign ring_nonempty = count[2] || count[1];
  assign ring_push = push && count != 3'd0;
  assign ring_pop = pop && (ring_nonempty || push);
  assign head_load = (push && count == 3'd0) || ring_pop;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // count, flags and ring pointers
  mxu_clock_gate u_control_gate (
    .clk(clk),
    .enable(push || pop || reset_active),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      count <= '0;
      nonempty <= 1'b0;
      write_select <= RING'(1);
      read_select <= RING'(1);
    end else begin
      count <= count_next;
      nonempty <= count_next != 3'd0;
      if (ring_push) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      if (ring_pop) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
    end
  end

  // ring entries, each behind its own gate
  for (genvar entry = 0; entry < RING; entry++) begin : gen_entry
    logic [WIDTH-1:0] data;

    mxu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((ring_push && write_select[entry]) || reset_active),
      .test_enable(scan_en),
      .gated_clk(entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      data <= push_data;
    end

    assign entries[entry] = data;
  end

  always_comb begin
    ring_data = '0;
    for (int entry = 0; entry < RING; entry++) begin
      if (read_select[entry]) begin
        ring_data = ring_data | entries[entry];
      end
    end
  end

  // head
  mxu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load || reset_active),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= ring_nonempty ? ring_data : push_data;
  end

endmodule
