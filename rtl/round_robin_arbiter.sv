// Round-robin arbiter

module round_robin_arbiter #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_BITS = N > 1 ? $clog2(N) : 1;

  logic [INDEX_BITS-1:0] last;
  logic [INDEX_BITS-1:0] winner;

  // Take the lowest request above the last winner, else the lowest of all
  always_comb begin
    grant = '0;
    winner = last;
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i]) begin
        grant = '0;
        grant[i] = 1'b1;
        winner = INDEX_BITS'(i);
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (request[i] && i > int'(last)) begin
        grant = '0;
        grant[i] = 1'b1;
        winner = INDEX_BITS'(i);
      end
    end
  end

  // Move the priority past the winner once its grant is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= INDEX_BITS'(N - 1);
    end else if (advance && request != '0) begin
      last <= winner;
    end
  end

endmodule
