// Two-entry FIFO with its own clock gate

module seq_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic [1:0]       count,
  output logic             full,
  output logic             empty
);

  logic             fifo_clk;
  logic             remove;
  logic             read_pointer;
  logic             write_pointer;
  logic [WIDTH-1:0] entries [2];

  assign empty  = count == 2'd0;
  assign full   = count[1];
  assign remove = pop && !empty;

  // Clock the FIFO only on traffic
  clock_gate u_gate (
    .clk         (clk),
    .enable      (push || remove | ~(rst_n)),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  // Track the entries
  assign write_pointer = read_pointer ^ count[0];

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= 2'd0;
      read_pointer <= 1'b0;
    end else begin
      count        <= count + {1'b0, push} - {1'b0, remove};
      read_pointer <= read_pointer ^ remove;
    end
  end

  // Write the entries
  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge fifo_clk or negedge rst_n) begin
      if (!rst_n) begin
        entries[i] <= '0;
      end else if (push && write_pointer == 1'(i)) begin
        entries[i] <= push_data;
      end
    end
  end

  assign head = entries[read_pointer];

  // Check that callers push only while there is room
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full));

endmodule
