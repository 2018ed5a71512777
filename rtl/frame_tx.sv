// Transmit frame path

module frame_tx
  import masbaton_pkg::*;
(
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  output logic [3:0]       tx_valid,
  input  logic [3:0]       tx_ready,
  output logic [3:0]       tx_last,
  output logic [127:0]     tx_data,
  input  target_request_t  request,
  output target_response_t response,
  output logic [3:0]       ring_pending,
  output logic [3:0]       ring_flushed
);

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_HEADER,
    RING_PAYLOAD
  } ring_state_t;

  logic        link_reset_n;
  logic        port_reset_n;
  logic        core_reset_n;
  logic        core_ready;
  logic        core_lost_link;
  logic        core_flushed;

  logic        link_gclk;
  logic        link_wake;
  logic        link_busy;
  logic        link_ready;
  logic        usable;
  logic        link_flushed;
  logic [6:0]  write_sync [4];
  logic [6:0]  write_seen [4];
  ring_state_t state [4];
  logic [6:0]  read_position [4];
  logic [5:0]  remaining [4];
  logic [1:0]  occupancy [4];
  logic [3:0]  lane_valid;
  logic [3:0]  lane_last;
  logic [3:0]  skid_valid;
  logic [3:0]  skid_last;
  logic [31:0] skid_data [4];
  logic [3:0]  fetch_request;
  logic [3:0]  grant;
  logic [3:0]  idle;
  logic [3:0]  at_zero;
  logic [3:0]  has_words;
  logic [6:0]  read_gray [4];
  logic [3:0]  read_behind;
  logic        fetch_valid;
  logic [1:0]  fetch_ring;
  logic        fetch_header;
  logic        fetch_last;
  logic [7:0]  fetch_address;
  logic        capture_valid;
  logic [1:0]  capture_ring;
  logic        capture_header;
  logic        capture_last;
  logic [31:0] buffer_word;

  logic        core_gclk;
  logic        core_busy;
  logic        ready;
  logic [6:0]  write_committed [4];
  logic [6:0]  write_gray [4];
  logic [3:0]  write_behind;
  logic [6:0]  read_count [4];
  logic [6:0]  read_view [4];
  logic [3:0]  flushed;
  logic [3:0]  write_at_zero;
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
  // The link side follows the link reset alone, so that a frame it has started survives a core
  // reset. It learns of a core reset from the handshake, finishes its frames, rewinds every ring
  // to 0 and only then reports itself flushed. The core side clears its counts on its own clock.
  ring_handshake u_handshake (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .core_flushed   (core_flushed),
    .core_ready     (core_ready),
    .core_usable    (ready),
    .core_lost_link (core_lost_link),
    .link_clk       (link_clk),
    .link_reset_n   (link_reset_n),
    .link_flushed   (link_flushed),
    .link_ready     (link_ready),
    .link_usable    (usable)
  );

  // Gate the link clock
  always_ff @(posedge link_clk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_wake <= 1'b0;
    end else begin
      link_wake <= ~usable | (|has_words);
    end
  end

  assign link_busy = (|(~idle)) | fetch_valid | capture_valid | (|lane_valid) | (|read_behind);

  clock_gate u_link_gate (
    .clk         (link_clk),
    .enable      (link_wake | link_busy),
    .test_enable (scan_en),
    .gated_clk   (link_gclk)
  );

  // Report the rings flushed once every one is rewound
  // The frame logic trusts the counts only while usable. A new count passes three flops before
  // use, one more than the handshake, so a count cleared by a reset is never acted on.
  assign link_flushed = (&idle) & (&at_zero) & ~(|read_behind);

  // Send each ring's frames to its PHY
  for (genvar r = 0; r < 4; r++) begin : g_ring
    logic pending;
    logic push;
    logic pop;
    logic main_free;
    logic payload_grant;

    gray_receiver u_write_receiver (
      .clk   (link_clk),
      .rst_n (link_reset_n),
      .gray  (write_gray[r]),
      .count (write_sync[r])
    );

    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        write_seen[r] <= 7'd0;
      end else begin
        write_seen[r] <= write_sync[r];
      end
    end

    assign has_words[r] = write_sync[r] != read_position[r];
    assign pending = write_seen[r] != read_position[r];
    assign idle[r] = state[r] == RING_IDLE;
    assign at_zero[r] = read_position[r] == 7'd0;

    // Ask for a header, or for a payload word the count covers or a flush must finish
    assign fetch_request[r] = (idle[r] & usable & pending)
                            | ((state[r] == RING_PAYLOAD) & ~occupancy[r][1] & (pending | ~usable));
    assign payload_grant = grant[r] & (state[r] == RING_PAYLOAD);

    // Track the frame in progress
    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        state[r] <= RING_IDLE;
        read_position[r] <= 7'd0;
        remaining[r] <= 6'd0;
      end else if (grant[r]) begin
        read_position[r] <= read_position[r] + 7'd1;
        if (idle[r]) begin
          state[r] <= RING_HEADER;
        end else begin
          remaining[r] <= remaining[r] - 6'd1;
          if (remaining[r] == 6'd1) begin
            state[r] <= RING_IDLE;
          end
        end
      end else if (capture_valid & capture_header & (capture_ring == 2'(r))) begin
        remaining[r] <= buffer_word[5:0];
        state[r] <= (buffer_word[5:0] == 6'd0) ? RING_IDLE : RING_PAYLOAD;
      end else if (idle[r] & ~link_ready) begin
        read_position[r] <= 7'd0;
      end
    end

    // Return the read count
    gray_publisher u_read_publisher (
      .clk       (link_gclk),
      .rst_n     (link_reset_n),
      .committed (read_position[r]),
      .gray      (read_gray[r]),
      .behind    (read_behind[r])
    );

    // Buffer the words, credited at the fetch
    assign push = capture_valid & ~capture_header & (capture_ring == 2'(r));
    assign pop = lane_valid[r] & tx_ready[r];
    assign main_free = ~lane_valid[r] | tx_ready[r];

    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        occupancy[r] <= 2'd0;
      end else begin
        occupancy[r] <= occupancy[r] + {1'b0, payload_grant} - {1'b0, pop};
      end
    end

    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        lane_valid[r] <= 1'b0;
        lane_last[r] <= 1'b0;
        tx_data[32*r +: 32] <= 32'd0;
      end else if (main_free) begin
        lane_valid[r] <= skid_valid[r] | push;
        if (skid_valid[r] | push) begin
          lane_last[r] <= skid_valid[r] ? skid_last[r] : capture_last;
          tx_data[32*r +: 32] <= skid_valid[r] ? skid_data[r] : buffer_word;
        end
      end
    end

    always_ff @(posedge link_gclk or negedge link_reset_n) begin
      if (!link_reset_n) begin
        skid_valid[r] <= 1'b0;
        skid_last[r] <= 1'b0;
        skid_data[r] <= 32'd0;
      end else begin
        skid_valid[r] <= ~main_free & (skid_valid[r] | push);
        if (push & ~main_free) begin
          skid_last[r] <= capture_last;
          skid_data[r] <= buffer_word;
        end
      end
    end
  end

  // Hold the lanes low in reset
  // The clear pins already do this in silicon. The outputs are also gated with the reset because a simulation
  // from a random start clears a flop only on an edge of its reset, and a reset that starts low shows none.
  // Mask the lanes with a link reset that has no scan bypass, so that in test mode the reset pin
  // reaches them only through clear pins and no pin-to-pin path appears
  reset_sync u_port_reset (
    .clk         (link_clk),
    .async_rst_n (link_rst_n),
    .test_mode   (1'b0),
    .rst_n       (port_reset_n)
  );

  assign tx_valid = lane_valid & {4{port_reset_n}};
  assign tx_last = lane_last & {4{port_reset_n}};

  // Share the read port
  round_robin_arbiter #(
    .N (4)
  ) u_arbiter (
    .clk     (link_gclk),
    .rst_n   (link_reset_n),
    .request (fetch_request),
    .advance (1'b1),
    .grant   (grant)
  );

  // Fetch, then capture DOUT
  always_ff @(posedge link_gclk or negedge link_reset_n) begin
    if (!link_reset_n) begin
      fetch_valid <= 1'b0;
      fetch_ring <= 2'd0;
      fetch_header <= 1'b0;
      fetch_last <= 1'b0;
      fetch_address <= 8'd0;
      capture_valid <= 1'b0;
      capture_ring <= 2'd0;
      capture_header <= 1'b0;
      capture_last <= 1'b0;
    end else begin
      fetch_valid <= |grant;
      for (int r = 0; r < 4; r++) begin
        if (grant[r]) begin
          fetch_ring <= 2'(r);
          fetch_header <= idle[r];
          fetch_last <= remaining[r] == 6'd1;
          fetch_address <= {2'(r), read_position[r][5:0]};
        end
      end
      capture_valid <= fetch_valid;
      if (fetch_valid) begin
        capture_ring <= fetch_ring;
        capture_header <= fetch_header;
        capture_last <= fetch_last;
      end
    end
  end

  // Read on port A, write and read on port B
  sram_2p_256x32 u_buffer (
    .test_mode     (test_mode),
    .a_clk         (link_gclk),
    .a_select      (fetch_valid),
    .a_write       (1'b0),
    .a_address     (fetch_address),
    .a_write_data  (32'd0),
    .a_byte_enable (4'h0),
    .a_read_data   (buffer_word),
    .b_clk         (core_gclk),
    .b_select      (request.valid & ~request.address[10]),
    .b_write       (request.write),
    .b_address     (request.address[9:2]),
    .b_write_data  (request.write_data[31:0]),
    .b_byte_enable (request.byte_enable[3:0]),
    .b_read_data   (buffer_read_data)
  );

  // Gate the core clock
  assign core_busy = stage_valid | response_valid | (|write_behind) | ~ready | core_lost_link;

  clock_gate u_core_gate (
    .clk         (core_clk),
    .enable      (request.valid | core_busy),
    .test_enable (scan_en),
    .gated_clk   (core_gclk)
  );

  // Keep the core side counts
  // Until the link side has flushed, the read count reads 64 behind the write count, so that
  // firmware sees a full ring and cannot overwrite a frame that is still being sent. A ring
  // flushed by a link reset ignores published counts until firmware clears its flag.
  assign ring = request.address[5:4];
  assign count_write = request.valid & request.write & request.address[10] & (request.address[3:2] == 2'd0)
                     & ready;
  assign flag_write = request.valid & request.write & request.address[10] & (request.address[3:2] == 2'd2)
                    & request.write_data[0];
  assign core_flushed = (&write_at_zero) & ~(|write_behind);

  for (genvar r = 0; r < 4; r++) begin : g_count
    always_ff @(posedge core_gclk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        write_committed[r] <= 7'd0;
      end else if (~core_ready) begin
        write_committed[r] <= 7'd0;
      end else if (count_write && ring == 2'(r) && !flushed[r]) begin
        write_committed[r] <= request.write_data[6:0];
      end
    end

    assign write_at_zero[r] = write_committed[r] == 7'd0;

    gray_publisher u_write_publisher (
      .clk       (core_gclk),
      .rst_n     (core_reset_n),
      .committed (write_committed[r]),
      .gray      (write_gray[r]),
      .behind    (write_behind[r])
    );

    gray_receiver u_read_receiver (
      .clk   (core_clk),
      .rst_n (core_reset_n),
      .gray  (read_gray[r]),
      .count (read_count[r])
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

    assign read_view[r] = ready ? read_count[r] : write_committed[r] ^ 7'h40;
    assign ring_pending[r] = ready & ~flushed[r] & (write_committed[r] != read_count[r]);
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
          2'd0:    stage_count <= write_committed[ring];
          2'd1:    stage_count <= read_view[ring];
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
