// Control registers and tile access relay

module ctrl_regs
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bridge_request,
  input  logic         bridge_write,
  input  logic [15:0]  bridge_address,
  input  logic [31:0]  bridge_write_data,
  output logic         bridge_acknowledge,
  output logic         bridge_error,
  output logic [31:0]  bridge_read_data,
  output tile_access_t tile_access [SEQUENCERS],
  input  tile_answer_t tile_answer [SEQUENCERS],
  output logic [15:0]  phy_map,
  input  logic [31:0]  swap_count,
  input  logic [3:0]   dma_waiting,
  input  logic         dma_active,
  input  logic         bad_port,
  input  logic [7:0]   rx_pending,
  input  logic [7:0]   tx_pending,
  input  logic [7:0]   rx_flushed,
  input  logic [7:0]   tx_flushed,
  input  logic         tag_clearing,
  input  logic         tag_busy
);

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_TILE,
    ACCESS_HOLD
  } access_state_t;

  access_state_t         state;
  logic                  gclk;
  logic                  request_sync;
  logic                  request_seen;
  logic                  dropped;
  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_write_data;
  logic [SEQUENCERS-1:0] tile_valid;
  logic [1:0]            tile;
  logic                  tile_hit;
  logic                  global_hit;
  logic [31:0]           global_data;
  logic                  complete;
  logic                  complete_error;
  logic [31:0]           complete_data;
  logic                  bad_port_seen;

  // Synchronize the request
  // Only the core reset clears this side. A reset of the AHB side reaches it as a falling
  // request, and an access under way then is finished here but never acknowledged. The
  // synchronizer comes out of reset high, so a request left over from before a core reset
  // must be seen low before an access starts.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_request),
    .sync_out (request_sync)
  );

  // Gate the clock
  clock_gate u_gate (
    .clk         (clk),
    .enable      (request_sync | request_seen | (state != ACCESS_IDLE) | bad_port | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Register the request for the access sequence
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b1;
    end else begin
      request_seen <= request_sync;
    end
  end

  // Decode the held access
  assign tile = access_address[13:12];
  assign tile_hit = ~access_address[15] & (32'(access_address[14:12]) < SEQUENCERS);

  always_comb begin
    global_hit = 1'b1;
    case (access_address)
      GLOBAL_ID:           global_data = ID_VALUE + 32'(SEQUENCERS);
      GLOBAL_PHY_MAP:      global_data = {16'd0, phy_map};
      GLOBAL_SWAP_COUNT:   global_data = swap_count;
      GLOBAL_DMA_STATUS:   global_data = {23'd0, dma_active, 4'd0, dma_waiting};
      GLOBAL_HOST_STATUS:  global_data = {31'd0, bad_port_seen};
      GLOBAL_FRAME_STATUS: global_data = {tx_flushed, rx_flushed, tx_pending, rx_pending};
      GLOBAL_TAG_STATUS:   global_data = {30'd0, tag_busy, tag_clearing};
      default: begin
        global_hit = 1'b0;
        global_data = 32'd0;
      end
    endcase
  end

  // Complete the access
  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = global_data;
    if (state == ACCESS_DECODE) begin
      complete = ~tile_hit;
      complete_error = ~global_hit;
    end else if (state == ACCESS_TILE) begin
      for (int t = 0; t < SEQUENCERS; t++) begin
        if (tile == 2'(t)) begin
          complete = tile_answer[t].done;
          complete_error = tile_answer[t].error;
          complete_data = tile_answer[t].read_data;
        end
      end
    end
  end

  // Sequence each access
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ACCESS_HOLD;
      dropped <= 1'b0;
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_write_data <= 32'd0;
      tile_valid <= '0;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          dropped <= 1'b0;
          if (request_seen) begin
            state <= ACCESS_DECODE;
            access_write <= bridge_write;
            access_address <= bridge_address;
            access_write_data <= bridge_write_data;
          end
        end

        ACCESS_HOLD: begin
          if (~request_seen) begin
            state <= ACCESS_IDLE;
          end
        end

        // Decode, then wait for the tile
        default: begin
          dropped <= dropped | ~request_seen;
          if ((state == ACCESS_DECODE) & tile_hit) begin
            state <= ACCESS_TILE;
            for (int t = 0; t < SEQUENCERS; t++) begin
              tile_valid[t] <= tile == 2'(t);
            end
          end
          if (complete) begin
            state <= (dropped | ~request_seen) ? ACCESS_IDLE : ACCESS_HOLD;
            tile_valid <= '0;
          end
        end
      endcase
    end
  end

  // Hold the answer for the AHB side
  // These registers have no reset, so that a core reset never changes them while the AHB side
  // may be sampling them.
  always_ff @(posedge gclk) begin
    if (complete) begin
      bridge_error <= complete_error;
      bridge_read_data <= complete_data;
    end
  end

  // Hold the acknowledge until the request falls
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_acknowledge <= 1'b0;
    end else begin
      bridge_acknowledge <= (complete & request_seen & ~dropped) | (bridge_acknowledge & request_sync);
    end
  end

  // Relay the access to the tiles
  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_tile
    assign tile_access[t].valid = tile_valid[t];
    assign tile_access[t].write = access_write;
    assign tile_access[t].address = access_address[11:0];
    assign tile_access[t].write_data = access_write_data;
  end

  // Write the global registers
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phy_map <= 16'd0;
      bad_port_seen <= 1'b0;
    end else begin
      if ((state == ACCESS_DECODE) & access_write & (access_address == GLOBAL_PHY_MAP)) begin
        phy_map <= access_write_data[15:0];
      end
      if ((state == ACCESS_DECODE) & access_write & (access_address == GLOBAL_HOST_STATUS) & access_write_data[0]) begin
        bad_port_seen <= bad_port;
      end else if (bad_port) begin
        bad_port_seen <= 1'b1;
      end
    end
  end

endmodule
