// Transmit path check across a core reset

`timescale 1ns/1ps

module tx_reset_check_tb;
  import masbaton_pkg::*;

  localparam real     CORE_PERIOD = 7.142;
  localparam real     LINK_PERIOD = 13.333;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime RESET_LEAD  = 1.0;
  localparam int      RESET_CORE_CYCLES = 40;
  localparam int      POLL_LIMIT  = 400;
  localparam int      FRAME_LIMIT = 2000;

  // The way of core_ready and core_alive to the link side is longer than the count's by this much
  // in the skewed variant, so that the count's first stage takes the cleared value one link edge
  // before core_ready's does. Both stay within the crossing bound of the constraints.
  localparam realtime HANDSHAKE_SKEW = 2.0;

  // Payload word of ring word w is base + w. The first two frames fill ring 0 from ROUND_PAYLOAD,
  // so that ring word 4 still holds 0xA0000004 once the third has written words 0 to 3 again.
  localparam logic [31:0] ROUND_PAYLOAD   = 32'hA000_0000;
  localparam logic [31:0] WRAPPED_PAYLOAD = 32'hC000_0000;
  localparam logic [31:0] HELD_PAYLOAD    = 32'hD000_0000;
  localparam logic [31:0] NEW_PAYLOAD     = 32'hE000_0000;
  localparam int          HELD_LENGTH     = 8;
  localparam int          NEW_LENGTH      = 5;

  // Clocks and resets
  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
  end

  initial begin
    #0.9;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.3;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  // Transmit path under test
  logic [3:0]       tx_valid;
  logic [3:0]       tx_ready = 4'hF;
  logic [3:0]       tx_last;
  logic [127:0]     tx_data;
  target_request_t  request = '0;
  target_response_t response;
  logic [3:0]       ring_pending;
  logic [3:0]       ring_flushed;

  frame_tx dut (
    .link_clk     (link_clk),
    .link_rst_n   (link_rst_n),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .tx_valid     (tx_valid),
    .tx_ready     (tx_ready),
    .tx_last      (tx_last),
    .tx_data      (tx_data),
    .request      (request),
    .response     (response),
    .ring_pending (ring_pending),
    .ring_flushed (ring_flushed)
  );

  // Delay the handshake flops on their way to the link side
  logic core_ready_late;
  logic core_alive_late;

  always @(dut.u_handshake.core_ready) core_ready_late <= #HANDSHAKE_SKEW dut.u_handshake.core_ready;
  always @(dut.u_handshake.core_alive) core_alive_late <= #HANDSHAKE_SKEW dut.u_handshake.core_alive;

  task automatic skew_handshake(bit on);
    if (on) begin
      force dut.u_handshake.u_core_ready_sync.async_in = core_ready_late;
      force dut.u_handshake.u_core_alive_sync.async_in = core_alive_late;
    end else begin
      release dut.u_handshake.u_core_ready_sync.async_in;
      release dut.u_handshake.u_core_alive_sync.async_in;
    end
  endtask

  // Collect the frames on the lanes
  class lane_frame;
    int          phy;
    realtime     at;
    logic [31:0] words [$];
  endclass

  lane_frame   frames [$];
  logic [31:0] collected [4][$];
  logic [31:0] lane_words [4][$];
  bit          lane_lasts [4][$];

  always @(posedge link_clk) begin
    lane_frame frame;
    for (int phy = 0; phy < 4; phy++) begin
      if (link_rst_n && tx_valid[phy] && tx_ready[phy]) begin
        collected[phy].push_back(tx_data[32*phy +: 32]);
        lane_words[phy].push_back(tx_data[32*phy +: 32]);
        lane_lasts[phy].push_back(tx_last[phy]);
        if (tx_last[phy]) begin
          frame = new();
          frame.phy = phy;
          frame.at = $realtime;
          frame.words = collected[phy];
          frames.push_back(frame);
          collected[phy].delete();
        end
      end
    end
  end

  function automatic int frames_on(int phy, realtime after);
    int count = 0;
    foreach (frames[i]) if (frames[i].phy == phy && frames[i].at > after) count++;
    return count;
  endfunction

  function automatic string word_list(logic [31:0] words [$]);
    string text = "";
    foreach (words[i]) text = {text, i == 0 ? "" : " ", $sformatf("%h", words[i])};
    return text;
  endfunction

  // Name the words that a lane took from a given word on, marking tx_last
  function automatic string lane_since(int phy, int first);
    string text = "";
    for (int i = first; i < lane_words[phy].size(); i++)
      text = {text, i == first ? "" : " ", $sformatf("%h%s", lane_words[phy][i], lane_lasts[phy][i] ? " (last)" : "")};
    return text;
  endfunction

  // Count gated link edges, to show that the path's link clock runs at the reset
  int gated_edges = 0;
  always @(posedge dut.link_gclk) gated_edges++;

  // Case bookkeeping
  string case_name;
  string case_faults [$];
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic open_case(string name);
    case_name = name;
    case_faults.delete();
    $display("tx_reset_check: case %s", name);
  endtask

  task automatic check(bit ok, string detail);
    if (!ok) begin
      case_faults.push_back(detail);
      $display("tx_reset_check: %s: %s", case_name, detail);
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
    else $display("tx_reset_check: no response to a read of %h", address);
  endtask

  task automatic write_word(int ring, int word, logic [31:0] value);
    logic [31:0] unused;
    core_access(1'b1, 12'(4 * (64 * ring + word)), value, unused);
  endtask

  task automatic publish(int ring, int count);
    logic [31:0] unused;
    core_access(1'b1, 12'h400 + 12'(16 * ring), 32'(count), unused);
  endtask

  task automatic read_counts(input int ring, output logic [31:0] write_count, output logic [31:0] read_count);
    core_access(1'b0, 12'h400 + 12'(16 * ring), 32'd0, write_count);
    core_access(1'b0, 12'h404 + 12'(16 * ring), 32'd0, read_count);
  endtask

  // Write a frame's header and payload at a ring word. Payload word w holds base + w.
  task automatic write_frame(int ring, int word, int length, logic [31:0] base);
    write_word(ring, word, 32'(length));
    for (int i = 1; i <= length; i++) write_word(ring, (word + i) % 64, base + 32'((word + i) % 64));
  endtask

  function automatic void expected_payload(int word, int length, logic [31:0] base, ref logic [31:0] words [$]);
    words.delete();
    for (int i = 1; i <= length; i++) words.push_back(base + 32'((word + i) % 64));
  endfunction

  // Wait until the link side has returned a read count, and give the last one read
  task automatic wait_read_count(input int ring, input int count, output logic [31:0] read_count);
    logic [31:0] write_count;
    int          polls = 0;
    do begin
      read_counts(ring, write_count, read_count);
      polls++;
    end while (read_count !== 32'(count) && polls < POLL_LIMIT);
  endtask

  // Wait until a ring reads as usable again, its read count equal to its write count
  task automatic wait_usable(input int ring, output logic [31:0] write_count, output logic [31:0] read_count,
                             output int polls);
    polls = 0;
    do begin
      read_counts(ring, write_count, read_count);
      polls++;
    end while (read_count !== write_count && polls < POLL_LIMIT);
  endtask

  task automatic wait_frames(int phy, realtime after, int count);
    int waited = 0;
    while (frames_on(phy, after) < count && waited < FRAME_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
  endtask

  // Start a variant from a reset of both domains, the core first and released last, so that no
  // ring is flagged
  task automatic reset_both();
    request = '0;
    tx_ready = 4'hF;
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
    repeat (4) @(posedge core_clk);
    foreach (collected[phy]) collected[phy].delete();
  endtask

  // One variant: the reset with the handshake skewed or arriving with the count
  task automatic run_variant(string variant, bit skewed);
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] expected [$];
    logic [31:0] held [$];
    logic [31:0] flags;
    realtime     round_start;
    realtime     reset_at;
    realtime     published_at;
    int          polls;
    int          edges_before;
    int          words_before;
    int          phy0_after;
    int          held_words;
    int          gate_edges;
    logic [6:0]  count_first;
    logic        ready_first;
    lane_frame   sent [$];

    // Go once round ring 0
    open_case({variant, "_ring_round"});
    skew_handshake(skewed);
    reset_both();
    wait_usable(0, write_count, read_count, polls);
    check(read_count === write_count && write_count === 32'd0,
          $sformatf("ring 0 not usable after the reset: WR_COUNT %0d, RD_COUNT %0d after %0d polls",
                    write_count, read_count, polls));
    core_access(1'b0, 12'h408, 32'd0, flags);
    check(flags === 32'd0 && ring_flushed === 4'd0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after a reset of both domains", flags, ring_flushed));
    round_start = $realtime;
    write_frame(0, 0, 40, ROUND_PAYLOAD);
    write_frame(0, 41, 22, ROUND_PAYLOAD);
    publish(0, 64);
    wait_read_count(0, 64, read_count);
    write_frame(0, 0, 3, WRAPPED_PAYLOAD);
    publish(0, 68);
    wait_read_count(0, 68, read_count);
    wait_frames(0, round_start, 3);
    sent.delete();
    foreach (frames[i]) if (frames[i].phy == 0 && frames[i].at > round_start) sent.push_back(frames[i]);
    check(sent.size() == 3, $sformatf("%0d frames left on PHY 0, expected 3", sent.size()));
    if (sent.size() == 3) begin
      expected_payload(0, 40, ROUND_PAYLOAD, expected);
      check(sent[0].words == expected, $sformatf("first frame %s", word_list(sent[0].words)));
      expected_payload(41, 22, ROUND_PAYLOAD, expected);
      check(sent[1].words == expected, $sformatf("second frame %s", word_list(sent[1].words)));
      expected_payload(0, 3, WRAPPED_PAYLOAD, expected);
      check(sent[2].words == expected, $sformatf("third frame %s", word_list(sent[2].words)));
    end
    check(read_count === 32'd68, $sformatf("RD_COUNT %0d after the third frame, expected 68", read_count));
    close_case($sformatf("frames of 40, 22 and 3 words sent, ring idle at read count %0d", read_count));

    // Hold a frame on PHY 1 and reset the core about a nanosecond before a link edge
    open_case({variant, "_started_frame"});
    tx_ready[1] = 1'b0;
    write_frame(1, 0, HELD_LENGTH, HELD_PAYLOAD);
    publish(1, HELD_LENGTH + 1);
    repeat (20) @(posedge link_clk);
    check(tx_valid[1] === 1'b1, "PHY 1 shows no word of its held frame");
    held_words = lane_words[1].size();
    @(posedge link_clk);
    #(LINK_PERIOD - RESET_LEAD);
    edges_before = gated_edges;
    words_before = lane_words[0].size();
    core_rst_n = 1'b0;
    reset_at = $realtime;

    // Note what the first link edges of the reset took
    @(posedge link_clk);
    #0.1;
    count_first = dut.g_ring[0].u_write_receiver.u_sync.stage1;
    ready_first = dut.u_handshake.u_core_ready_sync.stage1;
    repeat (3) @(posedge link_clk);
    #0.1;
    gate_edges = gated_edges - edges_before;

    // Release the core and let PHY 1 finish its frame
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #2.0;
    core_rst_n = 1'b1;
    repeat (200) @(posedge link_clk);
    check(lane_words[1].size() == held_words, "PHY 1 sent words while tx_ready was low");
    tx_ready[1] = 1'b1;
    wait_frames(1, reset_at, 1);
    sent.delete();
    foreach (frames[i]) if (frames[i].phy == 1 && frames[i].at > reset_at) sent.push_back(frames[i]);
    expected_payload(0, HELD_LENGTH, HELD_PAYLOAD, held);
    check(sent.size() == 1, $sformatf("%0d frames left on PHY 1 after tx_ready rose, expected 1", sent.size()));
    if (sent.size() > 0)
      check(sent[0].words == held, $sformatf("PHY 1 sent %s, expected %s", word_list(sent[0].words), word_list(held)));
    close_case($sformatf("the frame of %0d words left whole with tx_last on its last word once tx_ready rose",
                         HELD_LENGTH));

    // Wait until ring 0 is usable again, with nothing sent on PHY 0 since the reset
    open_case({variant, "_idle_phy"});
    check(count_first === 7'd0 && ready_first === skewed,
          $sformatf("first link edge of the reset took count %h and core_ready %b, the variant needs 00 and %b",
                    count_first, ready_first, skewed));
    check(gate_edges == 4, $sformatf("the link clock gate passed %0d of the 4 edges after the reset", gate_edges));
    wait_usable(0, write_count, read_count, polls);
    check(read_count === write_count && write_count === 32'd0,
          $sformatf("ring 0 not usable after the core reset: WR_COUNT %0d, RD_COUNT %0d after %0d polls",
                    write_count, read_count, polls));
    phy0_after = lane_words[0].size() - words_before;
    check(phy0_after == 0,
          $sformatf("PHY 0 sent %0d words after the reset that no firmware published: %s", phy0_after,
                    lane_since(0, words_before)));
    close_case($sformatf("core reset %0.1f ns before a link edge, handshake %s; nothing on PHY 0 %s %0.0f ns",
                         RESET_LEAD, skewed ? $sformatf("%0.1f ns late", HANDSHAKE_SKEW) : "with the count",
                         "until the ring was usable after", $realtime - reset_at));

    // Publish a frame once ring 0 is usable again
    open_case({variant, "_new_frame"});
    published_at = $realtime;
    write_frame(0, 0, NEW_LENGTH, NEW_PAYLOAD);
    publish(0, NEW_LENGTH + 1);
    wait_read_count(0, NEW_LENGTH + 1, read_count);
    wait_frames(0, published_at, 1);
    repeat (20) @(posedge link_clk);
    sent.delete();
    foreach (frames[i]) if (frames[i].phy == 0 && frames[i].at > published_at) sent.push_back(frames[i]);
    expected_payload(0, NEW_LENGTH, NEW_PAYLOAD, expected);
    check(sent.size() == 1, $sformatf("%0d frames left on PHY 0 after the publish, expected 1", sent.size()));
    if (sent.size() > 0)
      check(sent[0].words == expected, $sformatf("PHY 0 sent %s, expected %s", word_list(sent[0].words),
                                                 word_list(expected)));
    check(read_count === 32'(NEW_LENGTH + 1), $sformatf("RD_COUNT %0d, expected %0d", read_count, NEW_LENGTH + 1));
    check(collected[0].size() == 0 && collected[1].size() == 0, "a lane is left inside a frame");
    core_access(1'b0, 12'h408, 32'd0, flags);
    check(flags === 32'd0 && ring_flushed === 4'd0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b after a core reset", flags, ring_flushed));
    close_case($sformatf("a frame of %0d words sent once, RD_COUNT %0d", NEW_LENGTH, read_count));
    skew_handshake(1'b0);
  endtask

  initial begin
    #200000;
    $fatal(1, "tx_reset_check: FAIL, watchdog at %0t", $realtime);
  end

  initial begin
    run_variant("skewed", 1'b1);
    run_variant("aligned", 1'b0);
    $display("tx_reset_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0 && cases_passed == 8) $display("tx_reset_check: PASS, %0d cases", cases_passed);
    else $display("tx_reset_check: FAIL, %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    $finish;
  end

endmodule
