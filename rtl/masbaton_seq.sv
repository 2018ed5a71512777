// Masbaton-SEQ protocol sequencer array

module masbaton_seq
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  input  logic [7:0]   rx_valid,
  output logic [7:0]   rx_ready,
  input  logic [7:0]   rx_last,
  input  logic [255:0] rx_data,
  output logic [7:0]   tx_valid,
  input  logic [7:0]   tx_ready,
  output logic [7:0]   tx_last,
  output logic [255:0] tx_data,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic core_reset_n;

  logic [SEQUENCERS-1:0] tile_request_valid;
  logic [SEQUENCERS-1:0] tile_request_ready;
  tile_request_t         tile_request [SEQUENCERS];
  logic [SEQUENCERS-1:0] tile_buffer_empty;
  logic [SEQUENCERS-1:0] tile_response_valid;
  logic [63:0]           tile_response_data [SEQUENCERS];

  logic [1:0]       dma_request_valid;
  logic [1:0]       dma_request_ready;
  dma_request_t     dma_request [2];
  logic [1:0]       dma_response_valid;
  logic [63:0]      dma_response_data [2];
  target_request_t  target_request [TARGETS];
  target_response_t target_response [TARGETS];

  logic [SEQUENCERS-1:0] swap_valid;
  swap_request_t         swap_request [SEQUENCERS];
  logic [SEQUENCERS-1:0] swap_accept;
  logic [SEQUENCERS-1:0] swap_done;
  logic [SEQUENCERS-1:0] swap_error;
  scratch_port_t         scratch_port [SEQUENCERS];
  logic [31:0]           scratch_read_data [SEQUENCERS];
  logic [31:0]           swap_count;
  logic [3:0]            dma_waiting;
  logic                  dma_active;

  logic [SEQUENCERS-1:0] command_valid;
  logic [SEQUENCERS-1:0] command_ready;
  logic [127:0]          command_data;
  logic [SEQUENCERS-1:0] completion_valid;
  logic [SEQUENCERS-1:0] completion_ready;
  logic [63:0]           completion_data [SEQUENCERS];
  logic                  bad_port;

  logic [SEQUENCERS-1:0] tag_done;
  logic                  tag_clearing;
  logic                  tag_busy;

  logic [7:0]  rx_pending;
  logic [7:0]  tx_pending;
  logic [7:0]  rx_flushed;
  logic [7:0]  tx_flushed;
  logic [15:0] phy_map;

  tile_access_t tile_access [SEQUENCERS];
  tile_answer_t tile_answer [SEQUENCERS];

  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic        bridge_error;
  logic [31:0] bridge_read_data;

  // Core reset release
  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // Sequencer tiles
  for (genvar tile = 0; tile < SEQUENCERS; tile++) begin : g_seq
    logic [7:0] tile_rx_pending;
    logic [7:0] tile_flush_pending;

    // Steer receive and flush events by the PHY map
    for (genvar phy = 0; phy < PHYS; phy++) begin : g_phy
      assign tile_rx_pending[phy] = rx_pending[phy] & (phy_map[2*phy +: 2] == 2'(tile));
      assign tile_flush_pending[phy] = (rx_flushed[phy] | tx_flushed[phy]) & (phy_map[2*phy +: 2] == 2'(tile));
    end

    seq_tile u_tile (
      .clk               (core_clk),
      .rst_n             (core_reset_n),
      .scan_en           (scan_en),
      .test_mode         (test_mode),
      .tile_id           (2'(tile)),
      .request_valid     (tile_request_valid[tile]),
      .request_ready     (tile_request_ready[tile]),
      .request           (tile_request[tile]),
      .buffer_empty      (tile_buffer_empty[tile]),
      .response_valid    (tile_response_valid[tile]),
      .response_data     (tile_response_data[tile]),
      .swap_valid        (swap_valid[tile]),
      .swap_request      (swap_request[tile]),
      .swap_accept       (swap_accept[tile]),
      .swap_done         (swap_done[tile]),
      .swap_error        (swap_error[tile]),
      .scratch_port      (scratch_port[tile]),
      .scratch_read_data (scratch_read_data[tile]),
      .command_valid     (command_valid[tile]),
      .command_ready     (command_ready[tile]),
      .command_data      (command_data),
      .completion_valid  (completion_valid[tile]),
      .completion_ready  (completion_ready[tile]),
      .completion_data   (completion_data[tile]),
      .rx_pending        (tile_rx_pending),
      .flush_pending     (tile_flush_pending),
      .tag_done          (tag_done[tile]),
      .access            (tile_access[tile]),
      .answer            (tile_answer[tile])
    );
  end

  // Crossbar
  xbar #(
    .SEQUENCERS (SEQUENCERS)
  ) u_xbar (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .tile_request_valid  (tile_request_valid),
    .tile_request_ready  (tile_request_ready),
    .tile_request        (tile_request),
    .tile_buffer_empty   (tile_buffer_empty),
    .tile_response_valid (tile_response_valid),
    .tile_response_data  (tile_response_data),
    .dma_request_valid   (dma_request_valid),
    .dma_request_ready   (dma_request_ready),
    .dma_request         (dma_request),
    .dma_response_valid  (dma_response_valid),
    .dma_response_data   (dma_response_data),
    .target_request      (target_request),
    .target_response     (target_response)
  );

  // Context-swap DMA
  swap_dma #(
    .SEQUENCERS (SEQUENCERS)
  ) u_dma (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .swap_valid          (swap_valid),
    .swap_request        (swap_request),
    .swap_accept         (swap_accept),
    .swap_done           (swap_done),
    .swap_error          (swap_error),
    .scratch_port        (scratch_port),
    .scratch_read_data   (scratch_read_data),
    .bank_request_valid  (dma_request_valid),
    .bank_request_ready  (dma_request_ready),
    .bank_request        (dma_request),
    .bank_response_valid (dma_response_valid),
    .bank_response_data  (dma_response_data),
    .swap_count          (swap_count),
    .waiting             (dma_waiting),
    .active              (dma_active)
  );

  // Context store
  target_request_t  bank_request [2];
  target_response_t bank_response [2];

  assign bank_request[0] = target_request[TARGET_CTX0];
  assign bank_request[1] = target_request[TARGET_CTX1];
  assign target_response[TARGET_CTX0] = bank_response[0];
  assign target_response[TARGET_CTX1] = bank_response[1];

  ctx_store u_ctx (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .bank_request  (bank_request),
    .bank_response (bank_response)
  );

  // Tag lookup
  tag_lookup #(
    .SEQUENCERS (SEQUENCERS)
  ) u_tag (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .request    (target_request[TARGET_TAG]),
    .response   (target_response[TARGET_TAG]),
    .done_event (tag_done),
    .clearing   (tag_clearing),
    .busy       (tag_busy)
  );

  // Frame paths
  frame_rx u_rx0 (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .rx_valid     (rx_valid[3:0]),
    .rx_ready     (rx_ready[3:0]),
    .rx_last      (rx_last[3:0]),
    .rx_data      (rx_data[127:0]),
    .request      (target_request[TARGET_RX0]),
    .response     (target_response[TARGET_RX0]),
    .ring_pending (rx_pending[3:0]),
    .ring_flushed (rx_flushed[3:0])
  );

  frame_rx u_rx1 (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .rx_valid     (rx_valid[7:4]),
    .rx_ready     (rx_ready[7:4]),
    .rx_last      (rx_last[7:4]),
    .rx_data      (rx_data[255:128]),
    .request      (target_request[TARGET_RX1]),
    .response     (target_response[TARGET_RX1]),
    .ring_pending (rx_pending[7:4]),
    .ring_flushed (rx_flushed[7:4])
  );

  frame_tx u_tx0 (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tx_valid     (tx_valid[3:0]),
    .tx_ready     (tx_ready[3:0]),
    .tx_last      (tx_last[3:0]),
    .tx_data      (tx_data[127:0]),
    .request      (target_request[TARGET_TX0]),
    .response     (target_response[TARGET_TX0]),
    .ring_pending (tx_pending[3:0]),
    .ring_flushed (tx_flushed[3:0])
  );

  frame_tx u_tx1 (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .tx_valid     (tx_valid[7:4]),
    .tx_ready     (tx_ready[7:4]),
    .tx_last      (tx_last[7:4]),
    .tx_data      (tx_data[255:128]),
    .request      (target_request[TARGET_TX1]),
    .response     (target_response[TARGET_TX1]),
    .ring_pending (tx_pending[7:4]),
    .ring_flushed (tx_flushed[7:4])
  );

  // Host command and completion ports
  host_if #(
    .SEQUENCERS (SEQUENCERS)
  ) u_host (
    .clk              (core_clk),
    .core_rst_n       (core_rst_n),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_data         (cpl_data),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_data     (command_data),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .bad_port         (bad_port)
  );

  // AHB-Lite slave and bridge
  ahb_slave u_ahb (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data)
  );

  // Control registers
  ctrl_regs #(
    .SEQUENCERS (SEQUENCERS)
  ) u_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .bridge_request     (bridge_request),
    .bridge_write       (bridge_write),
    .bridge_address     (bridge_address),
    .bridge_write_data  (bridge_write_data),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_error       (bridge_error),
    .bridge_read_data   (bridge_read_data),
    .tile_access        (tile_access),
    .tile_answer        (tile_answer),
    .phy_map            (phy_map),
    .swap_count         (swap_count),
    .dma_waiting        (dma_waiting),
    .dma_active         (dma_active),
    .bad_port           (bad_port),
    .rx_pending         (rx_pending),
    .tx_pending         (tx_pending),
    .rx_flushed         (rx_flushed),
    .tx_flushed         (tx_flushed),
    .tag_clearing       (tag_clearing),
    .tag_busy           (tag_busy)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 8'd0;

endmodule
