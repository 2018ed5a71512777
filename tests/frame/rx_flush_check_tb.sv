// Receive ring check across a link reset, at the block's ports

`timescale 1ns/1ps

module rx_flush_check_tb;
  import masbaton_pkg::*;

  parameter int SEQUENCERS = 3;

  localparam real     CORE_PERIOD = 7.142;
  localparam real     LINK_PERIOD = 13.333;
  localparam real     HCLK_PERIOD = 10.0;
  localparam int      POLL_LIMIT  = 400;
  localparam int      LINK_LIMIT  = 4000;

  localparam int FIRST_LENGTH = 3;
  localparam int NEW_LENGTH   = 10;
  localparam int FLAG_WAIT    = 40;
  localparam int READ_WAIT    = 60;

  // Tile 0's scratch: the ring addresses that the bench leaves for the firmware, and the firmware's
  // results, one set of ring reads at each of four points
  localparam logic [11:0] PARAMETERS = 12'h200;
  localparam logic [11:0] FIRST_READ = 12'h300;
  localparam logic [11:0] FLAGGED    = 12'h310;
  localparam logic [11:0] CLEARED    = 12'h330;
  localparam logic [11:0] RETURNED   = 12'h350;
  localparam logic [11:0] LATER      = 12'h370;
  localparam int          SET_WORDS  = 6;

  localparam int OKAY = 0;

  // Clocks and resets
  logic core_clk   = 1'b0;
  logic link_clk   = 1'b0;
  logic hclk       = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic hresetn    = 1'b1;

  initial begin
    #0.5;
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn    = 1'b0;
  end

  initial begin
    #0.9;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #2.3;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #4.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Block under test
  logic         cmd_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [7:0]   rx_valid;
  logic [7:0]   rx_ready;
  logic [7:0]   rx_last;
  logic [255:0] rx_data;
  logic [7:0]   tx_valid;
  logic [7:0]   tx_ready;
  logic [7:0]   tx_last;
  logic [255:0] tx_data;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  masbaton_seq #(
    .SEQUENCERS (SEQUENCERS)
  ) dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_last    (rx_last),
    .rx_data    (rx_data),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_last    (tx_last),
    .tx_data    (tx_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  frame_lanes u_lanes (
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .core_rst_n (core_rst_n),
    .rx_valid   (rx_valid),
    .rx_ready   (rx_ready),
    .rx_last    (rx_last),
    .rx_data    (rx_data),
    .tx_valid   (tx_valid),
    .tx_ready   (tx_ready),
    .tx_last    (tx_last),
    .tx_data    (tx_data)
  );

  // Encode RV32E instructions. Branch offsets count instructions.
  function automatic logic [31:0] i_type(int opcode, int function_3, int rd, int rs, int immediate);
    return {12'(immediate), 5'(rs), 3'(function_3), 5'(rd), 7'(opcode)};
  endfunction

  function automatic logic [31:0] lui(int rd, int upper); return {20'(upper), 5'(rd), 7'b0110111}; endfunction
  function automatic logic [31:0] addi(int rd, int rs, int value); return i_type('h13, 0, rd, rs, value); endfunction
  function automatic logic [31:0] andi(int rd, int rs, int value); return i_type('h13, 7, rd, rs, value); endfunction
  function automatic logic [31:0] lw(int rd, int rs, int offset); return i_type('h03, 2, rd, rs, offset); endfunction

  function automatic logic [31:0] add(int rd, int rs1, int rs2);
    return {7'd0, 5'(rs2), 5'(rs1), 3'd0, 5'(rd), 7'b0110011};
  endfunction

  function automatic logic [31:0] sw(int rs2, int rs1, int offset);
    logic [11:0] value = 12'(offset);
    return {value[11:5], 5'(rs2), 5'(rs1), 3'd2, value[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] blt(int rs1, int rs2, int offset);
    logic [12:0] value = 13'(offset * 4);
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), 3'd4, value[4:1], value[11], 7'b1100011};
  endfunction

  localparam logic [31:0] ECALL = 32'h0000_0073;

  // Ring registers, from a ring's WR_COUNT
  localparam int WR_COUNT = 'h0;
  localparam int RD_COUNT = 'h4;
  localparam int FLUSHED  = 'h8;

  // Firmware of tile 0. x1 holds the local registers, x2 the ring's words, x3 its receive counts and
  // x4 the transmit counts of the same PHY. The firmware waits only on the doorbell, never on flush.
  logic [31:0] firmware [$];

  function automatic void emit(logic [31:0] word);
    firmware.push_back(word);
  endfunction

  // Read RX_PENDING, WR_COUNT, RD_COUNT, FLUSHED and ring words 0 and 1 into x6 to x11, and store them
  function automatic void emit_ring_reads(logic [11:0] results);
    emit(lw(6, 1, LOCAL_RX_PENDING));
    emit(lw(7, 3, WR_COUNT));
    emit(lw(8, 3, RD_COUNT));
    emit(lw(9, 3, FLUSHED));
    emit(lw(10, 2, 'h0));
    emit(lw(11, 2, 'h4));
    for (int i = 0; i < SET_WORDS; i++) emit(sw(6 + i, 0, results + 12'(4 * i)));
  endfunction

  // Spin on CYCLE_COUNT
  function automatic void emit_delay(int cycles);
    emit(lw(12, 1, LOCAL_CYCLE_COUNT));
    emit(addi(12, 12, cycles));
    emit(lw(13, 1, LOCAL_CYCLE_COUNT));
    emit(blt(13, 12, -1));
  endfunction

  // Wait for the doorbell and clear it
  function automatic void emit_doorbell_wait();
    emit(lw(6, 1, LOCAL_EVENT_WAIT));
    emit(sw(5, 1, LOCAL_EVENT_STATUS));
  endfunction

  function automatic void build_firmware();
    firmware.delete();

    // Set up the addresses and enable the doorbell alone
    emit(lui(1, 1));
    emit(lw(2, 0, PARAMETERS));
    emit(lw(3, 0, PARAMETERS + 4));
    emit(lw(4, 0, PARAMETERS + 8));
    emit(addi(5, 0, 1 << EVENT_DOORBELL));
    emit(sw(5, 1, LOCAL_EVENT_ENABLE));

    // Take the first frame by returning the write count
    emit_doorbell_wait();
    emit(lw(7, 3, WR_COUNT));
    emit(sw(7, 3, RD_COUNT));
    emit(sw(7, 0, FIRST_READ));

    // Read the flagged ring and return the new frame's count, which the flag must turn away
    emit_doorbell_wait();
    emit_ring_reads(FLAGGED);
    emit(addi(6, 0, NEW_LENGTH + 1));
    emit(sw(6, 3, RD_COUNT));

    // Clear both flags of the PHY and read the ring again
    emit(addi(6, 0, 1));
    emit(sw(6, 3, FLUSHED));
    emit(sw(6, 4, FLUSHED));
    emit_delay(100);
    emit_ring_reads(CLEARED);

    // Return the frame by its header: RD_COUNT + length + 1
    emit(andi(10, 10, 'h3F));
    emit(add(8, 8, 10));
    emit(addi(8, 8, 1));
    emit(sw(8, 3, RD_COUNT));
    emit_delay(100);
    emit_ring_reads(RETURNED);
    emit_delay(400);
    emit_ring_reads(LATER);
    emit(ECALL);
  endfunction

  // Case bookkeeping
  string case_name;
  string case_faults [$];
  int    cases_passed = 0;
  int    cases_failed = 0;
  int    bus_faults   = 0;

  task automatic open_case(string name);
    case_name = name;
    case_faults.delete();
  endtask

  task automatic check(bit ok, string detail);
    if (!ok) begin
      case_faults.push_back(detail);
      $display("rx_flush_check: %s: %s", case_name, detail);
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

  // AHB accesses, each of which must be answered OKAY
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit [31:0] value;
    int        status;
    u_ahb.read(address, value, status);
    data = value;
    if (status != OKAY) begin
      bus_faults++;
      $display("rx_flush_check: AHB read of %h answered %0d", address, status);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int status;
    u_ahb.write(address, data, status);
    if (status != OKAY) begin
      bus_faults++;
      $display("rx_flush_check: AHB write of %h answered %0d", address, status);
    end
  endtask

  function automatic logic [15:0] scratch_address(logic [11:0] byte_address);
    return 16'h0800 + 16'(byte_address);
  endfunction

  // Reset all three domains, the core first so that no ring is flagged, and wait for the core side
  task automatic reset_block();
    logic [31:0] status;
    int          polls;
    core_rst_n = 1'b0;
    #3.0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    #130.0;
    @(posedge link_clk);
    #2.67;
    link_rst_n = 1'b1;
    #38.0;
    @(posedge core_clk);
    #0.75;
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    polls = 0;
    do begin
      ahb_read(GLOBAL_AHB_STATUS, status);
      polls++;
    end while (status[0] && polls < POLL_LIMIT);
  endtask

  int link_cycles = 0;
  always @(posedge link_clk) link_cycles++;

  task automatic wait_taken(int phy, int frames);
    int waited = 0;
    while (u_lanes.sent_frames[phy] < frames && waited < LINK_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
  endtask

  // One set of ring reads from the firmware's scratch
  typedef struct {
    logic [31:0] pending;
    logic [31:0] write_count;
    logic [31:0] read_count;
    logic [31:0] flushed;
    logic [31:0] header;
    logic [31:0] first_word;
  } ring_reads_t;

  task automatic read_set(input logic [11:0] results, output ring_reads_t set);
    logic [31:0] words [SET_WORDS];
    foreach (words[i]) ahb_read(scratch_address(results + 12'(4 * i)), words[i]);
    set = '{words[0], words[1], words[2], words[3], words[4], words[5]};
  endtask

  function automatic string show(ring_reads_t set, int phy);
    return $sformatf("RX_PENDING bit %0d %0d, WR_COUNT %0d, RD_COUNT %0d, FLUSHED %0d, header %h, word 1 %h",
                     phy, set.pending[phy], set.write_count, set.read_count, set.flushed, set.header, set.first_word);
  endfunction

  // Firmware that serves the ring by its counts takes a frame wherever they cover its header and payload
  function automatic bit presents_frame(ring_reads_t set);
    logic [6:0] held = 7'(set.write_count - set.read_count);
    return set.read_count[5:0] == 6'd0 && held != 7'd0 && held <= 7'd64 && held >= 7'(set.header[5:0]) + 7'd1;
  endfunction

  // One pass of the input on one PHY
  task automatic run_phy(int phy);
    bit [31:0]   payload [$];
    logic [31:0] status;
    logic [31:0] pc;
    logic [31:0] first_count;
    logic [31:0] empty_status;
    logic [31:0] flag_status;
    logic [31:0] window_status;
    logic [31:0] final_status;
    ring_reads_t flagged;
    ring_reads_t cleared;
    ring_reads_t returned;
    ring_reads_t later;
    int          taken;
    bit          first_taken;
    int          arrived;
    int          polls;
    int          presented;
    int          faults_before;
    string       suffix;

    suffix = $sformatf("_phy%0d", phy);
    $display("rx_flush_check: PHY %0d, %0d sequencers", phy, SEQUENCERS);
    faults_before = u_lanes.faults + u_ahb.faults;
    bus_faults = 0;
    reset_block();

    // Load and start tile 0
    foreach (firmware[i]) ahb_write(16'(4 * i), firmware[i]);
    ahb_write(scratch_address(PARAMETERS), 32'h2000 + 32'('h100 * phy));
    ahb_write(scratch_address(PARAMETERS + 4), 32'h2400 + 32'(16 * phy));
    ahb_write(scratch_address(PARAMETERS + 8), 32'h4400 + 32'(16 * phy));
    ahb_write(GLOBAL_PHY_MAP, 32'd0);
    ahb_write(TILE_REG_CTRL, 32'd1);

    // Take a first frame so that the ring is empty at counts 4
    taken = u_lanes.sent_frames[phy];
    for (int i = 0; i < FIRST_LENGTH; i++) payload.push_back(32'h3000_0000 + 32'(i));
    void'(u_lanes.send(phy, payload));
    wait_taken(phy, taken + 1);
    first_taken = u_lanes.sent_frames[phy] == taken + 1;
    repeat (30) @(posedge link_clk);
    ahb_write(TILE_REG_DOORBELL, 32'd1);
    polls = 0;
    do begin
      ahb_read(GLOBAL_FRAME_STATUS, empty_status);
      polls++;
    end while (empty_status[phy] && polls < POLL_LIMIT);

    // Reset the link domain for two cycles
    @(posedge link_clk);
    #3.0;
    link_rst_n = 1'b0;
    repeat (2) @(posedge link_clk);
    #3.0;
    link_rst_n = 1'b1;
    repeat (FLAG_WAIT) @(posedge link_clk);
    ahb_read(GLOBAL_FRAME_STATUS, flag_status);

    // Receive a frame while the ring is flagged, and let the firmware read it before the flag is cleared
    taken = u_lanes.sent_frames[phy];
    payload.delete();
    for (int i = 0; i < NEW_LENGTH; i++) payload.push_back(32'h5A00_0000 | (32'(phy) << 16) | 32'(i));
    void'(u_lanes.send(phy, payload));
    wait_taken(phy, taken + 1);
    arrived = link_cycles;
    repeat (READ_WAIT / 2) @(posedge link_clk);
    ahb_read(GLOBAL_FRAME_STATUS, window_status);
    while (link_cycles < arrived + READ_WAIT) @(posedge link_clk);
    ahb_write(TILE_REG_DOORBELL, 32'd1);

    // Wait for the firmware to halt and collect what it read
    polls = 0;
    do begin
      repeat (20) @(posedge link_clk);
      ahb_read(TILE_REG_STATUS, status);
      polls++;
    end while (!status[0] && polls < POLL_LIMIT);
    ahb_read(TILE_REG_PC, pc);
    ahb_read(scratch_address(FIRST_READ), first_count);
    read_set(FLAGGED, flagged);
    read_set(CLEARED, cleared);
    read_set(RETURNED, returned);
    read_set(LATER, later);
    ahb_read(GLOBAL_FRAME_STATUS, final_status);

    // Judge the pass
    open_case({"setup", suffix});
    check(first_taken, $sformatf("PHY %0d did not deliver the first frame", phy));
    check(u_lanes.sent_frames[phy] == taken + 1, $sformatf("PHY %0d did not deliver the new frame", phy));
    check(first_count === 32'(FIRST_LENGTH + 1),
          $sformatf("the first frame was taken at WR_COUNT %0d, expected %0d", first_count, FIRST_LENGTH + 1));
    check(!empty_status[phy], $sformatf("FRAME_STATUS %h once the first frame was returned", empty_status));
    check(flag_status[19:16] == 4'hF, $sformatf("FRAME_STATUS %h %0d link cycles after the link reset, bits 19:16 must be F",
                                               flag_status, FLAG_WAIT));
    check(flagged.flushed === 32'd1 && flagged.header === 32'(NEW_LENGTH) && flagged.first_word === payload[0],
          $sformatf("the firmware's first reads are not of the flagged ring holding the new frame: %s", show(flagged, phy)));
    check(status[0] && status[7:4] == CAUSE_BREAK && pc === 32'(4 * (firmware.size() - 1)),
          $sformatf("tile 0 ended with TILE_STATUS %h at %h, expected its ECALL", status, pc));
    check(bus_faults == 0 && u_lanes.faults + u_ahb.faults == faults_before,
          $sformatf("%0d AHB accesses refused, %0d faults at the lanes and the bus", bus_faults,
                    u_lanes.faults + u_ahb.faults - faults_before));
    close_case($sformatf("first frame taken at counts %0d, FRAME_STATUS %h after the link reset", first_count,
                         flag_status));

    open_case({"flagged_empty", suffix});
    check(!flagged.pending[phy], $sformatf("RX_PENDING reads %h while FLUSHED is set", flagged.pending));
    check(flagged.write_count === flagged.read_count && flagged.read_count === 32'd0,
          $sformatf("WR_COUNT %0d and RD_COUNT %0d while FLUSHED is set, both must read 0", flagged.write_count,
                    flagged.read_count));
    check(!window_status[phy] && window_status[16 + phy],
          $sformatf("FRAME_STATUS %h while FLUSHED is set", window_status));
    close_case(show(flagged, phy));

    open_case({"presented_once", suffix});
    presented = presents_frame(flagged) + presents_frame(cleared) + presents_frame(returned) + presents_frame(later);
    check(presented == 1 && presents_frame(cleared),
          $sformatf("the counts present the frame %0d times: flagged %0d, cleared %0d, returned %0d, later %0d",
                    presented, presents_frame(flagged), presents_frame(cleared), presents_frame(returned),
                    presents_frame(later)));
    check(cleared.pending[phy] && !cleared.flushed[0] && cleared.write_count === 32'(NEW_LENGTH + 1)
          && cleared.read_count === 32'd0,
          $sformatf("after the clear %s, expected the frame at counts 0 to %0d", show(cleared, phy), NEW_LENGTH + 1));
    check(cleared.header === 32'(NEW_LENGTH) && cleared.first_word === payload[0],
          $sformatf("after the clear the ring holds header %h and word %h", cleared.header, cleared.first_word));
    close_case(show(cleared, phy));

    open_case({"returned_empty", suffix});
    check(!returned.pending[phy] && returned.write_count === 32'(NEW_LENGTH + 1)
          && returned.read_count === 32'(NEW_LENGTH + 1),
          $sformatf("100 cycles after the return %s", show(returned, phy)));
    check(!later.pending[phy] && later.write_count === 32'(NEW_LENGTH + 1) && later.read_count === 32'(NEW_LENGTH + 1),
          $sformatf("500 cycles after the return %s", show(later, phy)));
    check(!final_status[phy] && !final_status[16 + phy] && !final_status[24 + phy],
          $sformatf("FRAME_STATUS %h at the end", final_status));
    close_case($sformatf("empty at counts %0d, FRAME_STATUS %h at the end", later.read_count, final_status));
  endtask

  initial begin
    #2000000;
    $fatal(1, "rx_flush_check: FAIL, watchdog at %0t", $realtime);
  end

  initial begin
    build_firmware();
    for (int phy = 0; phy < 4; phy++) run_phy(phy);
    $display("rx_flush_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0 && cases_passed == 16) $display("rx_flush_check: PASS, %0d cases", cases_passed);
    else $display("rx_flush_check: FAIL, %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    $finish;
  end

endmodule
