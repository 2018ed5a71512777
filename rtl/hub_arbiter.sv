// Round-robin arbiter

module hub_arbiter #(
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] served;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] served_next;

  // Prefer requests above the last winner, then wrap to the lowest
  assign masked = request & ~served;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  // Mark the winner and everything below it as served
  for (genvar i = 0; i < WIDTH; i++) begin : g_served
    assign served_next[i] = |grant[WIDTH-1:i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= '0;
    end else if (request != '0) begin
      served <= served_next;
    end
  end

endmodule
