// Transmit ring counts across a link reset

`timescale 1ns/1ps

module tx_flush_check_tb;
  import masbaton_pkg::*;

  localparam real     CORE_PERIOD = 7.142;
  localparam real     LINK_PERIOD = 13.333;
  localparam realtime DRIVE_DELAY = 1.0;
  localparam realtime RESET_LEAD  = 1.0;
  localparam int      POLL_LIMIT  = 400;
  localparam int      FRAME_LIMIT = 2000;
  localparam int      RING = 2;

  // The way of link_ready and link_alive to the core side is longer than the count's by this much
  // in the skewed variant, so that the count's first stage takes the cleared value one core edge
  // before link_ready's does. Both stay within the crossing bound of the constraints.
  localparam realtime HANDSHAKE_SKEW = 2.0;

  // Three frames take the ring once round: 40 and 22 words from count 0, then 3 words from 64,
  // which leaves the ring idle at 68
  localparam int ROUND_COUNT = 68;
  localparam int NEW_LENGTH  = 5;
  localparam int IGNORED_COUNT = 70;

  localparam logic [31:0] ROUND_PAYLOAD   = 32'hA000_0000;
  localparam logic [31:0] WRAPPED_PAYLOAD = 32'hC000_0000;
  localparam logic [31:0] NEW_PAYLOAD     = 32'hE000_0000;

  // Core cycles of the read streams across the link reset, which falls just before edge RESET_INDEX
  localparam int STREAM_CYCLES = 26;
  localparam int RESET_INDEX   = 6;
  localparam int LINK_RESET_EDGES = 24;

  // Ring registers, from a ring's WR_COUNT
  localparam int WR_COUNT = 'h0;
  localparam int RD_COUNT = 'h4;
  localparam int FLUSHED  = 'h8;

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

  // Delay the handshake flops on their way to the core side
  logic link_ready_late;
  logic link_alive_late;

  always @(dut.u_handshake.link_ready) link_ready_late <= #HANDSHAKE_SKEW dut.u_handshake.link_ready;
  always @(dut.u_handshake.link_alive) link_alive_late <= #HANDSHAKE_SKEW dut.u_handshake.link_alive;

  task automatic skew_handshake(bit on);
    if (on) begin
      force dut.u_handshake.u_link_ready_sync.async_in = link_ready_late;
      force dut.u_handshake.u_link_alive_sync.async_in = link_alive_late;
    end else begin
      release dut.u_handshake.u_link_ready_sync.async_in;
      release dut.u_handshake.u_link_alive_sync.async_in;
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
  int          lane_words [4] = '{default: 0};

  always @(posedge link_clk) begin
    lane_frame frame;
    for (int phy = 0; phy < 4; phy++) begin
      if (link_rst_n && tx_valid[phy] && tx_ready[phy]) begin
        collected[phy].push_back(tx_data[32*phy +: 32]);
        lane_words[phy]++;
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

  // Case bookkeeping
  string case_name;
  string case_faults [$];
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic open_case(string name);
    case_name = name;
    case_faults.delete();
    $display("tx_flush_check: case %s", name);
  endtask

  task automatic check(bit ok, string detail);
    if (!ok) begin
      case_faults.push_back(detail);
      $display("tx_flush_check: %s: %s", case_name, detail);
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
    else $display("tx_flush_check: no response to a read of %h", address);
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

  task automatic read_counts(input int ring, output logic [31:0] write_count, output logic [31:0] read_count);
    read_register(ring, WR_COUNT, write_count);
    read_register(ring, RD_COUNT, read_count);
  endtask

  task automatic write_word(int ring, int word, logic [31:0] value);
    logic [31:0] unused;
    core_access(1'b1, 12'(4 * (64 * ring + word)), value, unused);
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

  function automatic lane_frame frames_since(int phy, realtime after, int index);
    int seen = 0;
    foreach (frames[i]) begin
      if (frames[i].phy == phy && frames[i].at > after) begin
        if (seen == index) return frames[i];
        seen++;
      end
    end
    return null;
  endfunction

  // Start a pass from a reset of both domains, the core first and released last, so that no ring is
  // flagged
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

  // Take the ring once round to ROUND_COUNT and check the three frames on its PHY
  task automatic go_round();
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] expected [$];
    realtime     round_start;
    lane_frame   sent;
    int          polls;

    wait_usable(RING, write_count, read_count, polls);
    check(read_count === write_count && write_count === 32'd0,
          $sformatf("ring %0d not usable after the reset: WR_COUNT %0d, RD_COUNT %0d after %0d polls", RING,
                    write_count, read_count, polls));
    round_start = $realtime;
    write_frame(RING, 0, 40, ROUND_PAYLOAD);
    write_frame(RING, 41, 22, ROUND_PAYLOAD);
    write_register(RING, WR_COUNT, 32'd64);
    wait_read_count(RING, 64, read_count);
    write_frame(RING, 0, 3, WRAPPED_PAYLOAD);
    write_register(RING, WR_COUNT, 32'(ROUND_COUNT));
    wait_read_count(RING, ROUND_COUNT, read_count);
    wait_frames(RING, round_start, 3);
    check(frames_on(RING, round_start) == 3,
          $sformatf("%0d frames left on PHY %0d, expected 3", frames_on(RING, round_start), RING));
    if (frames_on(RING, round_start) == 3) begin
      expected_payload(0, 40, ROUND_PAYLOAD, expected);
      sent = frames_since(RING, round_start, 0);
      check(sent.words == expected, $sformatf("first frame %s", word_list(sent.words)));
      expected_payload(41, 22, ROUND_PAYLOAD, expected);
      sent = frames_since(RING, round_start, 1);
      check(sent.words == expected, $sformatf("second frame %s", word_list(sent.words)));
      expected_payload(0, 3, WRAPPED_PAYLOAD, expected);
      sent = frames_since(RING, round_start, 2);
      check(sent.words == expected, $sformatf("third frame %s", word_list(sent.words)));
    end
    repeat (20) @(posedge core_clk);
    read_counts(RING, write_count, read_count);
    check(write_count === 32'(ROUND_COUNT) && read_count === 32'(ROUND_COUNT) && ring_pending[RING] === 1'b0,
          $sformatf("WR_COUNT %0d, RD_COUNT %0d and ring_pending %b once round, expected %0d, %0d and 0",
                    write_count, read_count, ring_pending[RING], ROUND_COUNT, ROUND_COUNT));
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
        count_first = dut.g_count[RING].u_read_receiver.u_sync.stage1;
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

  // One variant: the link reset with the handshake skewed or arriving with the count
  task automatic run_variant(string variant, bit skewed);
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] flags;
    logic [31:0] expected [$];
    logic [31:0] reads [2][$];
    bit          pending [2][$];
    bit          flushed [2][$];
    logic [6:0]  count_first [2];
    logic        ready_first [2];
    logic [31:0] flag_in_reset;
    logic [31:0] counts_in_reset [2];
    logic [31:0] counts_ignored [2];
    logic [31:0] counts_cleared [2];
    logic [31:0] flag_cleared;
    logic [6:0]  full;
    realtime     published_at;
    lane_frame   sent;
    int          polls;
    string       raised;
    int          flushed_at;
    int          words_before;

    // Take the ring round and read one register per core cycle across the link reset, WR_COUNT in
    // the first pass and RD_COUNT in the second. Both resets fall at the same point of the read
    // stream, and the link side stays in reset through it, so the two passes line up cycle by cycle.
    open_case({variant, "_ring_round"});
    skew_handshake(skewed);
    for (int pass = 0; pass < 2; pass++) begin
      $display("tx_flush_check: %s pass %0d, reading %s", variant, pass, pass == 0 ? "WR_COUNT" : "RD_COUNT");
      reset_both();
      go_round();
      words_before = lane_words[RING];
      stream_reads(pass == 0 ? WR_COUNT : RD_COUNT, reads[pass], pending[pass], flushed[pass], count_first[pass],
                   ready_first[pass]);

      // Try the ring's registers while the link side is still in reset
      if (pass == 1) begin
        read_register(RING, FLUSHED, flag_in_reset);
        read_counts(RING, counts_in_reset[0], counts_in_reset[1]);
        write_register(RING, WR_COUNT, 32'(IGNORED_COUNT));
        read_counts(RING, counts_ignored[0], counts_ignored[1]);
        write_register(RING, FLUSHED, 32'd1);
        read_register(RING, FLUSHED, flag_cleared);
        write_register(RING, WR_COUNT, 32'(IGNORED_COUNT));
        read_counts(RING, counts_cleared[0], counts_cleared[1]);
      end
      repeat (LINK_RESET_EDGES) @(posedge link_clk);
      #3.0;
      link_rst_n = 1'b1;
    end
    $display("tx_flush_check: WR_COUNT %s", trace(reads[0]));
    $display("tx_flush_check: RD_COUNT %s", trace(reads[1]));
    $display("tx_flush_check: pending  %s / %s, flushed %s / %s", bit_trace(pending[0]), bit_trace(pending[1]),
             bit_trace(flushed[0]), bit_trace(flushed[1]));
    for (int pass = 0; pass < 2; pass++)
      check(count_first[pass] === 7'd0 && ready_first[pass] === skewed,
            $sformatf("first core edge of the link reset took count %h and link_ready %b in pass %0d, the variant needs 00 and %b",
                      count_first[pass], ready_first[pass], pass, skewed));
    check(flushed[0] == flushed[1], "the passes do not line up: ring_flushed rose on different core edges");
    close_case($sformatf("round to counts %0d twice, link reset %0.1f ns before a core edge, handshake %s",
                         ROUND_COUNT, RESET_LEAD,
                         skewed ? $sformatf("%0.1f ns late", HANDSHAKE_SKEW) : "with the count"));

    // Require a returned read count or a full ring on every core edge
    open_case({variant, "_returned_counts"});
    for (int i = 0; i < STREAM_CYCLES; i++) begin
      full = 7'(reads[0][i] + 64);
      check(!$isunknown(reads[0][i]) && !$isunknown(reads[1][i])
            && (reads[1][i] === 32'(full) || (reads[0][i] === 32'(ROUND_COUNT) && reads[1][i] === 32'(ROUND_COUNT))),
            $sformatf("core edge %0d after the link reset read RD_COUNT %0d against WR_COUNT %0d, neither returned nor full",
                      i - RESET_INDEX + 1, reads[1][i], reads[0][i]));
    end
    raised = "";
    for (int i = 0; i < pending[0].size(); i++)
      if (pending[0][i] || pending[1][i]) raised = {raised, $sformatf(" %0d", i - RESET_INDEX + 1)};
    check(raised == "", $sformatf("ring_pending high after core edges%s of the link reset", raised));
    close_case($sformatf("RD_COUNT read %0d or full on all %0d core edges, ending at %0d against %0d, ring_pending low",
                         ROUND_COUNT, STREAM_CYCLES, reads[1][STREAM_CYCLES - 1], reads[0][STREAM_CYCLES - 1]));

    // Require the flag, a full ring that ignores WR_COUNT until the flush has crossed back, and then
    // the ring in use from counts 0
    open_case({variant, "_flushed_ring"});
    flushed_at = -1;
    for (int i = 0; i < flushed[1].size(); i++) if (flushed[1][i] && flushed_at < 0) flushed_at = i - RESET_INDEX + 1;
    check(flushed_at > 0, "ring_flushed did not rise across the link reset");
    check(flag_in_reset === 32'd1, $sformatf("FLUSHED reads %0d with the link side in reset", flag_in_reset));
    check(counts_in_reset[0] === 32'd0 && counts_in_reset[1] === 32'd64,
          $sformatf("WR_COUNT %0d and RD_COUNT %0d with the link side in reset, expected 0 and 64",
                    counts_in_reset[0], counts_in_reset[1]));
    check(counts_ignored[0] === 32'd0 && counts_ignored[1] === 32'd64,
          $sformatf("WR_COUNT %0d and RD_COUNT %0d after a write of %0d while flagged, expected 0 and 64",
                    counts_ignored[0], counts_ignored[1], IGNORED_COUNT));
    check(flag_cleared === 32'd0, $sformatf("FLUSHED reads %0d after firmware cleared it", flag_cleared));
    check(counts_cleared[0] === 32'd0 && counts_cleared[1] === 32'd64,
          $sformatf("WR_COUNT %0d and RD_COUNT %0d after a write of %0d with the flag cleared before the flush %s",
                    counts_cleared[0], counts_cleared[1], IGNORED_COUNT, "crossed back, expected 0 and 64"));
    wait_usable(RING, write_count, read_count, polls);
    check(read_count === write_count && write_count === 32'd0,
          $sformatf("ring %0d not usable after the link reset: WR_COUNT %0d, RD_COUNT %0d after %0d polls", RING,
                    write_count, read_count, polls));
    check(lane_words[RING] == words_before,
          $sformatf("PHY %0d sent %0d words after the link reset that no firmware published", RING,
                    lane_words[RING] - words_before));
    core_access(1'b0, register_address(RING, FLUSHED), 32'd0, flags);
    check(flags === 32'd0 && ring_flushed[RING] === 1'b0,
          $sformatf("FLUSHED reads %0d and ring_flushed is %b once usable", flags, ring_flushed));
    published_at = $realtime;
    write_frame(RING, 0, NEW_LENGTH, NEW_PAYLOAD);
    write_register(RING, WR_COUNT, 32'(NEW_LENGTH + 1));
    wait_read_count(RING, NEW_LENGTH + 1, read_count);
    wait_frames(RING, published_at, 1);
    repeat (20) @(posedge link_clk);
    expected_payload(0, NEW_LENGTH, NEW_PAYLOAD, expected);
    check(frames_on(RING, published_at) == 1,
          $sformatf("%0d frames left on PHY %0d after the publish, expected 1", frames_on(RING, published_at), RING));
    sent = frames_since(RING, published_at, 0);
    if (sent != null)
      check(sent.words == expected, $sformatf("PHY %0d sent %s, expected %s", RING, word_list(sent.words),
                                              word_list(expected)));
    check(read_count === 32'(NEW_LENGTH + 1), $sformatf("RD_COUNT %0d, expected %0d", read_count, NEW_LENGTH + 1));
    close_case($sformatf("ring_flushed rose on core edge %0d; full and deaf to WR_COUNT until usable; a frame of %0d %s",
                         flushed_at, NEW_LENGTH, "words sent once from counts 0"));
    skew_handshake(1'b0);
  endtask

  initial begin
    #400000;
    $fatal(1, "tx_flush_check: FAIL, watchdog at %0t", $realtime);
  end

  initial begin
    run_variant("skewed", 1'b1);
    run_variant("aligned", 1'b0);
    $display("tx_flush_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0 && cases_passed == 6) $display("tx_flush_check: PASS, %0d cases", cases_passed);
    else $display("tx_flush_check: FAIL, %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    $finish;
  end

endmodule
