// Tag lookup

module tag_lookup
  import masbaton_pkg::*;
#(
  parameter int SEQUENCERS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  target_request_t       request,
  output target_response_t      response,
  output logic [SEQUENCERS-1:0] done_event,
  output logic                  clearing,
  output logic                  busy
);

  // Lay out buckets as TAG_CMD with the op replaced by a valid bit
  typedef struct packed {
    logic        valid;
    logic [5:0]  slot;
    logic [1:0]  port;
    logic [15:0] tag;
  } bucket_t;

  logic                  unit_clk;
  logic                  has_work;
  logic                  cleared;

  logic [SEQUENCERS-1:0] pending;
  logic [1:0]            command_op [SEQUENCERS];
  logic [5:0]            command_slot [SEQUENCERS];
  logic [1:0]            command_port [SEQUENCERS];
  logic [15:0]           command_tag [SEQUENCERS];
  logic [SEQUENCERS-1:0] result_done;
  logic [1:0]            result_outcome [SEQUENCERS];
  logic [5:0]            result_slot [SEQUENCERS];

  logic                      read_valid;
  logic [INITIATOR_BITS-1:0] read_initiator;
  logic                      read_result;
  logic                      response_valid;
  logic [INITIATOR_BITS-1:0] response_initiator;
  logic                      response_done;
  logic                      response_busy;
  logic [1:0]                response_outcome;
  logic [5:0]                response_slot;

  logic [SEQUENCERS-1:0] start_grant;
  logic                  start;
  logic                  active;
  logic                  shifting;
  logic [1:0]            tile;
  logic [7:0]            scan_bucket;
  logic [7:0]            scan_count;
  logic [7:0]            hole;

  logic                  memory_select;
  logic                  memory_write;
  logic [7:0]            memory_address;
  bucket_t               memory_data;
  logic [31:0]           memory_read_data;
  logic                  returning;
  logic [7:0]            returning_bucket;
  logic                  entry_valid;
  logic [7:0]            entry_bucket;
  bucket_t               entry;

  logic [1:0]            key_op;
  logic [5:0]            key_slot;
  logic [1:0]            key_port;
  logic [15:0]           key_tag;
  logic [1:0]            selected_port;
  logic [15:0]           selected_tag;
  logic [7:0]            selected_home;
  logic [7:0]            entry_home;
  logic [7:0]            home_distance;
  logic [7:0]            hole_distance;
  logic                  key_match;
  logic                  last_bucket;
  logic                  movable;

  logic                  report;
  logic [1:0]            report_outcome;
  logic [5:0]            report_slot;
  logic                  finish;
  logic                  enter_shift;
  logic                  advance;
  logic                  write_bucket;
  logic [7:0]            write_address;
  bucket_t               write_data;

  // Run the clear until this flag rises, so that every register resets to 0
  assign clearing = ~cleared;

  // Gate the unit clock
  assign has_work = request.valid | read_valid | response_valid | clearing | active | (|pending)
                  | (|done_event) | memory_select;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (has_work),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Hold each tile's command and result
  for (genvar t = 0; t < SEQUENCERS; t++) begin : g_tile
    logic accept;
    logic reported;

    assign accept = request.valid & request.write & ~request.address[2]
                  & (request.initiator == INITIATOR_BITS'(t)) & ~pending[t]
                  & (request.write_data[31:30] != TAG_OP_NONE);
    assign reported = report & (tile == 2'(t));

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[t] <= 1'b0;
        result_done[t] <= 1'b0;
        done_event[t] <= 1'b0;
      end else begin
        pending[t] <= accept | (pending[t] & ~reported);
        result_done[t] <= reported | (result_done[t] & ~accept);
        done_event[t] <= reported;
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        command_op[t] <= TAG_OP_NONE;
        command_slot[t] <= '0;
        command_port[t] <= '0;
        command_tag[t] <= '0;
      end else if (accept) begin
        command_op[t] <= request.write_data[31:30];
        command_slot[t] <= request.write_data[23:18];
        command_port[t] <= request.write_data[17:16];
        command_tag[t] <= request.write_data[15:0];
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        result_outcome[t] <= TAG_OK;
        result_slot[t] <= '0;
      end else if (reported) begin
        result_outcome[t] <= report_outcome;
        result_slot[t] <= report_slot;
      end
    end
  end

  // Answer result reads two cycles after the request, like an array target
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_valid <= request.valid & ~request.write;
      response_valid <= read_valid;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_initiator <= '0;
      read_result <= 1'b0;
    end else if (request.valid && !request.write) begin
      read_initiator <= request.initiator;
      read_result <= request.address[2];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_initiator <= '0;
      response_done <= 1'b0;
      response_busy <= 1'b0;
      response_outcome <= '0;
      response_slot <= '0;
    end else if (read_valid) begin
      response_initiator <= read_initiator;
      response_done <= 1'b0;
      response_busy <= 1'b0;
      response_outcome <= '0;
      response_slot <= '0;
      for (int t = 0; t < SEQUENCERS; t++) begin
        if (read_result && (read_initiator == INITIATOR_BITS'(t))) begin
          response_done <= result_done[t];
          response_busy <= pending[t];
          response_outcome <= result_outcome[t];
          response_slot <= result_slot[t];
        end
      end
    end
  end

  assign response = '{
    valid:     response_valid,
    initiator: response_initiator,
    read_data: {32'd0, response_done, response_busy, response_outcome, 22'd0, response_slot}
  };

  // Pick the next posted command
  hub_arbiter #(
    .WIDTH (SEQUENCERS)
  ) u_arbiter (
    .clk     (unit_clk),
    .rst_n   (rst_n),
    .request (pending & {SEQUENCERS{~active & ~clearing}}),
    .grant   (start_grant)
  );

  assign start = |start_grant;

  // Select the operands of the running command and of the one being started
  always_comb begin
    key_op = TAG_OP_NONE;
    key_slot = '0;
    key_port = '0;
    key_tag = '0;
    selected_port = '0;
    selected_tag = '0;
    for (int t = 0; t < SEQUENCERS; t++) begin
      if (tile == 2'(t)) begin
        key_op = command_op[t];
        key_slot = command_slot[t];
        key_port = command_port[t];
        key_tag = command_tag[t];
      end
      if (start_grant[t]) begin
        selected_port = command_port[t];
        selected_tag = command_tag[t];
      end
    end
  end

  assign selected_home = selected_tag[7:0] ^ selected_tag[15:8] ^ {4{selected_port}};
  assign entry_home = entry.tag[7:0] ^ entry.tag[15:8] ^ {4{entry.port}};

  // Compare the bucket that the array returned two cycles ago
  assign key_match = entry.valid & (entry.port == key_port) & (entry.tag == key_tag);
  assign last_bucket = scan_count == 8'hFF;
  assign home_distance = entry_bucket - entry_home;
  assign hole_distance = entry_bucket - hole;

  // Move an entry back into the hole unless its home lies between the two
  assign movable = home_distance >= hole_distance;

  always_comb begin
    report = 1'b0;
    report_outcome = TAG_OK;
    report_slot = '0;
    finish = 1'b0;
    enter_shift = 1'b0;
    advance = 1'b0;
    write_bucket = 1'b0;
    write_address = hole;
    write_data = '0;
    if (active && entry_valid) begin
      if (shifting) begin
        if (!entry.valid || last_bucket) begin
          finish = 1'b1;
          write_bucket = 1'b1;
        end else begin
          advance = 1'b1;
          if (movable) begin
            write_bucket = 1'b1;
            write_data = entry;
          end
        end
      end else if (key_match) begin
        report = 1'b1;
        report_outcome = (key_op == TAG_OP_INSERT) ? TAG_DUPLICATE : TAG_OK;
        report_slot = entry.slot;
        enter_shift = key_op == TAG_OP_DELETE;
        finish = key_op != TAG_OP_DELETE;
      end else if (!entry.valid) begin
        report = 1'b1;
        finish = 1'b1;
        if (key_op == TAG_OP_INSERT) begin
          report_slot = key_slot;
          write_bucket = 1'b1;
          write_address = entry_bucket;
          write_data = '{valid: 1'b1, slot: key_slot, port: key_port, tag: key_tag};
        end else begin
          report_outcome = TAG_MISS;
        end
      end else if (last_bucket) begin
        report = 1'b1;
        finish = 1'b1;
        report_outcome = (key_op == TAG_OP_INSERT) ? TAG_FULL : TAG_MISS;
      end else begin
        advance = 1'b1;
      end
    end
  end

  // Advance the operation
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
      active <= 1'b0;
      shifting <= 1'b0;
      tile <= '0;
      scan_count <= '0;
      hole <= '0;
    end else begin
      if (clearing && scan_bucket == 8'hFF) begin
        cleared <= 1'b1;
      end
      if (start) begin
        active <= 1'b1;
        scan_count <= '0;
        for (int t = 0; t < SEQUENCERS; t++) begin
          if (start_grant[t]) begin
            tile <= 2'(t);
          end
        end
      end else if (finish) begin
        active <= 1'b0;
        shifting <= 1'b0;
      end else if (enter_shift) begin
        shifting <= 1'b1;
        hole <= entry_bucket;
        scan_count <= '0;
      end else if (advance) begin
        scan_count <= scan_count + 1'b1;
        if (write_bucket) begin
          hole <= entry_bucket;
        end
      end
    end
  end

  // Choose the next array access: clear, then write, then start, then stream reads
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_select <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      memory_data <= '0;
      scan_bucket <= '0;
    end else if (clearing) begin
      memory_select <= 1'b1;
      memory_write <= 1'b1;
      memory_address <= scan_bucket;
      memory_data <= '0;
      scan_bucket <= scan_bucket + 1'b1;
    end else if (write_bucket) begin
      memory_select <= 1'b1;
      memory_write <= 1'b1;
      memory_address <= write_address;
      memory_data <= write_data;
    end else if (start) begin
      memory_select <= 1'b1;
      memory_write <= 1'b0;
      memory_address <= selected_home;
      scan_bucket <= selected_home + 1'b1;
    end else if (active && !finish) begin
      memory_select <= 1'b1;
      memory_write <= 1'b0;
      memory_address <= scan_bucket;
      scan_bucket <= scan_bucket + 1'b1;
    end else begin
      memory_select <= 1'b0;
    end
  end

  sram_1p_256x32 u_table (
    .clk         (unit_clk),
    .test_mode   (test_mode),
    .select      (memory_select),
    .write       (memory_write),
    .address     (memory_address),
    .write_data  ({memory_data.valid, 7'd0, memory_data.slot, memory_data.port, memory_data.tag}),
    .byte_enable (4'hF),
    .read_data   (memory_read_data)
  );

  // Drop reads in flight when the operation ends
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      returning <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      returning <= memory_select & ~memory_write & ~finish;
      entry_valid <= returning & ~finish;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      returning_bucket <= '0;
    end else if (memory_select && !memory_write) begin
      returning_bucket <= memory_address;
    end
  end

  // Capture DOUT straight into the entry register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_bucket <= '0;
      entry <= '0;
    end else if (returning) begin
      entry_bucket <= returning_bucket;
      entry <= '{
        valid: memory_read_data[31],
        slot:  memory_read_data[23:18],
        port:  memory_read_data[17:16],
        tag:   memory_read_data[15:0]
      };
    end
  end

  assign busy = active;

endmodule
