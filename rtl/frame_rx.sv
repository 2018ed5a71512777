// Receive frame path

module frame_rx
  import masbaton_pkg::*;
(
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic [3:0]       rx_valid,
  output logic [3:0]       rx_ready,
  input  logic [3:0]       rx_last,
  input  logic [127:0]     rx_data,
  input  target_request_t  request,
  output target_response_t response,
  output logic [3:0]       ring_pending,
  output logic [3:0]       ring_flushed
);

  logic        link_reset_n;
  logic        port_reset_n;
  logic        core_reset_n;
  logic        link_ready;
  logic        link_usable;
  logic        link_flush;
  logic        link_flushed;
  logic        core_ready;
  logic        core_usable;
  logic        core_lost_link;
  logic        core_flushed;

  logic        link_gclk;
  logic        link_wake;
  logic        link_busy;
  logic [3:0]  frame_open;
  logic [3:0]  skid_ready;
  logic [3:0]  word_valid;
  logic [3:0]  word_continues;
  logic [3:0]  word_last;
  logic [31:0] word_data [4];
  logic [3:0]  word_taken;
  logic [3:0]  active;
  logic [3:0]  header_pending;
  logic [3:0]  truncated;
  logic [5:0]  length [4];
  logic [6:0]  commit [4];
  logic [6:0]  position [4];
  logic [6:0]  read_count [4];
  logic [3:0]  orphan;
  logic [3:0]  overflow;
  logic [3:0]  room;
  logic [3:0]  writes;
  logic [3:0]  write_request;
  logic [3:0]  grant;
  logic [6:0]  write_gray [4];
  logic [3:0]  write_behind;
  logic        write_valid;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  logic        core_gclk;
  logic        core_busy;
  logic [6:0]  write_count [4];
  logic [6:0]  read_committed [4];
  logic [6:0]  read_gray [4];
  logic [3:0]  read_behind;
  logic [6:0]  write_view [4];
  logic [3:0]  holds_words;
  logic [3:0]  flushed;
  logic [3:0]  read_at_zero;
  logic [1:0]  ring;
  logic        count_write;
  logic        flag_write;
  logic        stage_valid;
  logic [INITIATOR_BITS-1:0] stage_initiator;
  logic        stage_from_buffer;
  logic [6:0]  stage_count;
  logic        response_valid;
  logic [INITIATOR_BITS-1:0] response_initiator;
  logic [31:0] response_data;
  logic [31:0] buffer_read_data;

  // Synchronize the resets
  reset_sync u_link_reset (
    .clk         (link_clk),
    .async_rst_n (link_rst_n),
    .test_mode   (test_mode),
    .rst_n       (link_reset_n)
  );

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // Flush the rings after a reset of either side
  // A side's ring state is cleared on its own clock while the rings are not usable. The link
  // side closes rx_ready first and clears one edge later. Frame tracking at the pins follows
  // the link reset alone, so that the rest of a frame cut by a core reset is still dropped.
  ring_handshake u_handshake (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_flushed   (core_flushed),
    .core_ready     (core_ready),
    .core_usable    (core_usable),
    .core_lost_link (core_lost_link),
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .link_flushed   (link_flushed),
    .link_ready     (link_ready),
    .link_usable    (link_usable)
  );

  assign link_flush = ~link_usable;
  assign link_flushed = ~(|active) & ~(|header_pending) & ~(|write_behind)
                      & (commit[0] == 7'd0) & (commit[1] == 7'd0) & (commit[2] == 7'd0) & (commit[3] == 7'd0);

  // Gate the link clock
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_wake <= 1'b0;
    end else begin
      link_wake <= |rx_valid;
    end
  end

  assign link_busy = (|word_valid) | (|header_pending) | write_valid | (|write_behind);

  // Keep the gate open in reset
  // A flop that comes up set under a reset that starts low is cleared in simulation only by a clock edge.
  clock_gate u_link_gate (
    .clk         (link_clk),
    .enable      (link_wake | link_busy | ~(link_reset_n & link_usable)),
    .test_enable (scan_en),
    .gated_clk   (link_gclk)
  );

  // Write each PHY's frames into its ring
  for (genvar phy = 0; phy < 4; phy++) begin : g_phy
    logic [6:0] used;

    // Track frame boundaries at the pins
    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        frame_open[phy] <= 1'b0;
      end else if (rx_valid[phy] & rx_ready[phy]) begin
        frame_open[phy] <= ~rx_last[phy];
      end
    end

    skid_buffer #(
      .WIDTH (34)
    ) u_skid (
      .clk       (link_gclk),
      .rst_n     (link_reset_n),
      .clear     (link_flush),
      .wake      (rx_valid[phy]),
      .in_valid  (rx_valid[phy]),
      .in_ready  (skid_ready[phy]),
      .in_data   ({frame_open[phy], rx_last[phy], rx_data[32*phy +: 32]}),
      .out_valid (word_valid[phy]),
      .out_ready (word_taken[phy]),
      .out_data  ({word_continues[phy], word_last[phy], word_data[phy]})
    );

    // Classify the head word
    assign position[phy] = commit[phy] + 7'd1 + {1'b0, length[phy]};
    assign used = position[phy] - read_count[phy];
    assign room[phy] = ~used[6];
    assign orphan[phy] = word_continues[phy] & ~active[phy];
    assign overflow[phy] = active[phy] & (length[phy] == 6'd63);
    assign writes[phy] = header_pending[phy] | ~(orphan[phy] | overflow[phy]);
    assign write_request[phy] = link_usable & (header_pending[phy] | (word_valid[phy] & (~writes[phy] | room[phy])));
    assign word_taken[phy] = grant[phy] & ~header_pending[phy];

    // Track the frame in progress
    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        active[phy] <= 1'b0;
        header_pending[phy] <= 1'b0;
        truncated[phy] <= 1'b0;
        length[phy] <= 6'd0;
        commit[phy] <= 7'd0;
      end else if (link_flush) begin
        active[phy] <= 1'b0;
        header_pending[phy] <= 1'b0;
        truncated[phy] <= 1'b0;
        length[phy] <= 6'd0;
        commit[phy] <= 7'd0;
      end else if (grant[phy] & header_pending[phy]) begin
        header_pending[phy] <= 1'b0;
        truncated[phy] <= 1'b0;
        length[phy] <= 6'd0;
        commit[phy] <= position[phy];
      end else if (grant[phy] & ~orphan[phy]) begin
        if (overflow[phy]) begin
          truncated[phy] <= 1'b1;
        end else begin
          length[phy] <= length[phy] + 6'd1;
        end
        active[phy] <= ~word_last[phy];
        header_pending[phy] <= word_last[phy];
      end
    end

    // Publish committed frames
    gray_publisher u_write_publisher (
      .clk       (link_gclk),
      .rst_n     (link_reset_n),
      .committed (commit[phy]),
      .gray      (write_gray[phy]),
      .behind    (write_behind[phy])
    );

    gray_receiver u_read_receiver (
      .clk   (link_clk),
      .rst_n (link_reset_n),
      .gray  (read_gray[phy]),
      .count (read_count[phy])
    );
  end

  // Hold rx_ready low in reset and while the rings are not usable
  // The clear pins already do this in silicon. The port is also gated with the reset because a simulation
  // from a random start clears a flop only on an edge of its reset, and a reset that starts low shows none.
  // Mask ready with a link reset that has no scan bypass, so that in test mode the reset pin
  // reaches rx_ready only through clear pins and no pin-to-pin path appears
  reset_sync u_port_reset (
    .clk         (link_clk),
    .async_rst_n (link_rst_n),
    .test_mode   (1'b0),
    .rst_n       (port_reset_n)
  );

  assign rx_ready = skid_ready & {4{link_usable & port_reset_n}};

  // Share the write port
  round_robin_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (link_gclk),
    .rst_n   (link_reset_n),
    .request (write_request),
    .advance (1'b1),
    .grant   (grant)
  );

  // Register the write
  always_ff @(posedge link_gclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      write_valid <= 1'b0;
      write_address <= 8'd0;
      write_data <= 32'd0;
    end else begin
      write_valid <= |(grant & writes);
      for (int phy = 0; phy < 4; phy++) begin
        if (grant[phy] & header_pending[phy]) begin
          write_address <= {2'(phy), commit[phy][5:0]};
          write_data <= {23'd0, truncated[phy], 2'd0, length[phy]};
        end else if (grant[phy]) begin
          write_address <= {2'(phy), position[phy][5:0]};
          write_data <= word_data[phy];
        end
      end
    end
  end

  // Write on port A, read on port B
  sram_2p_256x32 u_buffer (
    .test_mode     (test_mode),
    .a_clk         (link_gclk),
    .a_select      (write_valid),
    .a_write       (1'b1),
    .a_address     (write_address),
    .a_write_data  (write_data),
    .a_byte_enable (4'hF),
    .a_read_data   (),
    .b_clk         (core_gclk),
    .b_select      (request.valid & ~request.write & ~request.address[10]),
    .b_write       (1'b0),
    .b_address     (request.address[9:2]),
    .b_write_data  (32'd0),
    .b_byte_enable (4'h0),
    .b_read_data   (buffer_read_data)
  );

  // Gate the core clock
  assign core_busy = stage_valid | response_valid | (|read_behind) | ~core_usable | core_lost_link;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (request.valid | core_busy),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

  // Keep the core side counts
  // A flushed ring ignores returned counts until firmware clears its flag, so that a frame
  // taken before a link reset cannot move the pointers of the emptied ring.
  assign ring = request.address[5:4];
  assign count_write = request.valid & request.write & request.address[10] & (request.address[3:2] == 2'd1)
                     & core_usable;
  assign flag_write = request.valid & request.write & request.address[10] & (request.address[3:2] == 2'd2)
                    & request.write_data[0];
  assign core_flushed = (&read_at_zero) & ~(|read_behind);

  for (genvar r = 0; r < 4; r++) begin : g_ring
    logic [6:0] received;

    gray_receiver u_write_receiver (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .gray  (write_gray[r]),
      .count (write_count[r])
    );

    always_ff @(posedge core_gclk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        read_committed[r] <= 7'd0;
      end else if (~core_ready) begin
        read_committed[r] <= 7'd0;
      end else if (count_write && ring == 2'(r) && !flushed[r]) begin
        read_committed[r] <= request.write_data[6:0];
      end
    end

    assign read_at_zero[r] = read_committed[r] == 7'd0;

    gray_publisher u_read_publisher (
      .clk       (core_gclk),
      .rst_n     (core_reset_n),
      .committed (read_committed[r]),
      .gray      (read_gray[r]),
      .behind    (read_behind[r])
    );

    // Flag a flush by the link side
    always_ff @(posedge core_gclk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        flushed[r] <= 1'b0;
      end else if (core_lost_link) begin
        flushed[r] <= 1'b1;
      end else if (flag_write && ring == 2'(r)) begin
        flushed[r] <= 1'b0;
      end
    end

    // Judge the ring empty while the received count lies behind a returned one
    // Firmware may return a read count before the published write count has stepped up to it,
    // for example when it drops a frame after reading its header. The ring then holds more than
    // 64 words by the counts, and must not be presented again.
    assign received = write_count[r] - read_committed[r];
    assign holds_words[r] = (received != 7'd0) & (~received[6] | (received == 7'd64));
    assign write_view[r] = holds_words[r] ? write_count[r] : read_committed[r];

    // Register the event, because its tile may sit across the die
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        ring_pending[r] <= 1'b0;
      end else begin
        ring_pending[r] <= core_usable & ~flushed[r] & holds_words[r];
      end
    end
  end

  assign ring_flushed = flushed;

  // Stage register reads to match the buffer latency
  always_ff @(posedge core_gclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stage_valid <= 1'b0;
      stage_initiator <= '0;
      stage_from_buffer <= 1'b0;
      stage_count <= 7'd0;
    end else begin
      stage_valid <= request.valid & ~request.write;
      if (request.valid) begin
        stage_initiator <= request.initiator;
        stage_from_buffer <= ~request.address[10];
        case (request.address[3:2])
          2'd0:    stage_count <= write_view[ring];
          2'd1:    stage_count <= read_committed[ring];
          default: stage_count <= {6'd0, flushed[ring]};
        endcase
      end
    end
  end

  // Capture DOUT through one mux
  always_ff @(posedge core_gclk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      response_valid <= 1'b0;
      response_initiator <= '0;
      response_data <= 32'd0;
    end else begin
      response_valid <= stage_valid;
      response_initiator <= stage_initiator;
      response_data <= stage_from_buffer ? buffer_read_data : {25'd0, stage_count};
    end
  end

  assign response.valid = response_valid;
  assign response.initiator = response_initiator;
  assign response.read_data = {32'd0, response_data};

endmodule
