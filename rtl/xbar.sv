// Crossbar

module xbar
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [SEQUENCERS-1:0]  tile_request_valid,
  output logic [SEQUENCERS-1:0]  tile_request_ready,
  input  tile_request_t          tile_request [SEQUENCERS],
  output logic [SEQUENCERS-1:0]  tile_buffer_empty,
  output logic [SEQUENCERS-1:0]  tile_response_valid,
  output logic [63:0]            tile_response_data [SEQUENCERS],
  input  logic [1:0]             dma_request_valid,
  output logic [1:0]             dma_request_ready,
  input  dma_request_t           dma_request [2],
  output logic [1:0]             dma_response_valid,
  output logic [63:0]            dma_response_data [2],
  output target_request_t        target_request [TARGETS],
  input  target_response_t       target_response [TARGETS]
);

  typedef struct packed {
    logic [TARGETS-1:0] target;
    logic               write;
    logic [11:0]        address;
    logic [31:0]        write_data;
    logic [3:0]         byte_enable;
  } tile_entry_t;

  typedef struct packed {
    logic        write;
    logic [7:0]  row;
    logic [63:0] write_data;
  } dma_entry_t;

  logic                  unit_clk;
  logic                  has_work;
  tile_entry_t           tile_entry [SEQUENCERS];
  tile_entry_t           tile_head [SEQUENCERS];
  logic [SEQUENCERS-1:0] tile_head_valid;
  logic [SEQUENCERS-1:0] tile_pop;
  dma_entry_t            dma_entry [2];
  dma_entry_t            dma_head [2];
  logic [1:0]            dma_head_valid;
  logic [1:0]            dma_pop;
  logic [SEQUENCERS-1:0] tile_grant [TARGETS];
  logic [1:0]            dma_grant;
  logic [TARGETS-1:0]    contended;
  logic [TARGETS-1:0]    request_pending;
  logic [TARGETS-1:0]    response_pending;

  // Gate the unit clock
  assign has_work = (|tile_request_valid) | (|dma_request_valid) | (|tile_head_valid) | (|dma_head_valid)
                  | (|request_pending) | (|response_pending) | (|tile_response_valid) | (|dma_response_valid);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Buffer tile requests, decoding the target on entry
  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_tile_buffer
    logic [3:0] region;

    assign region = tile_request[t].address[15:12];

    always_comb begin
      tile_entry[t].target = '0;
      tile_entry[t].target[TARGET_RX0] = region == REGION_RX0;
      tile_entry[t].target[TARGET_RX1] = region == REGION_RX1;
      tile_entry[t].target[TARGET_TX0] = region == REGION_TX0;
      tile_entry[t].target[TARGET_TX1] = region == REGION_TX1;
      tile_entry[t].target[TARGET_TAG] = region == REGION_TAG;
      tile_entry[t].target[TARGET_CTX0] = (region == REGION_STORE) & ~tile_request[t].address[3];
      tile_entry[t].target[TARGET_CTX1] = (region == REGION_STORE) & tile_request[t].address[3];
      tile_entry[t].write = tile_request[t].write;
      tile_entry[t].address = tile_request[t].address[11:0];
      tile_entry[t].write_data = tile_request[t].write_data;
      tile_entry[t].byte_enable = tile_request[t].byte_enable;
    end

    always_comb begin
      tile_pop[t] = 1'b0;
      for (int x = 0; x < TARGETS; x++) begin
        tile_pop[t] = tile_pop[t] | tile_grant[x][t];
      end
    end

    xbar_input_buffer #(
      .WIDTH ($bits(tile_entry_t))
    ) u_buffer (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .push_valid (tile_request_valid[t]),
      .push_ready (tile_request_ready[t]),
      .push_data  (tile_entry[t]),
      .pop        (tile_pop[t]),
      .head_valid (tile_head_valid[t]),
      .head_data  (tile_head[t])
    );

    assign tile_buffer_empty[t] = ~tile_head_valid[t];

    // Only shared regions may reach the crossbar
    assert property (@(posedge clk) disable iff (!rst_n)
      (tile_request_valid[t] && tile_request_ready[t]) |-> (tile_entry[t].target != '0));
  end

  // Buffer DMA requests, one buffer per store bank. The DMA writes whole words, so its byte enables are not stored.
  for (genvar b = 0; b < 2; b++) begin : g_dma_buffer
    assign dma_entry[b].write = dma_request[b].write;
    assign dma_entry[b].row = dma_request[b].row;
    assign dma_entry[b].write_data = dma_request[b].write_data;

    xbar_input_buffer #(
      .WIDTH ($bits(dma_entry_t))
    ) u_buffer (
      .clk        (unit_clk),
      .rst_n      (rst_n),
      .push_valid (dma_request_valid[b]),
      .push_ready (dma_request_ready[b]),
      .push_data  (dma_entry[b]),
      .pop        (dma_pop[b]),
      .head_valid (dma_head_valid[b]),
      .head_data  (dma_head[b])
    );

    assign dma_pop[b] = dma_grant[b];
  end

  // Arbitrate the register targets: frame buffers and tag lookup
  for (genvar x = 0; x < TARGET_CTX0; x++) begin : g_register_target
    logic [SEQUENCERS-1:0]     request;
    logic [SEQUENCERS-1:0]     grant;
    logic                      valid;
    logic [INITIATOR_BITS-1:0] initiator;
    logic                      write;
    logic [11:0]               address;
    logic [31:0]               write_data;
    logic [3:0]                byte_enable;
    tile_entry_t               selected;
    logic [INITIATOR_BITS-1:0] selected_initiator;

    for (genvar t = 0; t < SEQUENCERS; t++) begin : g_request
      assign request[t] = tile_head_valid[t] & tile_head[t].target[x];
    end

    hub_arbiter #(
      .WIDTH (SEQUENCERS)
    ) u_arbiter (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant)
    );

    assign tile_grant[x] = grant;
    assign contended[x] = request != grant;

    // Select the winner's payload
    always_comb begin
      selected = '0;
      selected_initiator = '0;
      for (int t = 0; t < SEQUENCERS; t++) begin
        selected = selected | ({$bits(tile_entry_t){grant[t]}} & tile_head[t]);
        selected_initiator = selected_initiator | ({INITIATOR_BITS{grant[t]}} & INITIATOR_BITS'(t));
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= |request;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        initiator <= '0;
        write <= 1'b0;
        address <= '0;
        write_data <= '0;
        byte_enable <= '0;
      end else if (|request) begin
        initiator <= selected_initiator;
        write <= selected.write;
        address <= selected.address;
        write_data <= selected.write_data;
        byte_enable <= selected.byte_enable;
      end
    end

    assign target_request[x] = '{
      valid:       valid,
      initiator:   initiator,
      write:       write,
      address:     address,
      write_data:  {32'd0, write_data},
      byte_enable: {4'd0, byte_enable}
    };
    assign request_pending[x] = valid;
  end

  // Arbitrate each store bank among the tiles and its DMA port
  for (genvar b = 0; b < 2; b++) begin : g_store_target
    localparam int X = TARGET_CTX0 + b;

    logic [SEQUENCERS:0]       request;
    logic [SEQUENCERS:0]       grant;
    logic                      valid;
    logic [INITIATOR_BITS-1:0] initiator;
    logic                      write;
    logic [7:0]                row;
    logic [63:0]               write_data;
    logic [7:0]                byte_enable;
    logic [INITIATOR_BITS-1:0] selected_initiator;
    logic                      selected_write;
    logic [7:0]                selected_row;
    logic [63:0]               selected_data;
    logic [7:0]                selected_enable;

    for (genvar t = 0; t < SEQUENCERS; t++) begin : g_request
      assign request[t] = tile_head_valid[t] & tile_head[t].target[X];
    end
    assign request[SEQUENCERS] = dma_head_valid[b];

    hub_arbiter #(
      .WIDTH (SEQUENCERS + 1)
    ) u_arbiter (
      .clk     (unit_clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (grant)
    );

    assign tile_grant[X] = grant[SEQUENCERS-1:0];
    assign dma_grant[b] = grant[SEQUENCERS];
    assign contended[X] = request != grant;

    // Place tile words in both halves and enable the half that address bit 2 picks
    always_comb begin
      selected_initiator = {INITIATOR_BITS{grant[SEQUENCERS]}} & INITIATOR_DMA;
      selected_write = grant[SEQUENCERS] & dma_head[b].write;
      selected_row = {8{grant[SEQUENCERS]}} & dma_head[b].row;
      selected_data = {64{grant[SEQUENCERS]}} & dma_head[b].write_data;
      selected_enable = {8{grant[SEQUENCERS]}};
      for (int t = 0; t < SEQUENCERS; t++) begin
        selected_initiator = selected_initiator | ({INITIATOR_BITS{grant[t]}} & INITIATOR_BITS'(t));
        selected_write = selected_write | (grant[t] & tile_head[t].write);
        selected_row = selected_row | ({8{grant[t]}} & tile_head[t].address[11:4]);
        selected_data = selected_data | ({64{grant[t]}} & {2{tile_head[t].write_data}});
        selected_enable = selected_enable | ({8{grant[t]}} & (tile_head[t].address[2]
                                                              ? {tile_head[t].byte_enable, 4'd0}
                                                              : {4'd0, tile_head[t].byte_enable}));
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= |request;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        initiator <= '0;
        write <= 1'b0;
        row <= '0;
        write_data <= '0;
        byte_enable <= '0;
      end else if (|request) begin
        initiator <= selected_initiator;
        write <= selected_write;
        row <= selected_row;
        write_data <= selected_data;
        byte_enable <= selected_enable;
      end
    end

    assign target_request[X] = '{
      valid:       valid,
      initiator:   initiator,
      write:       write,
      address:     {4'd0, row},
      write_data:  write_data,
      byte_enable: byte_enable
    };
    assign request_pending[X] = valid;
  end

  // Route responses by initiator number
  for (genvar x = 0; x < TARGETS; x++) begin : g_response_pending
    assign response_pending[x] = target_response[x].valid;
  end

  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_tile_response
    logic [TARGETS-1:0] hit;
    logic [63:0]        data;

    // Take the upper half from the store banks only
    always_comb begin
      data = '0;
      for (int x = 0; x < TARGETS; x++) begin
        hit[x] = target_response[x].valid & (target_response[x].initiator == INITIATOR_BITS'(t));
        data[31:0] = data[31:0] | ({32{hit[x]}} & target_response[x].read_data[31:0]);
      end
      data[63:32] = ({32{hit[TARGET_CTX0]}} & target_response[TARGET_CTX0].read_data[63:32])
                  | ({32{hit[TARGET_CTX1]}} & target_response[TARGET_CTX1].read_data[63:32]);
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_response_valid[t] <= 1'b0;
      end else begin
        tile_response_valid[t] <= |hit;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_response_data[t] <= '0;
      end else if (|hit) begin
        tile_response_data[t] <= data;
      end
    end
  end

  // Load DMA response data only on a response, because the DMA keeps a load word waiting in this register
  for (genvar b = 0; b < 2; b++) begin : g_dma_response
    logic hit;

    assign hit = target_response[TARGET_CTX0 + b].valid
               & (target_response[TARGET_CTX0 + b].initiator == INITIATOR_DMA);

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        dma_response_valid[b] <= 1'b0;
      end else begin
        dma_response_valid[b] <= hit;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        dma_response_data[b] <= '0;
      end else if (hit) begin
        dma_response_data[b] <= target_response[TARGET_CTX0 + b].read_data;
      end
    end
  end

  // Check that uncontended loads reach the initiator's response register within 5 cycles
  logic [SEQUENCERS-1:0] tile_uncontended_load;
  logic [1:0]            dma_uncontended_load;

  always_comb begin
    for (int t = 0; t < SEQUENCERS; t++) begin
      tile_uncontended_load[t] = 1'b0;
      for (int x = 0; x < TARGETS; x++) begin
        tile_uncontended_load[t] = tile_uncontended_load[t] | (tile_grant[x][t] & ~contended[x]);
      end
      tile_uncontended_load[t] = tile_uncontended_load[t] & ~tile_head[t].write;
    end
    for (int b = 0; b < 2; b++) begin
      dma_uncontended_load[b] = dma_grant[b] & ~contended[TARGET_CTX0 + b] & ~dma_head[b].write;
    end
  end

  // Skip loads whose four cycles saw a reset
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
    |-> (($past(tile_uncontended_load, 4) & ~tile_response_valid) == '0));
  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) && $past(rst_n, 4))
    |-> (($past(dma_uncontended_load, 4) & ~dma_response_valid) == '0));

endmodule
