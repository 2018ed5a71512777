// Ring reset handshake

module ring_handshake (
  input  logic core_clk,
  input  logic core_reset_n,
  input  logic core_flushed,
  output logic core_ready,
  output logic core_usable,
  output logic core_lost_link,
  input  logic link_clk,
  input  logic link_reset_n,
  input  logic link_flushed,
  output logic link_ready,
  output logic link_usable
);

  logic core_alive;
  logic link_alive;
  logic core_alive_link;
  logic core_ready_link;
  logic link_ready_core;
  logic link_alive_core;

  // Each reset clears only its own side. The other side learns of it through a pair of flops
  // that are raised and dropped in turn, so that even the shortest reset is seen, every ring
  // is flushed at both ends, and neither side uses the other's counts before both are flushed.
  // core_alive and link_ready carry a core reset to the link side, link_alive and core_ready a
  // link reset to the core side.

  // Bring each side's flops across
  // A side's view of a flop that the other side drops in reset comes out of its own reset
  // high, so it waits until it has really seen the flop low.
  sync_2ff u_core_alive_sync (
    .clk      (link_clk),
    .rst_n    (link_reset_n),
    .async_in (core_alive),
    .sync_out (core_alive_link)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_ready_sync (
    .clk      (link_clk),
    .rst_n    (link_reset_n),
    .async_in (core_ready),
    .sync_out (core_ready_link)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_link_ready_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (link_ready),
    .sync_out (link_ready_core)
  );

  sync_2ff u_link_alive_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (link_alive),
    .sync_out (link_alive_core)
  );

  // Step the core side
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_alive <= 1'b0;
      core_ready <= 1'b0;
      core_usable <= 1'b0;
      core_lost_link <= 1'b0;
    end else begin
      core_alive <= core_alive | ~link_ready_core;
      core_ready <= link_alive_core & (core_ready | core_flushed);
      core_usable <= core_alive & link_ready_core & core_ready;
      core_lost_link <= core_ready & ~link_alive_core;
    end
  end

  // Step the link side
  // The usable flops add a third stage, so that counts that changed with the other side's
  // flop have passed their own two-flop synchronizers before they are used.
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_alive <= 1'b0;
      link_ready <= 1'b0;
      link_usable <= 1'b0;
    end else begin
      link_alive <= link_alive | ~core_ready_link;
      link_ready <= core_alive_link & (link_ready | link_flushed);
      link_usable <= link_ready & link_alive & core_ready_link;
    end
  end

endmodule
