// Sequencer tile local registers

module seq_local_regs (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic [1:0]                   tile_id,

  input  logic                         local_write,
  input  logic [7:0]                   local_offset,
  input  logic [31:0]                  local_write_data,
  output logic [31:0]                  local_read_data,
  input  logic                         swap_wait,
  input  logic                         doorbell,

  output logic                         event_pending,
  output logic                         swap_busy,
  output logic                         swap_pending,
  output logic                         completion_full,

  output logic [5:0]                   event_status,
  output logic [1:0]                   swap_status,
  output logic [31:0]                  swap_wait_cycles,
  output logic [31:0]                  cycle_count,

  input  logic                         command_valid,
  output logic                         command_ready,
  input  logic [127:0]                 command_data,
  output logic                         completion_valid,
  input  logic                         completion_ready,
  output logic [63:0]                  completion_data,

  input  logic [7:0]                   rx_pending,
  input  logic [7:0]                   flush_pending,
  input  logic                         tag_done,

  input  logic                         buffer_empty,
  output logic                         swap_valid,
  output masbaton_pkg::swap_request_t  swap_request,
  input  logic                         swap_accept,
  input  logic                         swap_done,
  input  logic                         swap_error
);

  import masbaton_pkg::*;

  logic         event_clk;
  logic         event_traffic;
  logic [4:2]   event_flags;
  logic [5:0]   event_enable;
  logic [31:0]  completion_low;
  logic         swap_failed;
  logic         swap_finished;
  logic         swap_raise;
  logic         swap_write;

  logic         write_status;
  logic         write_enable;
  logic         write_pop;
  logic         write_completion_low;
  logic         write_completion_high;

  logic [127:0] command_head;
  logic [1:0]   command_count;
  logic         command_full;
  logic         command_empty;
  logic [1:0]   completion_count;
  logic         completion_empty;

  // Increment by bytes with a lookahead carry, so that no 32-bit ripple forms
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [3:0]  byte_full;
    logic        carry;
    logic [31:0] result;
    for (int k = 0; k < 4; k++) begin
      byte_full[k] = &value[8 * k +: 8];
    end
    for (int k = 0; k < 4; k++) begin
      carry = 1'b1;
      for (int j = 0; j < k; j++) begin
        carry = carry && byte_full[j];
      end
      result[8 * k +: 8] = value[8 * k +: 8] + {7'd0, carry};
    end
    return result;
  endfunction

  // Decode firmware writes
  assign write_status          = local_write && local_offset == LOCAL_EVENT_STATUS;
  assign write_enable          = local_write && local_offset == LOCAL_EVENT_ENABLE;
  assign write_pop             = local_write && local_offset == LOCAL_CMD_POP;
  assign write_completion_low  = local_write && local_offset == LOCAL_CPL_LO;
  assign write_completion_high = local_write && local_offset == LOCAL_CPL_HI;
  assign swap_write            = local_write && local_offset == LOCAL_SWAP_REQ
                              && (local_write_data[6] || local_write_data[14]);

  // Count cycles on the ungated trunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 32'd0;
    end else begin
      cycle_count <= increment(cycle_count);
    end
  end

  // Queue commands, one descriptor an entry
  seq_fifo #(.WIDTH(128)) u_command_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (command_valid && command_ready),
    .push_data (command_data),
    .pop       (write_pop),
    .head      (command_head),
    .count     (command_count),
    .full      (command_full),
    .empty     (command_empty)
  );

  assign command_ready = !command_full;

  // Queue completions
  seq_fifo #(.WIDTH(64)) u_completion_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (write_completion_high),
    .push_data ({local_write_data, completion_low}),
    .pop       (completion_valid && completion_ready),
    .head      (completion_data),
    .count     (completion_count),
    .full      (completion_full),
    .empty     (completion_empty)
  );

  assign completion_valid = !completion_empty;

  // Gate events, swap state and the swap wait counter together, opened by their own traffic
  assign swap_finished = swap_done || swap_error;
  assign swap_raise    = swap_pending && !swap_valid && buffer_empty;
  assign event_traffic = local_write || doorbell || tag_done || swap_finished || swap_accept
                      || swap_raise || swap_wait;

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_traffic | ~(rst_n)),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // Set and clear events. A set wins over a clear in the same cycle.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_flags <= 3'd0;
    end else begin
      event_flags[EVENT_SWAP_DONE] <= swap_finished
                                   || (event_flags[EVENT_SWAP_DONE] && !(write_status && local_write_data[EVENT_SWAP_DONE]));
      event_flags[EVENT_TAG_DONE]  <= tag_done
                                   || (event_flags[EVENT_TAG_DONE] && !(write_status && local_write_data[EVENT_TAG_DONE]));
      event_flags[EVENT_DOORBELL]  <= doorbell
                                   || (event_flags[EVENT_DOORBELL] && !(write_status && local_write_data[EVENT_DOORBELL]));
    end
  end

  // Enable events
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_enable <= 6'd0;
    end else if (write_enable) begin
      event_enable <= local_write_data[5:0];
    end
  end

  assign event_status  = {|flush_pending, event_flags, |rx_pending, !command_empty};
  assign event_pending = |(event_status & event_enable);

  // Hold the low half of the next completion
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_low <= 32'd0;
    end else if (write_completion_low) begin
      completion_low <= local_write_data;
    end
  end

  // Raise a swap request to the DMA only once the crossbar buffer has drained
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= '0;
    end else if (swap_write) begin
      swap_request.area      <= local_write_data[16];
      swap_request.out_valid <= local_write_data[6];
      swap_request.out_slot  <= local_write_data[5:0];
      swap_request.in_valid  <= local_write_data[14];
      swap_request.in_slot   <= local_write_data[13:8];
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_pending <= 1'b0;
      swap_valid   <= 1'b0;
      swap_busy    <= 1'b0;
      swap_failed  <= 1'b0;
    end else begin
      if (swap_write) begin
        swap_pending <= 1'b1;
        swap_busy    <= 1'b1;
        swap_failed  <= 1'b0;
      end else begin
        if (swap_accept) begin
          swap_pending <= 1'b0;
        end
        if (swap_finished) begin
          swap_busy <= 1'b0;
        end
        if (swap_error) begin
          swap_failed <= 1'b1;
        end
      end
      if (swap_accept) begin
        swap_valid <= 1'b0;
      end else if (swap_raise) begin
        swap_valid <= 1'b1;
      end
    end
  end

  assign swap_status = {swap_failed, swap_busy};

  // Count cycles spent waiting on a swap
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_wait_cycles <= 32'd0;
    end else if (swap_wait) begin
      swap_wait_cycles <= increment(swap_wait_cycles);
    end
  end

  // Read registers for firmware
  always_comb begin
    case (local_offset)
      LOCAL_EVENT_STATUS:     local_read_data = {26'd0, event_status};
      LOCAL_EVENT_ENABLE:     local_read_data = {26'd0, event_enable};
      LOCAL_EVENT_WAIT:       local_read_data = {26'd0, event_status & event_enable};
      LOCAL_CYCLE_COUNT:      local_read_data = cycle_count;
      LOCAL_TILE_ID:          local_read_data = {30'd0, tile_id};
      LOCAL_RX_PENDING:       local_read_data = {24'd0, rx_pending};
      LOCAL_FLUSH_PENDING:    local_read_data = {24'd0, flush_pending};
      LOCAL_CMD_WORD0_LO:     local_read_data = command_head[31:0]   & {32{!command_empty}};
      LOCAL_CMD_WORD0_HI:     local_read_data = command_head[63:32]  & {32{!command_empty}};
      LOCAL_CMD_WORD1_LO:     local_read_data = command_head[95:64]  & {32{!command_empty}};
      LOCAL_CMD_WORD1_HI:     local_read_data = command_head[127:96] & {32{!command_empty}};
      LOCAL_CMD_COUNT:        local_read_data = {30'd0, command_count};
      LOCAL_CPL_COUNT:        local_read_data = {30'd0, completion_count};
      LOCAL_SWAP_STATUS:      local_read_data = {30'd0, swap_status};
      LOCAL_SWAP_SYNC:        local_read_data = {30'd0, swap_status};
      LOCAL_SWAP_WAIT_CYCLES: local_read_data = swap_wait_cycles;
      default:                local_read_data = 32'd0;
    endcase
  end

  // Check that the DMA accepts only a raised request
  assert property (@(posedge clk) disable iff (!rst_n) swap_accept |-> swap_valid);

endmodule
