// Sequencer tile

module seq_tile (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [1:0]                   tile_id,

  output logic                         request_valid,
  input  logic                         request_ready,
  output masbaton_pkg::tile_request_t  request,
  input  logic                         buffer_empty,
  input  logic                         response_valid,
  input  logic [63:0]                  response_data,

  output logic                         swap_valid,
  output masbaton_pkg::swap_request_t  swap_request,
  input  logic                         swap_accept,
  input  logic                         swap_done,
  input  logic                         swap_error,
  input  masbaton_pkg::scratch_port_t  scratch_port,
  output logic [31:0]                  scratch_read_data,

  input  logic                         command_valid,
  output logic                         command_ready,
  input  logic [127:0]                 command_data,
  output logic                         completion_valid,
  input  logic                         completion_ready,
  output logic [63:0]                  completion_data,

  input  logic [7:0]                   rx_pending,
  input  logic [7:0]                   flush_pending,
  input  logic                         tag_done,

  input  masbaton_pkg::tile_access_t   access,
  output masbaton_pkg::tile_answer_t   answer
);

  import masbaton_pkg::*;

  logic        pipe_clk;
  logic        pipe_work;
  logic        pipe_enable;
  logic        port_b_clk;
  logic        port_b_reading;
  logic [31:0] port_b_read_data;

  logic        imem_select;
  logic        imem_write;
  logic [7:0]  imem_address;
  logic [63:0] imem_write_data;
  logic [7:0]  imem_byte_enable;
  logic [63:0] imem_read_data;

  logic        scratch_select;
  logic        scratch_write;
  logic [7:0]  scratch_address;
  logic [31:0] scratch_write_data;
  logic [3:0]  scratch_byte_enable;
  logic [31:0] scratch_a_read_data;

  logic        local_write;
  logic [7:0]  local_offset;
  logic [31:0] local_write_data;
  logic [31:0] local_read_data;
  logic        event_pending;
  logic        swap_busy;
  logic        swap_pending;
  logic        completion_full;
  logic        swap_wait;
  logic        doorbell;
  logic [5:0]  event_status;
  logic [1:0]  swap_status;
  logic [31:0] swap_wait_cycles;
  logic [31:0] cycle_count;

  // Gate the pipeline at the root of the tile's clock tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_enable <= 1'b0;
    end else begin
      pipe_enable <= pipe_work;
    end
  end

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Hang the memories directly on their gates
  sram_1p_256x64 u_imem (
    .clk         (pipe_clk),
    .test_mode   (test_mode),
    .select      (imem_select),
    .write       (imem_write),
    .address     (imem_address),
    .write_data  (imem_write_data),
    .byte_enable (imem_byte_enable),
    .read_data   (imem_read_data)
  );

  sram_2p_256x32 u_scratch (
    .test_mode     (test_mode),
    .a_clk         (pipe_clk),
    .a_select      (scratch_select),
    .a_write       (scratch_write),
    .a_address     (scratch_address),
    .a_write_data  (scratch_write_data),
    .a_byte_enable (scratch_byte_enable),
    .a_read_data   (scratch_a_read_data),
    .b_clk         (port_b_clk),
    .b_select      (scratch_port.select),
    .b_write       (scratch_port.write),
    .b_address     (scratch_port.address),
    .b_write_data  (scratch_port.write_data),
    .b_byte_enable (4'hF),
    .b_read_data   (port_b_read_data)
  );

  // Keep port B clocked for the access and for the DOUT capture behind it
  clock_gate u_port_b_gate (
    .clk         (clk),
    .enable      (scratch_port.select || port_b_reading),
    .test_enable (scan_en),
    .gated_clk   (port_b_clk)
  );

  always_ff @(posedge port_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_reading <= 1'b0;
    end else begin
      port_b_reading <= scratch_port.select && !scratch_port.write;
    end
  end

  // Capture port B reads at the macro
  always_ff @(posedge port_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch_read_data <= 32'd0;
    end else if (port_b_reading) begin
      scratch_read_data <= port_b_read_data;
    end
  end

  // Run the pipeline
  seq_core u_core (
    .clk                 (pipe_clk),
    .rst_n               (rst_n),
    .imem_select         (imem_select),
    .imem_write          (imem_write),
    .imem_address        (imem_address),
    .imem_write_data     (imem_write_data),
    .imem_byte_enable    (imem_byte_enable),
    .imem_read_data      (imem_read_data),
    .scratch_select      (scratch_select),
    .scratch_write       (scratch_write),
    .scratch_address     (scratch_address),
    .scratch_write_data  (scratch_write_data),
    .scratch_byte_enable (scratch_byte_enable),
    .scratch_read_data   (scratch_a_read_data),
    .request_valid       (request_valid),
    .request_ready       (request_ready),
    .request             (request),
    .response_valid      (response_valid),
    .response_data       (response_data),
    .local_write         (local_write),
    .local_offset        (local_offset),
    .local_write_data    (local_write_data),
    .local_read_data     (local_read_data),
    .event_pending       (event_pending),
    .swap_busy           (swap_busy),
    .swap_pending        (swap_pending),
    .completion_full     (completion_full),
    .swap_wait           (swap_wait),
    .doorbell            (doorbell),
    .event_status        (event_status),
    .swap_status         (swap_status),
    .swap_wait_cycles    (swap_wait_cycles),
    .cycle_count         (cycle_count),
    .access              (access),
    .answer              (answer),
    .pipe_work           (pipe_work)
  );

  // Serve local registers, events, FIFOs and swaps
  seq_local_regs u_local (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tile_id          (tile_id),
    .local_write      (local_write),
    .local_offset     (local_offset),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .swap_wait        (swap_wait),
    .doorbell         (doorbell),
    .event_pending    (event_pending),
    .swap_busy        (swap_busy),
    .swap_pending     (swap_pending),
    .completion_full  (completion_full),
    .event_status     (event_status),
    .swap_status      (swap_status),
    .swap_wait_cycles (swap_wait_cycles),
    .cycle_count      (cycle_count),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_data     (command_data),
    .completion_valid (completion_valid),
    .completion_ready (completion_ready),
    .completion_data  (completion_data),
    .rx_pending       (rx_pending),
    .flush_pending    (flush_pending),
    .tag_done         (tag_done),
    .buffer_empty     (buffer_empty),
    .swap_valid       (swap_valid),
    .swap_request     (swap_request),
    .swap_accept      (swap_accept),
    .swap_done        (swap_done),
    .swap_error       (swap_error)
  );

endmodule
