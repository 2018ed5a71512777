// Host command and completion ports

module host_if #(
  parameter int SEQUENCERS = 3
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [63:0]           cmd_data,
  output logic                  cpl_valid,
  input  logic                  cpl_ready,
  output logic [63:0]           cpl_data,
  output logic [SEQUENCERS-1:0] command_valid,
  input  logic [SEQUENCERS-1:0] command_ready,
  output logic [127:0]          command_data,
  input  logic [SEQUENCERS-1:0] completion_valid,
  output logic [SEQUENCERS-1:0] completion_ready,
  input  logic [63:0]           completion_data [SEQUENCERS],
  output logic                  bad_port
);

  logic                  gclk;
  logic                  wake;
  logic                  busy;
  logic                  command_skid_ready;
  logic                  completion_skid_valid;
  logic                  port_reset_n;
  logic                  word_valid;
  logic [63:0]           word;
  logic                  word_taken;
  logic                  have_first;
  logic                  accepted;
  logic [1:0]            port;
  logic [SEQUENCERS-1:0] grant;
  logic [SEQUENCERS-1:0] pick;
  logic [SEQUENCERS-1:0] transfer;
  logic                  regrant;
  logic                  room;
  logic [63:0]           merged;

  // Gate the clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wake <= 1'b0;
    end else begin
      wake <= cmd_valid | (|completion_valid);
    end
  end

  assign busy = word_valid | (|command_valid) | bad_port | completion_skid_valid | (|grant);

  // Keep the gate open in reset
  // A flop that comes up set under a reset that starts low is cleared in simulation only by a clock edge.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (wake | busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Take command words
  skid_buffer #(
    .WIDTH (64)
  ) u_command_skid (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .wake      (cmd_valid),
    .in_valid  (cmd_valid),
    .in_ready  (command_skid_ready),
    .in_data   (cmd_data),
    .out_valid (word_valid),
    .out_ready (word_taken),
    .out_data  (word)
  );

  // Assemble descriptors and route them by port
  // A descriptor waits here while its tile FIFO is full, and the words behind it wait in the
  // skid buffer, which is the head-of-line blocking that the host sees.
  assign accepted = |(command_valid & command_ready);
  assign word_taken = word_valid & (~(|command_valid) | accepted);
  assign port = command_data[1:0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      have_first <= 1'b0;
      command_data <= 128'd0;
      command_valid <= '0;
      bad_port <= 1'b0;
    end else begin
      command_valid <= command_valid & ~command_ready;
      bad_port <= 1'b0;
      if (word_taken & ~have_first) begin
        have_first <= 1'b1;
        command_data[63:0] <= word;
      end else if (word_taken) begin
        have_first <= 1'b0;
        command_data[127:64] <= word;
        bad_port <= 32'(port) >= SEQUENCERS;
        for (int t = 0; t < SEQUENCERS; t++) begin
          if (32'(port) == t) begin
            command_valid[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Merge completions round-robin
  assign completion_ready = grant & {SEQUENCERS{room}};
  assign transfer = completion_valid & completion_ready;
  assign regrant = (|transfer) | ~(|(grant & completion_valid));

  round_robin_arbiter #(
    .N (SEQUENCERS)
  ) u_arbiter (
    .clk     (gclk),
    .rst_n   (rst_n),
    .request (completion_valid & ~transfer),
    .advance (regrant),
    .grant   (pick)
  );

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
    end else if (regrant) begin
      grant <= pick;
    end
  end

  always_comb begin
    merged = 64'd0;
    for (int t = 0; t < SEQUENCERS; t++) begin
      if (grant[t]) begin
        merged = completion_data[t];
      end
    end
  end

  skid_buffer #(
    .WIDTH (64)
  ) u_completion_skid (
    .clk       (gclk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .wake      (1'b1),
    .in_valid  (|transfer),
    .in_ready  (room),
    .in_data   (merged),
    .out_valid (completion_skid_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_data)
  );

  // Hold the handshakes low in reset
  // The clear pins already do this in silicon. The ports are also gated with a reset of their own,
  // because a simulation from a random start clears a flop only on an edge of its reset, and a
  // synchronized reset that starts low shows none. That synchronizer has no scan bypass, so the
  // reset pin reaches the ports only through clear pins.
  reset_sync u_port_reset (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .test_mode   (1'b0),
    .rst_n       (port_reset_n)
  );

  assign cmd_ready = command_skid_ready & port_reset_n;
  assign cpl_valid = completion_skid_valid & port_reset_n;

endmodule
