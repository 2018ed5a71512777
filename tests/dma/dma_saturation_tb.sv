// Swap DMA rate under saturating store traffic

`timescale 1ns/1ps

module dma_saturation_tb;
  import masbaton_pkg::*;

  localparam int SEQUENCERS = 3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.571 clk = ~clk;

  // Plusargs: storing tiles, banks they hit, measured cycles
  int storing_tiles;
  int bank_mode;
  int measure_cycles;
  int hold_rule;

  logic [SEQUENCERS-1:0] swap_valid;
  swap_request_t         swap_request [SEQUENCERS];
  logic [SEQUENCERS-1:0] swap_accept;
  logic [SEQUENCERS-1:0] swap_done;
  logic [SEQUENCERS-1:0] swap_error;
  scratch_port_t         scratch_port [SEQUENCERS];
  logic [31:0]           scratch_read_data [SEQUENCERS];
  logic [1:0]            dma_request_valid;
  logic [1:0]            dma_request_ready;
  dma_request_t          dma_request [2];
  logic [1:0]            dma_response_valid;
  logic [63:0]           dma_response_data [2];
  logic [31:0]           swap_count;
  logic [3:0]            dma_waiting;
  logic                  dma_active;

  logic [SEQUENCERS-1:0] tile_request_valid;
  logic [SEQUENCERS-1:0] tile_request_ready;
  tile_request_t         tile_request [SEQUENCERS];
  logic [SEQUENCERS-1:0] tile_buffer_empty;
  logic [SEQUENCERS-1:0] tile_response_valid;
  logic [63:0]           tile_response_data [SEQUENCERS];
  target_request_t       target_request [TARGETS];
  target_response_t      target_response [TARGETS];
  target_request_t       bank_request [2];
  target_response_t      bank_response [2];

  xbar #(.SEQUENCERS(SEQUENCERS)) u_xbar (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .tile_request_valid (tile_request_valid), .tile_request_ready (tile_request_ready),
    .tile_request (tile_request), .tile_buffer_empty (tile_buffer_empty),
    .tile_response_valid (tile_response_valid), .tile_response_data (tile_response_data),
    .dma_request_valid (dma_request_valid), .dma_request_ready (dma_request_ready),
    .dma_request (dma_request), .dma_response_valid (dma_response_valid),
    .dma_response_data (dma_response_data), .target_request (target_request),
    .target_response (target_response));

  swap_dma #(.SEQUENCERS(SEQUENCERS)) u_dma (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .swap_valid (swap_valid), .swap_request (swap_request), .swap_accept (swap_accept),
    .swap_done (swap_done), .swap_error (swap_error), .scratch_port (scratch_port),
    .scratch_read_data (scratch_read_data), .bank_request_valid (dma_request_valid),
    .bank_request_ready (dma_request_ready), .bank_request (dma_request),
    .bank_response_valid (dma_response_valid), .bank_response_data (dma_response_data),
    .swap_count (swap_count), .waiting (dma_waiting), .active (dma_active));

  assign bank_request[0] = target_request[TARGET_CTX0];
  assign bank_request[1] = target_request[TARGET_CTX1];

  ctx_store u_ctx (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0),
    .bank_request (bank_request), .bank_response (bank_response));

  // Answer the other targets never, they get no requests here
  for (genvar x = 0; x < TARGETS; x++) begin : g_response
    if (x == TARGET_CTX0)      assign target_response[x] = bank_response[0];
    else if (x == TARGET_CTX1) assign target_response[x] = bank_response[1];
    else                       assign target_response[x] = '0;
  end

  // Scratch port B reads land in the tile's DOUT register two edges after the port register
  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_scratch
    always_ff @(posedge clk) scratch_read_data[t] <= {24'hA5A5A5, scratch_port[t].address};
  end

  // Swap requests: every tile asks again as soon as its last swap is done, saving the slot
  // that the area held and loading the next of its own slots, as the workload does
  int swaps_asked [SEQUENCERS];
  int area_slot [SEQUENCERS][2];
  bit busy [SEQUENCERS];
  bit pending [SEQUENCERS];

  function automatic swap_request_t next_request(int tile);
    swap_request_t request;
    int count;
    int slot;
    count = swaps_asked[tile];
    slot = tile + 3 * (count % 21);
    request = '0;
    request.area = count % 2;
    request.out_valid = count >= 2;
    request.out_slot = count >= 2 ? 6'(area_slot[tile][count % 2]) : 6'd0;
    request.in_valid = 1'b1;
    request.in_slot = 6'(slot);
    area_slot[tile][count % 2] = slot;
    swaps_asked[tile]++;
    return request;
  endfunction

  // Tile stores: one write to the store window per cycle while ready, rows cycling over slots 40 to 63
  int row_step [SEQUENCERS];
  longint unsigned pushes [SEQUENCERS];

  function automatic tile_request_t store_word(int tile, int step);
    tile_request_t request;
    int bank;
    bank = bank_mode == 2 ? step % 2 : bank_mode;
    request = '0;
    request.write = 1'b1;
    request.address = 16'h8000 | 16'(((160 + step % 96) << 4) | (bank << 3) | ((tile % 2) << 2));
    request.write_data = 32'(step);
    request.byte_enable = 4'hF;
    return request;
  endfunction

  longint unsigned cycle;
  longint unsigned swap_cycles_start;
  int unsigned count_start;
  int promoted_at;
  int durations [$];

  initial begin
    if (!$value$plusargs("tiles=%d", storing_tiles)) storing_tiles = 3;
    if (!$value$plusargs("bank=%d", bank_mode)) bank_mode = 2;
    if (!$value$plusargs("cycles=%d", measure_cycles)) measure_cycles = 20000;
    if (!$value$plusargs("hold=%d", hold_rule)) hold_rule = 0;
    $display("probe: %0d storing tiles, bank mode %0d (2 = alternate banks), %0d measured cycles, tile hold rule %0d",
             storing_tiles, bank_mode, measure_cycles, hold_rule);
    swap_valid = '0;
    tile_request_valid = '0;
    for (int t = 0; t < SEQUENCERS; t++) begin
      swap_request[t] = '0;
      tile_request[t] = '0;
    end
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    for (int t = 0; t < SEQUENCERS; t++) begin
      swap_request[t] = next_request(t);
      swap_valid[t] = 1'b1;
      busy[t] = 1'b1;
      pending[t] = 1'b1;
      if (t < storing_tiles) begin
        tile_request[t] = store_word(t, 0);
        tile_request_valid[t] = 1'b1;
      end
    end
  end

  // Drive new values 1 ns after the edge, from what the edge showed
  always @(posedge clk) begin
    logic [SEQUENCERS-1:0] accepted;
    logic [SEQUENCERS-1:0] done;
    logic [SEQUENCERS-1:0] pushed;
    logic [SEQUENCERS-1:0] empty;
    empty = tile_buffer_empty;
    accepted = swap_accept;
    done = swap_done;
    pushed = tile_request_valid & tile_request_ready;
    cycle++;
    if (rst_n) begin
      for (int t = 0; t < SEQUENCERS; t++)
        if (swap_error[t]) $fatal(1, "probe: swap %0d of tile %0d refused, area %0d out %0d/%0d in %0d/%0d", swaps_asked[t], t,
                                  swap_request[t].area, swap_request[t].out_valid, swap_request[t].out_slot,
                                  swap_request[t].in_valid, swap_request[t].in_slot);
    end
    #1;
    for (int t = 0; t < SEQUENCERS; t++) begin
      if (accepted[t]) begin
        swap_valid[t] = 1'b0;
        pending[t] = 1'b0;
      end
      if (done[t]) begin
        swap_request[t] = next_request(t);
        pending[t] = 1'b1;
        swap_valid[t] = !hold_rule;
      end else if (hold_rule && pending[t] && !swap_valid[t] && empty[t]) begin
        swap_valid[t] = 1'b1;
      end
      if (pushed[t]) begin
        pushes[t]++;
        row_step[t]++;
        tile_request[t] = store_word(t, row_step[t]);
      end
      if (t < storing_tiles) tile_request_valid[t] = !(hold_rule && pending[t]);
    end
  end

  // Time each swap from promotion to release
  always @(posedge clk) begin
    if (rst_n && u_dma.release_swap && cycle > 2000) durations.push_back(cycle - promoted_at);
    if (rst_n && u_dma.promote) promoted_at = cycle;
  end

  initial begin
    int unsigned swaps;
    longint unsigned pushes_start [SEQUENCERS];
    real mean;
    wait (rst_n);
    repeat (2000) @(posedge clk);
    count_start = swap_count;
    swap_cycles_start = cycle;
    for (int t = 0; t < SEQUENCERS; t++) pushes_start[t] = pushes[t];
    durations.delete();
    repeat (measure_cycles) @(posedge clk);
    swaps = swap_count - count_start;
    mean = 0.0;
    foreach (durations[i]) mean += durations[i];
    mean = mean / durations.size();
    $display("probe: %0d swaps in %0d cycles, %.2f cycles per swap, %.4f M swaps/s at 140 MHz",
             swaps, measure_cycles, real'(measure_cycles) / swaps, 140.0 * swaps / measure_cycles);
    $display("probe: promotion to release %.2f cycles on average, %0d to %0d", mean,
             durations.min()[0], durations.max()[0]);
    for (int t = 0; t < SEQUENCERS; t++)
      $display("probe: tile %0d pushed %0d stores (%.3f per cycle)", t, pushes[t] - pushes_start[t],
               real'(pushes[t] - pushes_start[t]) / measure_cycles);
    $finish;
  end

endmodule
