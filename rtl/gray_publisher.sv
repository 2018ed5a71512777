// Gray count publisher

module gray_publisher (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] committed,
  output logic [6:0] gray,
  output logic       behind
);

  logic [6:0] published;
  logic [6:0] next;

  // Decode the published count
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      published[i] = ^(gray >> i);
    end
  end

  assign behind = published != committed;
  assign next = published + 7'd1;

  // Step one count per cycle, so that one bit changes between any two values the reader samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray <= 7'd0;
    end else if (behind) begin
      gray <= next ^ (next >> 1);
    end
  end

endmodule
