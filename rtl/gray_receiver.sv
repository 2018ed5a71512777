// Gray count receiver

module gray_receiver (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] gray,
  output logic [6:0] count
);

  logic [6:0] synced;

  sync_2ff #(
    .WIDTH (7)
  ) u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (gray),
    .sync_out (synced)
  );

  // Decode the synchronized count
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      count[i] = ^(synced >> i);
    end
  end

endmodule
