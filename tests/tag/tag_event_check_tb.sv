// Tag done events at the block's ports: every outcome of a tag operation on every tile

`timescale 1ns/1ps

module tag_event_check_tb;
  import masbaton_pkg::*;

  parameter int SEQUENCERS = 3;

  localparam real CORE_PERIOD = 7.142;
  localparam real LINK_PERIOD = 13.333;
  localparam real HCLK_PERIOD = 10.0;
  localparam int  POLL_LIMIT  = 400;

  // An operation's tag_done comes within 4 core cycles plus one per bucket visited; the bench allows
  // 300 core cycles from the doorbell that starts it, then waits out a delete's shift before the clear
  localparam int RAISE_LIMIT = 300;
  localparam int SHIFT_WAIT  = 40;
  localparam int CLEAR_WATCH = 20;

  // Tile scratch: the commands that the bench leaves for the firmware, ended by a 0 word, and the
  // firmware's records, four words per command
  localparam logic [11:0] COMMANDS = 12'h200;
  localparam logic [11:0] RECORDS  = 12'h300;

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

  // Block under test, with idle frame lanes and no host commands
  logic         cmd_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [7:0]   rx_ready;
  logic [7:0]   tx_valid;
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
    .rx_valid   (8'd0),
    .rx_ready   (rx_ready),
    .rx_last    (8'd0),
    .rx_data    (256'd0),
    .tx_valid   (tx_valid),
    .tx_ready   (8'hFF),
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

  // Encode RV32E instructions. Branch and jump offsets count instructions.
  function automatic logic [31:0] i_type(int opcode, int function_3, int rd, int rs, int immediate);
    return {12'(immediate), 5'(rs), 3'(function_3), 5'(rd), 7'(opcode)};
  endfunction

  function automatic logic [31:0] lui(int rd, int upper); return {20'(upper), 5'(rd), 7'b0110111}; endfunction
  function automatic logic [31:0] addi(int rd, int rs, int value); return i_type('h13, 0, rd, rs, value); endfunction
  function automatic logic [31:0] lw(int rd, int rs, int offset); return i_type('h03, 2, rd, rs, offset); endfunction

  function automatic logic [31:0] sw(int rs2, int rs1, int offset);
    logic [11:0] value = 12'(offset);
    return {value[11:5], 5'(rs2), 5'(rs1), 3'd2, value[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] beq(int rs1, int rs2, int offset);
    logic [12:0] value = 13'(offset * 4);
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), 3'd0, value[4:1], value[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] jal(int rd, int offset);
    logic [20:0] value = 21'(offset * 4);
    return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'b1101111};
  endfunction

  localparam logic [31:0] ECALL = 32'h0000_0073;

  // Tag unit registers, at the firmware's tag region
  localparam int TAG_CMD    = 'h0;
  localparam int TAG_RESULT = 'h4;

  // Firmware, the same in every tile. x1 holds the local registers, x14 the tag unit, x2 the next
  // command and x3 its record, x5 the doorbell bit and x8 the tag_done bit. Only the doorbell wakes
  // EVENT_WAIT, so tag_done shows in EVENT_STATUS without waking the tile. Each command takes three
  // doorbells: post it, clear tag_done, read TAG_RESULT. The records hold EVENT_STATUS after the clear
  // that comes before the post, EVENT_STATUS after the clear that follows the operation, and the result.
  logic [31:0] firmware [$];

  function automatic void emit(logic [31:0] word);
    firmware.push_back(word);
  endfunction

  function automatic void emit_doorbell_wait();
    emit(lw(6, 1, LOCAL_EVENT_WAIT));
    emit(sw(5, 1, LOCAL_EVENT_STATUS));
  endfunction

  function automatic void build_firmware();
    int loop_start;
    int end_branch;
    firmware.delete();
    emit(lui(1, 1));
    emit(lui(14, 6));
    emit(addi(5, 0, 1 << EVENT_DOORBELL));
    emit(addi(8, 0, 1 << EVENT_TAG_DONE));
    emit(sw(5, 1, LOCAL_EVENT_ENABLE));
    emit(addi(2, 0, COMMANDS));
    emit(addi(3, 0, RECORDS));
    loop_start = firmware.size();

    // Doorbell 1: clear tag_done, record EVENT_STATUS, post the command by a plain store
    emit_doorbell_wait();
    emit(lw(7, 2, 0));
    end_branch = firmware.size();
    emit(32'd0);
    emit(sw(8, 1, LOCAL_EVENT_STATUS));
    emit(lw(9, 1, LOCAL_EVENT_STATUS));
    emit(sw(9, 3, 0));
    emit(sw(7, 14, TAG_CMD));

    // Doorbell 2: the bench has seen tag_done; clear it and record EVENT_STATUS
    emit_doorbell_wait();
    emit(sw(8, 1, LOCAL_EVENT_STATUS));
    emit(lw(9, 1, LOCAL_EVENT_STATUS));
    emit(sw(9, 3, 4));

    // Doorbell 3: the bench has seen the flag stay clear; read and record TAG_RESULT
    emit_doorbell_wait();
    emit(lw(9, 14, TAG_RESULT));
    emit(sw(9, 3, 8));
    emit(addi(2, 2, 4));
    emit(addi(3, 3, 16));
    emit(jal(0, loop_start - firmware.size()));
    firmware[end_branch] = beq(7, 0, firmware.size() - end_branch);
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
      $display("tag_event_check: %s: %s", case_name, detail);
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
      $display("tag_event_check: AHB read of %h answered %0d", address, status);
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int status;
    u_ahb.write(address, data, status);
    if (status != OKAY) begin
      bus_faults++;
      $display("tag_event_check: AHB write of %h answered %0d", address, status);
    end
  endtask

  function automatic logic [15:0] tile_register(int tile, logic [11:0] offset);
    return 16'(16'h1000 * tile) + 16'(offset);
  endfunction

  function automatic logic [15:0] scratch_address(int tile, logic [11:0] byte_address);
    return 16'(16'h1000 * tile) + 16'h0800 + 16'(byte_address);
  endfunction

  // Reset all three domains and wait for the core side and for the table's clear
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
    polls = 0;
    do begin
      ahb_read(GLOBAL_TAG_STATUS, status);
      polls++;
    end while (status[0] && polls < POLL_LIMIT);
  endtask

  // Ring the doorbell and wait until the firmware has cleared it and waits again. EVENT_STATUS is read
  // first, so a waiting TILE_STATUS after it is the next EVENT_WAIT.
  task automatic doorbell(input int tile, output bit answered);
    logic [31:0] events;
    logic [31:0] status;
    int          polls;
    ahb_write(tile_register(tile, TILE_REG_DOORBELL), 32'd1);
    polls = 0;
    do begin
      ahb_read(tile_register(tile, TILE_REG_EVENTS), events);
      ahb_read(tile_register(tile, TILE_REG_STATUS), status);
      polls++;
    end while ((events[EVENT_DOORBELL] || !status[1] || status[0]) && polls < POLL_LIMIT);
    answered = !events[EVENT_DOORBELL] && status[1] && !status[0];
  endtask

  task automatic wait_waiting(input int tile, output bit waiting);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      ahb_read(tile_register(tile, TILE_REG_STATUS), status);
      polls++;
    end while ((!status[1] || status[0]) && polls < POLL_LIMIT);
    waiting = status[1] && !status[0];
  endtask

  // Operations of one tile on its own key, from an empty table: each outcome that the interface
  // specification gives for a key that is present and one that is not
  localparam int STEPS = 6;

  typedef struct {
    string      kind;
    logic [1:0] op;
    logic [1:0] outcome;
    bit         miss_key;
    bit         stored_slot;
  } step_t;

  step_t steps [STEPS] = '{
    '{"insert",           TAG_OP_INSERT, TAG_OK,        1'b0, 1'b1},
    '{"duplicate_insert", TAG_OP_INSERT, TAG_DUPLICATE, 1'b0, 1'b1},
    '{"probe_hit",        TAG_OP_PROBE,  TAG_OK,        1'b0, 1'b1},
    '{"probe_miss",       TAG_OP_PROBE,  TAG_MISS,      1'b1, 1'b0},
    '{"delete_hit",       TAG_OP_DELETE, TAG_OK,        1'b0, 1'b1},
    '{"delete_miss",      TAG_OP_DELETE, TAG_MISS,      1'b0, 1'b0}
  };

  function automatic logic [31:0] tag_command(int tile, int step);
    logic [15:0] tag;
    logic [5:0]  slot;
    tag  = (steps[step].miss_key ? 16'hA155 : 16'hA100) + 16'(16'h0202 * tile);
    slot = 6'(step == 0 ? 8 + tile : 40 + step);
    return {steps[step].op, 6'd0, slot, 2'(tile), tag};
  endfunction

  function automatic logic [31:0] expected_result(int tile, int step);
    return {1'b1, 1'b0, steps[step].outcome, 22'd0, steps[step].stored_slot ? 6'(8 + tile) : 6'd0};
  endfunction

  // One tile through every step
  task automatic run_tile(int tile);
    logic [31:0] events;
    logic [31:0] status;
    logic [31:0] pc;
    logic [31:0] records [STEPS][3];
    logic [31:0] raised_events [STEPS];
    logic [31:0] cleared_events [STEPS];
    logic [31:0] watched_events [STEPS];
    logic [31:0] read_events [STEPS];
    int          raise_cycles [STEPS];
    bit          answered [STEPS][3];
    bit          started;
    int          polls;
    int          start_cycle;
    int          faults_before;

    $display("tag_event_check: tile %0d, %0d sequencers", tile, SEQUENCERS);
    faults_before = u_ahb.faults;
    bus_faults = 0;

    foreach (firmware[i]) ahb_write(tile_register(tile, 12'(4 * i)), firmware[i]);
    for (int step = 0; step < STEPS; step++)
      ahb_write(scratch_address(tile, COMMANDS + 12'(4 * step)), tag_command(tile, step));
    ahb_write(scratch_address(tile, COMMANDS + 12'(4 * STEPS)), 32'd0);
    ahb_write(tile_register(tile, TILE_REG_CTRL), 32'd1);
    wait_waiting(tile, started);

    for (int step = 0; step < STEPS; step++) begin
      // Post, and watch EVENT_STATUS over AHB, which is no traffic to the tag unit
      doorbell(tile, answered[step][0]);
      start_cycle = core_cycles;
      do begin
        ahb_read(tile_register(tile, TILE_REG_EVENTS), events);
      end while (!events[EVENT_TAG_DONE] && core_cycles < start_cycle + RAISE_LIMIT);
      raised_events[step] = events;
      raise_cycles[step] = core_cycles - start_cycle;

      // Clear it once the operation and a delete's shift are over, and watch it stay clear
      repeat (SHIFT_WAIT) @(posedge core_clk);
      doorbell(tile, answered[step][1]);
      ahb_read(tile_register(tile, TILE_REG_EVENTS), cleared_events[step]);
      repeat (CLEAR_WATCH) @(posedge core_clk);
      ahb_read(tile_register(tile, TILE_REG_EVENTS), watched_events[step]);

      // The result read is tag unit traffic of its own, and raises no event
      doorbell(tile, answered[step][2]);
      repeat (CLEAR_WATCH) @(posedge core_clk);
      ahb_read(tile_register(tile, TILE_REG_EVENTS), read_events[step]);
    end

    // The 0 word ends the firmware; collect its records
    ahb_write(tile_register(tile, TILE_REG_DOORBELL), 32'd1);
    polls = 0;
    do begin
      repeat (10) @(posedge core_clk);
      ahb_read(tile_register(tile, TILE_REG_STATUS), status);
      polls++;
    end while (!status[0] && polls < POLL_LIMIT);
    ahb_read(tile_register(tile, TILE_REG_PC), pc);
    for (int step = 0; step < STEPS; step++)
      for (int word = 0; word < 3; word++)
        ahb_read(scratch_address(tile, RECORDS + 12'(16 * step + 4 * word)), records[step][word]);
    ahb_read(GLOBAL_TAG_STATUS, status);

    open_case($sformatf("setup_tile%0d", tile));
    check(started, $sformatf("tile %0d did not reach its first EVENT_WAIT", tile));
    foreach (answered[step]) begin
      check(answered[step][0] && answered[step][1] && answered[step][2],
            $sformatf("the firmware did not answer every doorbell of step %0d: %0d %0d %0d", step,
                      answered[step][0], answered[step][1], answered[step][2]));
    end
    check(pc === 32'(4 * (firmware.size() - 1)), $sformatf("tile %0d ended at %h, expected its ECALL", tile, pc));
    check(status[1:0] == 2'b00, $sformatf("TAG_STATUS %h at the end", status));
    check(bus_faults == 0 && u_ahb.faults == faults_before,
          $sformatf("%0d AHB accesses refused, %0d bus faults", bus_faults, u_ahb.faults - faults_before));
    close_case($sformatf("%0d steps, every doorbell answered", STEPS));

    for (int step = 0; step < STEPS; step++) begin
      open_case($sformatf("%s_tile%0d", steps[step].kind, tile));
      check(!records[step][0][EVENT_TAG_DONE],
            $sformatf("EVENT_STATUS %h in the firmware just after the clear before the post", records[step][0]));
      check(raised_events[step][EVENT_TAG_DONE],
            $sformatf("no tag_done within %0d core cycles of the doorbell, EVENT_STATUS %h", RAISE_LIMIT,
                      raised_events[step]));
      check(!cleared_events[step][EVENT_TAG_DONE] && !watched_events[step][EVENT_TAG_DONE],
            $sformatf("tag_done still set after its clear: EVENT_STATUS %h, %h %0d cycles later",
                      cleared_events[step], watched_events[step], CLEAR_WATCH));
      check(!records[step][1][EVENT_TAG_DONE],
            $sformatf("EVENT_STATUS %h in the firmware just after the clear", records[step][1]));
      check(records[step][2] === expected_result(tile, step),
            $sformatf("TAG_RESULT %h, expected %h", records[step][2], expected_result(tile, step)));
      check(!read_events[step][EVENT_TAG_DONE],
            $sformatf("EVENT_STATUS %h after the TAG_RESULT read", read_events[step]));
      close_case($sformatf("tag_done seen %0d cycles after the doorbell and cleared, TAG_RESULT %h", raise_cycles[step],
                           records[step][2]));
    end
  endtask

  int core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  initial begin
    #2000000;
    $fatal(1, "tag_event_check: FAIL, watchdog at %0t", $realtime);
  end

  initial begin
    build_firmware();
    reset_block();
    for (int tile = 0; tile < SEQUENCERS; tile++) run_tile(tile);
    $display("tag_event_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0 && cases_passed == SEQUENCERS * (STEPS + 1))
      $display("tag_event_check: PASS, %0d cases", cases_passed);
    else
      $display("tag_event_check: FAIL, %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    $finish;
  end

endmodule
