// Context swap DMA

module swap_dma
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [SEQUENCERS-1:0] swap_valid,
  input  swap_request_t         swap_request [SEQUENCERS],
  output logic [SEQUENCERS-1:0] swap_accept,
  output logic [SEQUENCERS-1:0] swap_done,
  output logic [SEQUENCERS-1:0] swap_error,
  output scratch_port_t         scratch_port [SEQUENCERS],
  input  logic [31:0]           scratch_read_data [SEQUENCERS],
  output logic [1:0]            bank_request_valid,
  input  logic [1:0]            bank_request_ready,
  output dma_request_t          bank_request [2],
  input  logic [1:0]            bank_response_valid,
  input  logic [63:0]           bank_response_data [2],
  output logic [31:0]           swap_count,
  output logic [3:0]            waiting,
  output logic                  active
);

  logic                  unit_clk;
  logic                  has_work;

  logic [SEQUENCERS-1:0] unaccepted;
  logic [SEQUENCERS-1:0] pick_grant;
  logic                  pick;
  logic                  next_valid;
  logic                  next_checked;
  logic [1:0]            next_tile;
  swap_request_t         next_request;
  logic                  check;
  logic                  legal;
  logic                  refuse;
  logic                  promote;

  logic                  current_valid;
  logic [1:0]            current_tile;
  swap_request_t         current_request;
  logic                  reading;
  logic                  writing;
  logic [3:0]            index;
  logic                  decide_read;
  logic                  decide_write;
  logic                  decide;
  logic                  release_swap;
  logic [1:0]            hold_free;
  logic [1:0]            usable;
  logic [63:0]           load_word;
  logic [31:0]           read_word;

  logic [SEQUENCERS-1:0] port_select;
  logic                  port_write;
  logic                  port_area;
  logic [3:0]            port_index;
  logic [31:0]           port_data;
  logic                  stage2_valid;
  logic [1:0]            stage2_index;
  logic                  stage3_valid;
  logic [1:0]            stage3_index;
  logic [31:0]           save_low;

  logic [1:0]            hold_valid;
  logic [63:0]           hold_data [2];
  logic [2:0]            write_count [2];
  logic [2:0]            read_count [2];
  logic [1:0]            outstanding [2];
  logic [1:0]            held;
  logic [1:0]            parked;
  logic [63:0]           load_data [2];
  logic [1:0]            read_request;
  logic [1:0]            fence_done;
  logic [5:0]            read_slot;

  logic                  finish_valid;
  logic [1:0]            finish_tile;

  // Gate the unit clock
  assign has_work = (|swap_valid) | next_valid | current_valid | finish_valid | (|swap_accept) | (|swap_done)
                  | (|port_select);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign unaccepted = swap_valid & ~swap_accept;
  assign waiting = 4'(unaccepted);
  assign active = next_valid | current_valid | finish_valid;

  // Take a waiting request, round-robin over the tiles
  hub_arbiter #(
    .WIDTH (SEQUENCERS)
  ) u_arbiter (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .request (unaccepted & {SEQUENCERS{~next_valid}}),
    .grant   (pick_grant)
  );

  assign pick = |pick_grant;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_accept <= '0;
    end else begin
      swap_accept <= pick_grant;
    end
  end

  // Check the taken request against residency in the following cycle
  assign check = next_valid & ~next_checked;
  assign refuse = check & ~legal;
  assign promote = next_valid & next_checked & (~current_valid | release_swap);

  swap_residency #(
    .SEQUENCERS (SEQUENCERS)
  ) u_residency (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .check   (check),
    .tile    (next_tile),
    .request (next_request),
    .legal   (legal)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_checked <= 1'b0;
    end else if (pick) begin
      next_valid <= 1'b1;
      next_checked <= 1'b0;
    end else if (refuse || promote) begin
      next_valid <= 1'b0;
    end else if (check) begin
      next_checked <= 1'b1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tile <= '0;
      next_request <= '0;
    end else if (pick) begin
      for (int t = 0; t < SEQUENCERS; t++) begin
        if (pick_grant[t]) begin
          next_tile <= 2'(t);
          next_request <= swap_request[t];
        end
      end
    end
  end

  // Schedule scratch port B: 16 reads of the area, then 16 writes
  assign hold_free = ~hold_valid | bank_request_ready;
  assign usable = held | bank_response_valid;
  assign decide_read = current_valid & reading & (~index[0] | hold_free[index[1]]);
  assign decide_write = current_valid & writing & usable[index[1]];
  assign decide = decide_read | decide_write;
  assign fence_done[0] = read_count[0][2] & (outstanding[0] == 2'd0);
  assign fence_done[1] = read_count[1][2] & (outstanding[1] == 2'd0);
  assign release_swap = (decide_write & (index == 4'hF))
                      | (current_valid & ~reading & ~writing & (&fence_done));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_tile <= '0;
      current_request <= '0;
      reading <= 1'b0;
      writing <= 1'b0;
      index <= '0;
    end else if (promote) begin
      current_valid <= 1'b1;
      current_tile <= next_tile;
      current_request <= next_request;
      reading <= next_request.out_valid;
      writing <= ~next_request.out_valid;
      index <= '0;
    end else begin
      if (release_swap) begin
        current_valid <= 1'b0;
      end
      if (decide) begin
        index <= index + 1'b1;
      end
      if (decide && index == 4'hF) begin
        reading <= 1'b0;
        writing <= reading & current_request.in_valid;
      end
    end
  end

  // Take load words from the load register, or straight from the crossbar as they arrive
  assign load_word = held[index[1]] ? load_data[index[1]] : bank_response_data[index[1]];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_select <= '0;
    end else begin
      for (int t = 0; t < SEQUENCERS; t++) begin
        port_select[t] <= decide & (current_tile == 2'(t));
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_area <= 1'b0;
      port_index <= '0;
    end else if (decide) begin
      port_write <= writing;
      port_area <= current_request.area;
      port_index <= index;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (decide_write) begin
      port_data <= index[0] ? load_word[63:32] : load_word[31:0];
    end
  end

  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_port
    assign scratch_port[t] = '{
      select:     port_select[t],
      write:      port_write,
      address:    {3'd0, port_area, port_index},
      write_data: port_data
    };
  end

  // Follow each read to the tile's DOUT register, two edges after the port register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_index <= '0;
      stage3_valid <= 1'b0;
      stage3_index <= '0;
    end else begin
      stage2_valid <= (|port_select) & ~port_write;
      stage2_index <= port_index[1:0];
      stage3_valid <= stage2_valid;
      stage3_index <= stage2_index;
    end
  end

  always_comb begin
    read_word = '0;
    for (int t = 0; t < SEQUENCERS; t++) begin
      if (current_tile == 2'(t)) begin
        read_word = scratch_read_data[t];
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      save_low <= '0;
    end else if (stage3_valid && !stage3_index[0]) begin
      save_low <= read_word;
    end
  end

  // Drive the store ports: a held save word goes first, then the read of the same store word
  assign read_slot = current_request.in_valid ? current_request.in_slot : current_request.out_slot;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic arrival_high;
    logic write_push;
    logic read_issue;
    logic stored;
    logic consume;
    logic credit_return;

    assign arrival_high = stage3_valid & stage3_index[0] & (stage3_index[1] == b[0]);

    // Issue a store read after its save write, with at most two words per bank waiting for port B
    assign read_request[b] = current_valid & ~read_count[b][2] & ~hold_valid[b] & (outstanding[b] != 2'd2)
                           & (~current_request.out_valid | (write_count[b] > read_count[b]));

    assign bank_request_valid[b] = hold_valid[b] | read_request[b];
    assign bank_request[b] = '{
      write:       hold_valid[b],
      row:         hold_valid[b] ? {current_request.out_slot, write_count[b][1:0]}
                                 : {read_slot, read_count[b][1:0]},
      write_data:  hold_data[b],
      byte_enable: 8'hFF
    };

    assign write_push = hold_valid[b] & bank_request_ready[b];
    assign read_issue = read_request[b] & bank_request_ready[b];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid[b] <= 1'b0;
      end else begin
        hold_valid[b] <= arrival_high | (hold_valid[b] & ~bank_request_ready[b]);
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_data[b] <= '0;
      end else if (arrival_high) begin
        hold_data[b] <= {read_word, save_low};
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_count[b] <= '0;
        read_count[b] <= '0;
      end else if (promote) begin
        write_count[b] <= '0;
        read_count[b] <= '0;
      end else begin
        write_count[b] <= write_count[b] + 3'(write_push);
        read_count[b] <= read_count[b] + 3'(read_issue);
      end
    end

    // Keep one load word here and a second in the crossbar's response register, which holds until the next response
    assign stored = bank_response_valid[b] & current_request.in_valid;
    assign consume = decide_write & index[0] & (index[1] == b[0]);
    assign credit_return = current_request.in_valid ? consume : bank_response_valid[b];

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        held[b] <= 1'b0;
        parked[b] <= 1'b0;
        outstanding[b] <= '0;
      end else begin
        held[b] <= (held[b] & ~consume) | parked[b] | stored;
        parked[b] <= held[b] & ~consume & (parked[b] | stored);
        outstanding[b] <= outstanding[b] + 2'(read_issue) - 2'(credit_return);
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        load_data[b] <= '0;
      end else if ((stored && !held[b]) || (consume && (parked[b] || stored))) begin
        load_data[b] <= bank_response_data[b];
      end
    end
  end

  // Signal completion one edge after the last port B write has reached the array
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_tile <= '0;
    end else begin
      finish_valid <= release_swap;
      finish_tile <= current_tile;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_done <= '0;
      swap_error <= '0;
    end else begin
      for (int t = 0; t < SEQUENCERS; t++) begin
        swap_done[t] <= (finish_valid & (finish_tile == 2'(t))) | (refuse & (next_tile == 2'(t)));
        swap_error[t] <= refuse & (next_tile == 2'(t));
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_count <= '0;
    end else if (finish_valid) begin
      swap_count <= swap_count + 1'b1;
    end
  end

endmodule
