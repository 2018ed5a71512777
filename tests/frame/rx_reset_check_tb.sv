// Receive ring checks across a core or a link reset

`timescale 1ns/1ps

module rx_reset_check_tb;
  import masbaton_pkg::*;

  localparam real     CORE_PERIOD = 7.142;
  localparam real     LINK_PERIOD = 13.333;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime RESET_LEAD  = 1.0;
  localparam int      RESET_CORE_CYCLES = 40;
  localparam int      POLL_LIMIT  = 400;
  localparam int      LANE_LIMIT  = 2000;
  localparam int      USABLE_LIMIT = 400;
  localparam int      STALL_EDGES = 60;
  localparam int      RING = 1;

  // The way of the other side's handshake flops is longer than the count's by this much in the
  // skewed variants, so that the count's first stage takes the cleared value one edge before the
  // flop's does. Both stay within the crossing bound of the constraints.
  localparam realtime HANDSHAKE_SKEW = 2.0;

  // Two frames take the ring once round to counts 41 and 68. Two more fill it again from 68: the
  // first to count 109, the second reserves its header there and stalls on its 23rd word, at count
  // 132, which is 64 words ahead of the returned read count.
  localparam int ROUND_FIRST  = 40;
  localparam int ROUND_SECOND = 26;
  localparam int ROUND_COUNT  = ROUND_FIRST + ROUND_SECOND + 2;
  localparam int FILL_FIRST   = 40;
  localparam int HELD_LENGTH  = 30;
  localparam int NEW_LENGTH   = 5;
  localparam int FILL_COUNT   = ROUND_COUNT + FILL_FIRST + 1;
  localparam int HELD_WRITTEN = ROUND_COUNT + 64 - FILL_COUNT - 1;

  localparam logic [31:0] ROUND_PAYLOAD  = 32'hA100_0000;
  localparam logic [31:0] SECOND_PAYLOAD = 32'hA200_0000;
  localparam logic [31:0] FILL_PAYLOAD   = 32'hB100_0000;
  localparam logic [31:0] HELD_PAYLOAD   = 32'hD100_0000;
  localparam logic [31:0] NEW_PAYLOAD    = 32'hE100_0000;

  // Core cycles of the read streams across a link reset, which falls just before edge RESET_INDEX
  localparam int STREAM_CYCLES = 26;
  localparam int RESET_INDEX   = 6;
  localparam int LINK_RESET_EDGES = 16;

  // Link edges of the link reset under a stopped core_clk, and of the link side's run after it
  localparam int STOPPED_RESET_EDGES = 4;
  localparam int STOPPED_RUN_EDGES   = 60;

  // Ring registers, from a ring's WR_COUNT
  localparam int WR_COUNT = 'h0;
  localparam int RD_COUNT = 'h4;
  localparam int FLUSHED  = 'h8;

  // Clocks and resets
  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic core_clock_running = 1'b1;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
  end

  initial begin
    #0.9;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk & core_clock_running;
  end

  initial begin
    #2.3;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // Receive path under test
  logic [3:0]       rx_valid = 4'h0;
  logic [3:0]       rx_ready;
  logic [3:0]       rx_last  = 4'h0;
  logic [127:0]     rx_data  = '0;
  target_request_t  request  = '0;
  target_response_t response;
  logic [3:0]       ring_pending;
  logic [3:0]       ring_flushed;

  frame_rx dut (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_last      (rx_last),
    .rx_data      (rx_data),
    .request      (request),
    .response     (response),
    .ring_pending (ring_pending),
    .ring_flushed (ring_flushed)
  );

  // Delay the handshake flops on their way to the other side
  logic core_ready_late;
  logic core_alive_late;
  logic link_ready_late;
  logic link_alive_late;

  always @(dut.u_handshake.core_ready) core_ready_late <= #HANDSHAKE_SKEW dut.u_handshake.core_ready;
  always @(dut.u_handshake.core_alive) core_alive_late <= #HANDSHAKE_SKEW dut.u_handshake.core_alive;
  always @(dut.u_handshake.link_ready) link_ready_late <= #HANDSHAKE_SKEW dut.u_handshake.link_ready;
  always @(dut.u_handshake.link_alive) link_alive_late <= #HANDSHAKE_SKEW dut.u_handshake.link_alive;

  task automatic skew_core_handshake(bit on);
    if (on) begin
      force dut.u_handshake.u_core_ready_sync.async_in = core_ready_late;
      force dut.u_handshake.u_core_alive_sync.async_in = core_alive_late;
    end else begin
      release dut.u_handshake.u_core_ready_sync.async_in;
      release dut.u_handshake.u_core_alive_sync.async_in;
    end
  endtask

  task automatic skew_link_handshake(bit on);
    if (on) begin
      force dut.u_handshake.u_link_ready_sync.async_in = link_ready_late;
      force dut.u_handshake.u_link_alive_sync.async_in = link_alive_late;
    end else begin
      release dut.u_handshake.u_link_ready_sync.async_in;
      release dut.u_handshake.u_link_alive_sync.async_in;
    end
  endtask

  // Drive the lanes, one queue of words per PHY
  logic [32:0] lane_words [4][$];
  int          lane_taken [4] = '{default: 0};
  int          lane_frames [4] = '{default: 0};

  always @(posedge link_clk) begin
    for (int phy = 0; phy < 4; phy++) begin
      if (rx_valid[phy] && rx_ready[phy] && lane_words[phy].size() > 0) begin
        lane_taken[phy]++;
        if (lane_words[phy][0][32]) lane_frames[phy]++;
        void'(lane_words[phy].pop_front());
      end
    end
    #DRIVE_DELAY;
    for (int phy = 0; phy < 4; phy++) begin
      rx_valid[phy] = lane_words[phy].size() > 0;
      rx_last[phy] = rx_valid[phy] ? lane_words[phy][0][32] : 1'b0;
      rx_data[32*phy +: 32] = rx_valid[phy] ? lane_words[phy][0][31:0] : 32'd0;
    end
  end

  // Queue a frame whose payload word i holds base + i
  task automatic send_frame(int phy, int length, logic [31:0] base);
    for (int i = 0; i < length; i++) lane_words[phy].push_back({i == length - 1, base + 32'(i)});
  endtask

  // Record the buffer's port A writes
  class buffer_write;
    realtime     at;
    int          link_edge;
    logic [7:0]  address;
    logic [31:0] data;
  endclass

  buffer_write ring_writes [$];
  int          link_edges = 0;

  always @(posedge link_clk) link_edges++;

  always @(posedge dut.u_buffer.a_clk) begin
    buffer_write write;
    if (dut.u_buffer.a_select === 1'b1 && dut.u_buffer.a_write === 1'b1 && dut.u_buffer.a_address[7:6] == 2'(RING)) begin
      write = new();
      write.at = $realtime;
      write.link_edge = link_edges;
      write.address = dut.u_buffer.a_address;
      write.data = dut.u_buffer.a_write_data;
      ring_writes.push_back(write);
    end
  end

  // Note when the link side stops counting the rings usable
  int link_closed_edge = 0;

  always @(negedge dut.u_handshake.link_usable) link_closed_edge = link_edges;

  // Count core edges and the ring's events
  int core_edges = 0;
  int pending_rises = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge ring_pending[RING]) pending_rises++;

  // Note the first rise of rx_ready once armed, with the flag and the link side's read count
  bit         ready_armed = 1'b0;
  int         ready_edge = -1;
  logic       ready_flag;
  logic [6:0] ready_count;

  always @(posedge rx_ready[RING]) begin
    if (ready_armed && ready_edge < 0) begin
      ready_edge = link_edges;
      #0.1;
      ready_flag = ring_flushed[RING];
      ready_count = dut.read_count[RING];
    end
  end

  // Case bookkeeping
  string case_name;
  string case_faults [$];
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic open_case(string name);
    case_name = name;
    case_faults.delete();
    $display("rx_reset_check: case %s", name);
  endtask

  task automatic check(bit ok, string detail);
    if (!ok) begin
      case_faults.push_back(detail);
      $display("rx_reset_check: %s: %s", case_name, detail);
    end
  endtask

  task automatic close_case(string summary);
    if (case_faults.size() == 0) begin
      cases_passed++;
      $display("PASS %s: %s", case_name, summary);
    end else begin
      cases_failed++;
      $display("FAIL %s: %s", case_name, case_faults[0]);
    end
  endtask

  // Reach the buffer's core side as the crossbar does, one request per core cycle
  task automatic core_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    int waited;
    @(posedge core_clk);
    #DRIVE_DELAY;
    request = '{valid: 1'b1, initiator: '0, write: write, address: address, write_data: {32'd0, data},
                byte_enable: 8'h0F};
    @(posedge core_clk);
    #DRIVE_DELAY;
    request.valid = 1'b0;
    read_data = 'x;
    if (write) return;
    waited = 0;
    while (!response.valid && waited < 8) begin
      @(posedge core_clk);
      #DRIVE_DELAY;
      waited++;
    end
    if (response.valid) read_data = response.read_data[31:0];
    else $display("rx_reset_check: no response to a read of %h", address);
  endtask

  function automatic logic [11:0] register_address(int ring, int offset);
    return 12'h400 + 12'(16 * ring + offset);
  endfunction

  task automatic read_register(input int ring, input int offset, output logic [31:0] value);
    core_access(1'b0, register_address(ring, offset), 32'd0, value);
  endtask

  task automatic write_register(int ring, int offset, logic [31:0] value);
    logic [31:0] unused;
    core_access(1'b1, register_address(ring, offset), value, unused);
  endtask

  task automatic read_word(input int ring, input int count, output logic [31:0] value);
    core_access(1'b0, 12'(4 * (64 * ring + count % 64)), 32'd0, value);
  endtask

  task automatic read_counts(input int ring, output logic [31:0] write_count, output logic [31:0] read_count);
    read_register(ring, WR_COUNT, write_count);
    read_register(ring, RD_COUNT, read_count);
  endtask

  // Wait until the write count reaches a value, and give the last one read
  task automatic wait_write_count(input int ring, input int count, output logic [31:0] write_count);
    int polls = 0;
    do begin
      read_register(ring, WR_COUNT, write_count);
      polls++;
    end while (write_count !== 32'(count % 128) && polls < POLL_LIMIT);
  endtask

  // Take a frame as firmware does: read its header and payload at the read count, then return it
  task automatic take_frame(input int ring, input int read_count, input int length, input logic [31:0] base,
                            output int next_count);
    logic [31:0] write_count;
    logic [31:0] word;
    int          wrong = 0;
    next_count = (read_count + length + 1) % 128;
    wait_write_count(ring, next_count, write_count);
    check(write_count === 32'(next_count),
          $sformatf("WR_COUNT %0d, expected %0d once a frame of %0d words was in", write_count, next_count, length));
    read_word(ring, read_count, word);
    check(word === 32'(length), $sformatf("header %h at count %0d, expected length %0d", word, read_count, length));
    for (int i = 0; i < length; i++) begin
      read_word(ring, read_count + 1 + i, word);
      if (word !== base + 32'(i)) wrong++;
    end
    check(wrong == 0, $sformatf("%0d payload words of the frame at count %0d read wrong", wrong, read_count));
    write_register(ring, RD_COUNT, 32'(next_count));
  endtask

  // Wait until both sides count the rings usable
  task automatic wait_usable(output int edges);
    edges = 0;
    while (!(dut.u_handshake.link_usable === 1'b1 && dut.u_handshake.core_usable === 1'b1) && edges < USABLE_LIMIT) begin
      @(posedge link_clk);
      edges++;
    end
  endtask

  task automatic wait_lane(int phy);
    int waited = 0;
    while (lane_words[phy].size() > 0 && waited < LANE_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
  endtask

  // Start a variant from a reset of both domains, the core first and released last, so that no
  // ring is flagged
  task automatic reset_both();
    int edges;
    request = '0;
    foreach (lane_words[phy]) lane_words[phy].delete();
    @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b0;
    #5.0;
    link_rst_n = 1'b0;
    repeat (4) @(posedge link_clk);
    #2.67;
    link_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.75;
    core_rst_n = 1'b1;
    wait_usable(edges);
    check(edges < USABLE_LIMIT, "the rings are not usable after a reset of both domains");
    repeat (4) @(posedge core_clk);
  endtask

  // Take the ring once round to ROUND_COUNT
  task automatic go_round();
    logic [31:0] write_count;
    logic [31:0] read_count;
    int          count;
    send_frame(RING, ROUND_FIRST, ROUND_PAYLOAD);
    take_frame(RING, 0, ROUND_FIRST, ROUND_PAYLOAD, count);
    send_frame(RING, ROUND_SECOND, SECOND_PAYLOAD);
    take_frame(RING, count, ROUND_SECOND, SECOND_PAYLOAD, count);
    repeat (20) @(posedge core_clk);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(ROUND_COUNT) && read_count === 32'(ROUND_COUNT) && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b once round, expected %0d, %0d and 0",
                    write_count, read_count, ring_pending[RING], ROUND_COUNT, ROUND_COUNT));
  endtask

  // Name a port A write by ring word and by the count it had in the full ring
  function automatic string write_text(buffer_write write, realtime since, int edge_since);
    int word = int'(write.address[5:0]);
    int count = ROUND_COUNT + ((word - ROUND_COUNT) % 64 + 64) % 64;
    return $sformatf("port A wrote %h into ring word %0d (count %0d) %0.1f ns after the core reset, on link edge %0d",
                     write.data, word, count, write.at - since, write.link_edge - edge_since);
  endfunction

  // Core reset while a frame waits for room
  task automatic run_core_variant(string variant, bit skewed);
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] flags;
    logic [31:0] word;
    realtime     reset_at;
    realtime     new_at;
    int          fill_writes;
    int          reset_writes;
    int          new_writes;
    int          reset_edge;
    int          taken_before;
    int          frames_before;
    int          held_taken;
    int          edges;
    int          wrong;
    int          next_count;
    logic [6:0]  count_first;
    logic        ready_first;
    buffer_write write;

    // Go once round the ring and fill it up to the returned read count
    open_case({variant, "_ring_full"});
    skew_core_handshake(skewed);
    reset_both();
    go_round();
    fill_writes = ring_writes.size();
    send_frame(RING, FILL_FIRST, FILL_PAYLOAD);
    taken_before = lane_taken[RING] + FILL_FIRST;
    send_frame(RING, HELD_LENGTH, HELD_PAYLOAD);
    wait_write_count(RING, FILL_COUNT, write_count);
    repeat (STALL_EDGES) @(posedge link_clk);
    read_counts(RING, write_count, read_count);
    held_taken = lane_taken[RING] - taken_before;
    check(write_count === 32'(FILL_COUNT) && read_count === 32'(ROUND_COUNT),
          $sformatf("WR_COUNT %0d and RD_COUNT %0d with the ring full, expected %0d and %0d", write_count, read_count,
                    FILL_COUNT, ROUND_COUNT));
    check(ring_writes.size() - fill_writes == FILL_FIRST + 1 + HELD_WRITTEN,
          $sformatf("%0d words written since the ring was round, expected %0d", ring_writes.size() - fill_writes,
                    FILL_FIRST + 1 + HELD_WRITTEN));
    if (ring_writes.size() > 0) begin
      write = ring_writes[$];
      check(write.address[5:0] == 6'((ROUND_COUNT + 63) % 64) && link_edges - write.link_edge >= STALL_EDGES,
            $sformatf("last write into ring word %0d, %0d link edges ago; the writer must wait at ring word %0d",
                      write.address[5:0], link_edges - write.link_edge, (ROUND_COUNT + 63) % 64));
    end
    check(held_taken >= HELD_WRITTEN && held_taken <= HELD_WRITTEN + 2 && rx_valid[RING] && !rx_ready[RING],
          $sformatf("PHY %0d delivered %0d words of the held frame with rx_ready %b, expected %0d to %0d and a stall",
                    RING, held_taken, rx_ready[RING], HELD_WRITTEN, HELD_WRITTEN + 2));
    close_case($sformatf("the held frame waits at count %0d, 64 words ahead of RD_COUNT %0d, after %0d words",
                         ROUND_COUNT + 64, ROUND_COUNT, held_taken));

    // Reset the core about a nanosecond before a link edge
    open_case({variant, "_written_room"});
    reset_writes = ring_writes.size();
    @(posedge link_clk);
    #(LINK_PERIOD - RESET_LEAD);
    core_rst_n = 1'b0;
    reset_at = $realtime;
    reset_edge = link_edges;
    link_closed_edge = 0;

    // Note what the first link edge of the reset took
    @(posedge link_clk);
    #0.1;
    count_first = dut.g_phy[RING].u_read_receiver.u_sync.stage1;
    ready_first = dut.u_handshake.u_core_ready_sync.stage1;

    // Release the core, and let the lane deliver the rest of the held frame
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    wait_usable(edges);
    frames_before = lane_frames[RING];
    wait_lane(RING);
    repeat (20) @(posedge link_clk);

    // Judge every port A write into the ring since the reset
    check(count_first === 7'd0 && ready_first === skewed,
          $sformatf("first link edge of the reset took count %h and core_ready %b, the variant needs 00 and %b",
                    count_first, ready_first, skewed));
    check(link_closed_edge > reset_edge,
          "link_usable did not fall after the core reset");
    for (int i = reset_writes; i < ring_writes.size(); i++) begin
      write = ring_writes[i];
      check(1'b0, {write_text(write, reset_at, reset_edge),
                   link_closed_edge > reset_edge && write.link_edge <= link_closed_edge + 1
                   ? $sformatf(", over a word not returned at RD_COUNT %0d; link_usable fell on link edge %0d",
                               ROUND_COUNT, link_closed_edge - reset_edge)
                   : ", for the frame cut by the reset"});
    end
    close_case($sformatf("core reset %0.1f ns before a link edge, handshake %s; link_usable fell on link edge %0d, %s",
                         RESET_LEAD, skewed ? $sformatf("%0.1f ns late", HANDSHAKE_SKEW) : "with the count",
                         link_closed_edge - reset_edge, "no word written into the full ring"));

    // Receive a frame once the ring is usable again
    open_case({variant, "_frame_discarded"});
    check(edges < USABLE_LIMIT, "the rings are not usable again after the core reset");
    check(lane_words[RING].size() == 0 && lane_frames[RING] == frames_before + 1,
          $sformatf("PHY %0d still holds %0d words of the frame cut by the reset", RING, lane_words[RING].size()));
    read_counts(RING, write_count, read_count);
    check(write_count === 32'd0 && read_count === 32'd0 && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b after the rest of the cut frame, expected 0, 0, 0",
                    write_count, read_count, ring_pending[RING]));
    read_register(RING, FLUSHED, flags);
    check(flags === 32'd0 && ring_flushed === 4'd0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after a core reset", flags, ring_flushed));
    new_at = $realtime;
    new_writes = ring_writes.size();
    send_frame(RING, NEW_LENGTH, NEW_PAYLOAD);
    wait_write_count(RING, NEW_LENGTH + 1, write_count);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(NEW_LENGTH + 1) && read_count === 32'd0,
          $sformatf("WR_COUNT %0d and RD_COUNT %0d after a frame of %0d words, expected %0d and 0", write_count,
                    read_count, NEW_LENGTH, NEW_LENGTH + 1));
    read_word(RING, 0, word);
    check(word === 32'(NEW_LENGTH), $sformatf("header %h at ring word 0, expected length %0d", word, NEW_LENGTH));
    wrong = 0;
    for (int i = 0; i < NEW_LENGTH; i++) begin
      read_word(RING, 1 + i, word);
      if (word !== NEW_PAYLOAD + 32'(i)) wrong++;
    end
    check(wrong == 0, $sformatf("%0d payload words of the new frame read wrong", wrong));
    check(ring_writes.size() - new_writes == NEW_LENGTH + 1,
          $sformatf("%0d words written for a frame of %0d words", ring_writes.size() - new_writes, NEW_LENGTH));
    check(ring_pending[RING] === 1'b1, "ring_pending is low with the new frame in the ring");
    write_register(RING, RD_COUNT, 32'(NEW_LENGTH + 1));
    repeat (10) @(posedge core_clk);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(NEW_LENGTH + 1) && read_count === 32'(NEW_LENGTH + 1) && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b after the return", write_count, read_count,
                    ring_pending[RING]));
    close_case($sformatf("the rest of the cut frame dropped, a frame of %0d words at counts 0 to %0d %0.0f ns later",
                         NEW_LENGTH, NEW_LENGTH + 1, new_at - reset_at));
    skew_core_handshake(1'b0);
  endtask

  // Read one ring register in every core cycle, taken at core edges 0 to STREAM_CYCLES - 1, with a
  // link reset RESET_LEAD before edge RESET_INDEX. Also sample ring_pending and ring_flushed after
  // every edge.
  task automatic stream_reads(input int offset, output logic [31:0] values [$], output bit pending [$],
                              output bit flushed [$], output logic [6:0] count_first,
                              output logic ready_first);
    values.delete();
    pending.delete();
    flushed.delete();
    @(posedge core_clk);
    #DRIVE_DELAY;
    request = '{valid: 1'b1, initiator: '0, write: 1'b0, address: register_address(RING, offset),
                write_data: '0, byte_enable: 8'h0F};
    for (int i = 0; i <= STREAM_CYCLES; i++) begin
      if (i == RESET_INDEX) begin
        fork
          begin
            #(CORE_PERIOD - DRIVE_DELAY - RESET_LEAD);
            link_rst_n = 1'b0;
          end
        join_none
      end
      @(posedge core_clk);
      #DRIVE_DELAY;
      if (i == RESET_INDEX) begin
        count_first = dut.g_ring[RING].u_write_receiver.u_sync.stage1;
        ready_first = dut.u_handshake.u_link_ready_sync.stage1;
      end
      if (i == STREAM_CYCLES - 1) request.valid = 1'b0;
      if (i >= 1) values.push_back(response.valid === 1'b1 ? response.read_data[31:0] : 'x);
      pending.push_back(ring_pending[RING]);
      flushed.push_back(ring_flushed[RING]);
    end
  endtask

  function automatic string trace(logic [31:0] values [$]);
    string text = "";
    foreach (values[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", values[i])};
    return text;
  endfunction

  function automatic string bit_trace(bit values [$]);
    string text = "";
    foreach (values[i]) text = {text, $sformatf("%0d", values[i])};
    return text;
  endfunction

  // Link reset with the ring empty at a nonzero count
  task automatic run_link_variant(string variant, bit skewed);
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] flags;
    logic [31:0] word;
    logic [31:0] reads [2][$];
    bit          pending [2][$];
    bit          flushed [2][$];
    logic [6:0]  count_first [2];
    logic        ready_first [2];
    logic [31:0] flag_in_reset;
    logic [31:0] write_in_reset;
    logic [31:0] read_in_reset;
    int          edges;
    int          held;
    string       raised;
    int          wrong;
    int          flushed_at;

    // Take the ring round and read one register per core cycle across the link reset, WR_COUNT in
    // the first pass and RD_COUNT in the second. Both resets fall at the same point of the read
    // stream, and the link side stays in reset through it, so the two passes line up cycle by cycle.
    open_case({variant, "_ring_round"});
    skew_link_handshake(skewed);
    for (int pass = 0; pass < 2; pass++) begin
      $display("rx_reset_check: %s pass %0d, reading %s", variant, pass, pass == 0 ? "WR_COUNT" : "RD_COUNT");
      reset_both();
      go_round();
      stream_reads(pass == 0 ? WR_COUNT : RD_COUNT, reads[pass], pending[pass], flushed[pass], count_first[pass],
                   ready_first[pass]);
      if (pass == 1) begin
        read_register(RING, FLUSHED, flag_in_reset);
        read_counts(RING, write_in_reset, read_in_reset);
      end
      repeat (LINK_RESET_EDGES) @(posedge link_clk);
      #3.0;
      link_rst_n = 1'b1;
    end
    $display("rx_reset_check: WR_COUNT %s", trace(reads[0]));
    $display("rx_reset_check: RD_COUNT %s", trace(reads[1]));
    $display("rx_reset_check: pending  %s / %s, flushed %s / %s", bit_trace(pending[0]), bit_trace(pending[1]),
             bit_trace(flushed[0]), bit_trace(flushed[1]));
    for (int pass = 0; pass < 2; pass++)
      check(count_first[pass] === 7'd0 && ready_first[pass] === skewed,
            $sformatf("first core edge of the link reset took count %h and link_ready %b in pass %0d, the variant needs 00 and %b",
                      count_first[pass], ready_first[pass], pass, skewed));
    check(flushed[0] == flushed[1], "the passes do not line up: ring_flushed rose on different core edges");
    close_case($sformatf("round to counts %0d twice, link reset %0.1f ns before a core edge, handshake %s",
                         ROUND_COUNT, RESET_LEAD,
                         skewed ? $sformatf("%0.1f ns late", HANDSHAKE_SKEW) : "with the count"));

    // Require the counts to show an empty ring on every core edge
    open_case({variant, "_received_counts"});
    for (int i = 0; i < STREAM_CYCLES; i++) begin
      held = int'(7'(reads[0][i] - reads[1][i]));
      check(!$isunknown(reads[0][i]) && !$isunknown(reads[1][i]) && held == 0,
            $sformatf("core edge %0d after the link reset read WR_COUNT %0d against RD_COUNT %0d, %0d words not received",
                      i - RESET_INDEX + 1, reads[0][i], reads[1][i], held));
    end
    raised = "";
    for (int i = 0; i < pending[0].size(); i++)
      if (pending[0][i] || pending[1][i]) raised = {raised, $sformatf(" %0d", i - RESET_INDEX + 1)};
    check(raised == "", $sformatf("ring_pending high after core edges%s of the link reset", raised));
    close_case($sformatf("WR_COUNT read RD_COUNT on all %0d core edges, from %0d and %0d to %0d and %0d, ring_pending low",
                         STREAM_CYCLES, reads[0][0], reads[1][0], reads[0][STREAM_CYCLES - 1],
                         reads[1][STREAM_CYCLES - 1]));

    // Require the flag, and the ring in use again from counts 0 once it is cleared
    open_case({variant, "_flushed_ring"});
    flushed_at = -1;
    for (int i = 0; i < flushed[1].size(); i++) if (flushed[1][i] && flushed_at < 0) flushed_at = i - RESET_INDEX + 1;
    check(flushed_at > 0, "ring_flushed did not rise across the link reset");
    check(flag_in_reset === 32'd1 && write_in_reset === 32'd0 && read_in_reset === 32'd0,
          $sformatf("FLUSHED %0d, WR_COUNT %0d and RD_COUNT %0d with the link side in reset, expected 1, 0 and 0",
                    flag_in_reset, write_in_reset, read_in_reset));
    wait_usable(edges);
    check(edges < USABLE_LIMIT, "the rings are not usable again after the link reset");
    read_register(RING, FLUSHED, flags);
    check(flags === 32'd1, $sformatf("FLUSHED reads %0d once the flush has crossed back, before firmware clears it",
                                     flags));
    write_register(RING, FLUSHED, 32'd1);
    read_register(RING, FLUSHED, flags);
    check(flags === 32'd0 && ring_flushed[RING] === 1'b0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after firmware cleared it", flags, ring_flushed));
    send_frame(RING, NEW_LENGTH, NEW_PAYLOAD);
    wait_write_count(RING, NEW_LENGTH + 1, write_count);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(NEW_LENGTH + 1) && read_count === 32'd0 && ring_pending[RING] === 1'b1,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b after a frame of %0d words", write_count,
                    read_count, ring_pending[RING], NEW_LENGTH));
    read_word(RING, 0, word);
    check(word === 32'(NEW_LENGTH), $sformatf("header %h at ring word 0, expected length %0d", word, NEW_LENGTH));
    wrong = 0;
    for (int i = 0; i < NEW_LENGTH; i++) begin
      read_word(RING, 1 + i, word);
      if (word !== NEW_PAYLOAD + 32'(i)) wrong++;
    end
    check(wrong == 0, $sformatf("%0d payload words of the new frame read wrong", wrong));
    close_case($sformatf("ring_flushed rose on core edge %0d, a frame of %0d words at counts 0 to %0d once cleared",
                         flushed_at, NEW_LENGTH, NEW_LENGTH + 1));
    skew_link_handshake(1'b0);
  endtask

  // Link reset that the core side cannot sample while it lasts, because core_clk is stopped
  task automatic run_stopped_variant();
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] flags;
    logic [31:0] word;
    int          reset_edge;
    int          restart_edge;
    int          restart_core_edge;
    int          flagged_core_edge;
    int          ready_during;
    int          taken_before;
    int          writes_before;
    int          rises_before;
    int          edges;
    int          wrong;
    buffer_write write;

    // Take two frames and return RD_COUNT at a nonzero count
    open_case("stopped_ring_round");
    reset_both();
    go_round();
    close_case($sformatf("WR_COUNT and RD_COUNT at %0d before the stop", ROUND_COUNT));

    // Stop core_clk low once the returned count has crossed, then pulse the link reset and let the
    // link side run
    open_case("stopped_link_reset");
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_clock_running = 1'b0;
    $display("rx_reset_check: core_clk stopped at %0.1f ns", $realtime);
    @(posedge link_clk);
    #2.0;
    link_rst_n = 1'b0;
    reset_edge = link_edges;
    taken_before = lane_taken[RING];
    writes_before = ring_writes.size();
    ready_edge = -1;
    ready_armed = 1'b1;

    // Offer the next frame from the reset on, as a PHY may
    send_frame(RING, NEW_LENGTH, NEW_PAYLOAD);
    repeat (STOPPED_RESET_EDGES) @(posedge link_clk);
    #2.67;
    link_rst_n = 1'b1;
    $display("rx_reset_check: link reset released after %0d link edges, link side runs on for %0d",
             STOPPED_RESET_EDGES, STOPPED_RUN_EDGES);
    ready_during = 0;
    repeat (STOPPED_RUN_EDGES) begin
      @(posedge link_clk);
      #0.1;
      if (rx_ready[RING] === 1'b1) ready_during++;
    end
    check(ready_during == 0 && ready_edge < 0,
          $sformatf("rx_ready high on %0d link edges with core_clk stopped, first on link edge %0d of the reset",
                    ready_during, ready_edge - reset_edge));
    check(lane_taken[RING] == taken_before && ring_writes.size() == writes_before,
          $sformatf("PHY %0d delivered %0d words and port A wrote %0d with core_clk stopped", RING,
                    lane_taken[RING] - taken_before, ring_writes.size() - writes_before));
    close_case($sformatf("rx_ready low over %0d link edges with core_clk stopped and a frame offered",
                         STOPPED_RESET_EDGES + STOPPED_RUN_EDGES));

    // Start core_clk again and wait for both sides to count the rings usable
    open_case("stopped_flushed_ring");
    restart_edge = link_edges;
    restart_core_edge = core_edges;
    core_clock_running = 1'b1;
    $display("rx_reset_check: core_clk started again at %0.1f ns", $realtime);
    flagged_core_edge = -1;
    for (int i = 0; i < POLL_LIMIT && flagged_core_edge < 0; i++) begin
      @(posedge core_clk);
      #0.1;
      if (ring_flushed[RING] === 1'b1) flagged_core_edge = core_edges - restart_core_edge;
    end
    check(flagged_core_edge > 0, "ring_flushed did not rise once core_clk ran again");
    wait_usable(edges);
    check(edges < USABLE_LIMIT, "the rings are not usable again after the link reset");
    wait_lane(RING);
    repeat (20) @(posedge link_clk);

    // Require rx_ready to wait for both flushes, and the ring to read empty while flagged
    if (ready_edge < 0) check(1'b0, "rx_ready did not rise once core_clk ran again");
    else if (ready_edge <= restart_edge)
      check(1'b0, $sformatf("rx_ready rose with core_clk stopped, with ring_flushed %b and a read count of %0d on the link side",
                            ready_flag, ready_count));
    else
      check(ready_flag === 1'b1 && ready_count === 7'd0,
            $sformatf("rx_ready rose on link edge %0d after the restart with ring_flushed %b and a read count of %0d on the link side",
                      ready_edge - restart_edge, ready_flag, ready_count));
    read_register(RING, FLUSHED, flags);
    read_counts(RING, write_count, read_count);
    check(flags === 32'd1 && ring_flushed[RING] === 1'b1,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after a link reset seen late", flags, ring_flushed[RING]));
    check(write_count === 32'd0 && read_count === 32'd0 && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b with the new frame taken, expected 0, 0 and 0",
                    write_count, read_count, ring_pending[RING]));
    close_case($sformatf("ring_flushed rose on core edge %0d after the restart, rx_ready on link edge %0d, %s",
                         flagged_core_edge, ready_edge - restart_edge, "FLUSHED 1 and counts 0 with the frame taken"));
    ready_armed = 1'b0;

    // Clear the flag and take the frame from counts 0
    open_case("stopped_new_frame");
    rises_before = pending_rises;
    write_register(RING, FLUSHED, 32'd1);
    read_register(RING, FLUSHED, flags);
    check(flags === 32'd0 && ring_flushed[RING] === 1'b0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after firmware cleared it", flags, ring_flushed[RING]));
    wait_write_count(RING, NEW_LENGTH + 1, write_count);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(NEW_LENGTH + 1) && read_count === 32'd0 && ring_pending[RING] === 1'b1,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b after the flag was cleared, expected %0d, 0 and 1",
                    write_count, read_count, ring_pending[RING], NEW_LENGTH + 1));
    read_word(RING, 0, word);
    check(word === 32'(NEW_LENGTH), $sformatf("header %h at ring word 0, expected length %0d", word, NEW_LENGTH));
    wrong = 0;
    for (int i = 0; i < NEW_LENGTH; i++) begin
      read_word(RING, 1 + i, word);
      if (word !== NEW_PAYLOAD + 32'(i)) wrong++;
    end
    check(wrong == 0, $sformatf("%0d payload words of the new frame read wrong", wrong));
    check(ring_writes.size() - writes_before == NEW_LENGTH + 1,
          $sformatf("%0d words written since the link reset for a frame of %0d words",
                    ring_writes.size() - writes_before, NEW_LENGTH));
    for (int i = writes_before; i < ring_writes.size(); i++) begin
      write = ring_writes[i];
      check(write.address[5:0] == 6'((i - writes_before + 1) % (NEW_LENGTH + 1)),
            $sformatf("port A wrote ring word %0d as write %0d of the new frame, expected ring word %0d",
                      write.address[5:0], i - writes_before, (i - writes_before + 1) % (NEW_LENGTH + 1)));
    end
    write_register(RING, RD_COUNT, 32'(NEW_LENGTH + 1));
    repeat (20) @(posedge core_clk);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(NEW_LENGTH + 1) && read_count === 32'(NEW_LENGTH + 1) && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b after the return", write_count, read_count,
                    ring_pending[RING]));
    check(pending_rises - rises_before == 1,
          $sformatf("ring_pending rose %0d times for one frame", pending_rises - rises_before));
    close_case($sformatf("a frame of %0d words at counts 0 to %0d, presented once after the flag was cleared",
                         NEW_LENGTH, NEW_LENGTH + 1));
  endtask

  initial begin
    #400000;
    $fatal(1, "rx_reset_check: FAIL, watchdog at %0t", $realtime);
  end

  initial begin
    string which;
    int    expected;
    if (!$value$plusargs("reset=%s", which)) which = "both";
    expected = 0;
    if (which == "core" || which == "both") begin
      run_core_variant("skewed", 1'b1);
      run_core_variant("aligned", 1'b0);
      expected += 6;
    end
    if (which == "link" || which == "both") begin
      run_link_variant("skewed", 1'b1);
      run_link_variant("aligned", 1'b0);
      expected += 6;
    end
    if (which == "stopped") begin
      run_stopped_variant();
      expected += 4;
    end
    $display("rx_reset_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (expected > 0 && cases_failed == 0 && cases_passed == expected)
      $display("rx_reset_check: PASS, %0d cases", cases_passed);
    else $display("rx_reset_check: FAIL, %0d of %0d cases failed, %0d expected", cases_failed,
                  cases_passed + cases_failed, expected);
    $finish;
  end

endmodule
