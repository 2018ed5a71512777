// Instruction fetch rule check of one sequencer tile

`timescale 1ns/1ps

module fetch_check_tb;
  import masbaton_pkg::*;

  // A shared load is answered five cycles after the tile presents it. Completion pops and
  // tag_done follow their marker stores by the gaps below.
  localparam int LOAD_LATENCY = 5;
  localparam int POP_AFTER    = 6;
  localparam int EVENT_AFTER  = 6;
  localparam int RUN_LIMIT    = 2000;
  localparam int CYCLE_LIMIT  = 100000;

  localparam logic [31:0] ECALL  = 32'h0000_0073;
  localparam logic [31:0] EBREAK = 32'h0010_0073;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #3.571 clk = ~clk;

  // Tile ports
  logic          request_valid;
  logic          request_ready = 1'b1;
  tile_request_t request;
  logic          response_valid = 1'b0;
  logic [63:0]   response_data = '0;
  logic          swap_valid;
  swap_request_t swap_request;
  logic [31:0]   scratch_read_data;
  logic          command_ready;
  logic          completion_valid;
  logic          completion_ready = 1'b0;
  logic [63:0]   completion_data;
  logic          tag_done = 1'b0;
  tile_access_t  access = '0;
  tile_answer_t  answer;

  seq_tile dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .test_mode (1'b0), .tile_id (2'd0),
    .request_valid (request_valid), .request_ready (request_ready), .request (request),
    .buffer_empty (1'b1), .response_valid (response_valid), .response_data (response_data),
    .swap_valid (swap_valid), .swap_request (swap_request), .swap_accept (1'b0), .swap_done (1'b0),
    .swap_error (1'b0), .scratch_port ('0), .scratch_read_data (scratch_read_data),
    .command_valid (1'b0), .command_ready (command_ready), .command_data ('0),
    .completion_valid (completion_valid), .completion_ready (completion_ready),
    .completion_data (completion_data), .rx_pending (8'd0), .flush_pending (8'd0), .tag_done (tag_done),
    .access (access), .answer (answer));

  // Encode RV32E instructions. Branch and jump offsets count instructions, not bytes.
  function automatic logic [31:0] rv_register(int function_7, int function_3, int destination, int source_1,
                                              int source_2);
    return {7'(function_7), 5'(source_2), 5'(source_1), 3'(function_3), 5'(destination), 7'b0110011};
  endfunction

  function automatic logic [31:0] rv_immediate(int opcode, int function_3, int destination, int source,
                                               int immediate);
    return {12'(immediate), 5'(source), 3'(function_3), 5'(destination), 7'(opcode)};
  endfunction

  function automatic logic [31:0] rv_addi(int rd, int rs, int value); return rv_immediate('h13, 0, rd, rs, value); endfunction
  function automatic logic [31:0] rv_xori(int rd, int rs, int value); return rv_immediate('h13, 4, rd, rs, value); endfunction
  function automatic logic [31:0] rv_andi(int rd, int rs, int value); return rv_immediate('h13, 7, rd, rs, value); endfunction
  function automatic logic [31:0] rv_slli(int rd, int rs, int shift); return rv_immediate('h13, 1, rd, rs, shift); endfunction
  function automatic logic [31:0] rv_srli(int rd, int rs, int shift); return rv_immediate('h13, 5, rd, rs, shift); endfunction
  function automatic logic [31:0] rv_srai(int rd, int rs, int shift); return rv_immediate('h13, 5, rd, rs, 'h400 | shift); endfunction
  function automatic logic [31:0] rv_lw(int rd, int rs, int offset); return rv_immediate('h03, 2, rd, rs, offset); endfunction
  function automatic logic [31:0] rv_jalr(int rd, int rs, int offset); return rv_immediate('h67, 0, rd, rs, offset); endfunction

  function automatic logic [31:0] rv_add(int rd, int rs1, int rs2); return rv_register('h00, 0, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_sub(int rd, int rs1, int rs2); return rv_register('h20, 0, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_sll(int rd, int rs1, int rs2); return rv_register('h00, 1, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_slt(int rd, int rs1, int rs2); return rv_register('h00, 2, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_sltu(int rd, int rs1, int rs2); return rv_register('h00, 3, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_xor(int rd, int rs1, int rs2); return rv_register('h00, 4, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_srl(int rd, int rs1, int rs2); return rv_register('h00, 5, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_sra(int rd, int rs1, int rs2); return rv_register('h20, 5, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_or(int rd, int rs1, int rs2); return rv_register('h00, 6, rd, rs1, rs2); endfunction
  function automatic logic [31:0] rv_and(int rd, int rs1, int rs2); return rv_register('h00, 7, rd, rs1, rs2); endfunction

  function automatic logic [31:0] rv_lui(int rd, int upper); return {20'(upper), 5'(rd), 7'b0110111}; endfunction
  function automatic logic [31:0] rv_auipc(int rd, int upper); return {20'(upper), 5'(rd), 7'b0010111}; endfunction

  function automatic logic [31:0] rv_sw(int rs2, int rs1, int offset);
    logic [11:0] value = 12'(offset);
    return {value[11:5], 5'(rs2), 5'(rs1), 3'd2, value[4:0], 7'b0100011};
  endfunction

  function automatic logic [31:0] rv_branch(int function_3, int rs1, int rs2, int offset);
    logic [12:0] value = 13'(offset * 4);
    return {value[12], value[10:5], 5'(rs2), 5'(rs1), 3'(function_3), value[4:1], value[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] rv_beq(int rs1, int rs2, int offset); return rv_branch(0, rs1, rs2, offset); endfunction
  function automatic logic [31:0] rv_bne(int rs1, int rs2, int offset); return rv_branch(1, rs1, rs2, offset); endfunction
  function automatic logic [31:0] rv_blt(int rs1, int rs2, int offset); return rv_branch(4, rs1, rs2, offset); endfunction
  function automatic logic [31:0] rv_bgeu(int rs1, int rs2, int offset); return rv_branch(7, rs1, rs2, offset); endfunction

  function automatic logic [31:0] rv_jal(int rd, int offset);
    logic [20:0] value = 21'(offset * 4);
    return {value[20], value[10:1], value[11], value[19:12], 5'(rd), 7'b1101111};
  endfunction

  // Program image, loaded over the access port
  logic [31:0] image [512];

  task automatic clear_image();
    for (int i = 0; i < 512; i++) image[i] = EBREAK;
  endtask

  // Count core cycles. cycle_mid numbers the cycle that the macro's clock edge ends.
  int cycle = 0;
  int cycle_mid = 0;
  int start_cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $fatal(1, "fetch_check: FAIL, watchdog after %0d cycles", CYCLE_LIMIT);
  end

  // Shared requests seen at the tile's port, in cycles from the start
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
    bit          write;
    int          at;
  } request_record_t;

  request_record_t requests [$];
  logic [63:0]     completions [$];
  int              response_due = -1;
  int              pop_due [$];
  int              event_due [$];
  bit              draining = 1'b0;
  bit              halted_before = 1'b1;
  int              halt_at = -1;

  function automatic bit due(ref int list [$], input int when);
    foreach (list[i]) if (list[i] == when) return 1'b1;
    return 1'b0;
  endfunction

  // Act as the crossbar, the completion port and the tag unit at mid-cycle
  always @(negedge clk) begin
    cycle_mid = cycle;
    if (rst_n && request_valid && request_ready) begin
      requests.push_back('{request.address, request.write_data, request.write, cycle - start_cycle});
      if (!request.write) begin
        response_due = cycle + LOAD_LATENCY;
        response_data = {32'hE000_0000 | 32'(request.address), 32'hD000_0000 | 32'(request.address)};
      end else begin
        case (request.address)
          16'h4040, 16'h4044: pop_due.push_back(cycle + POP_AFTER);
          16'h4048, 16'h404C: event_due.push_back(cycle + EVENT_AFTER);
          default: ;
        endcase
      end
    end
    response_valid = rst_n && cycle == response_due;
    completion_ready = draining || due(pop_due, cycle);
    tag_done = due(event_due, cycle);
    if (rst_n && completion_valid && completion_ready) completions.push_back(completion_data);

    // Note the cycle that committed the halt
    if (!halted_before && dut.u_core.halted) halt_at = cycle - 1 - start_cycle;
    halted_before = dut.u_core.halted;
  end

  // Watch the instruction memory at the macro. A fetch cycle is one in which the tile runs or
  // starts. The held word's valid bit is set by a fetch read and cleared by any other access,
  // a halt and a reset.
  int         fetch_reads;
  int         against_rule;
  int         missed_by_rule;
  int         first_against = -1;
  int         first_missed = -1;
  int         read_at [$];
  bit         held_valid = 1'b0;
  bit         monitor_halted = 1'b1;
  logic [7:0] last_row;

  always @(negedge rst_n) held_valid = 1'b0;

  always @(posedge dut.u_imem.u_macro.A_CLK) begin : watch_memory
    bit fetching;
    bit needed;
    bit select;
    if (rst_n) begin
      if (dut.u_core.halted && !monitor_halted) held_valid = 1'b0;
      monitor_halted = dut.u_core.halted;
      fetching = !dut.u_core.halted || dut.u_core.run;
      select = dut.u_imem.u_macro.A_MEN;
      needed = !held_valid || dut.u_core.fetch_pc[0]
            || (dut.u_core.execute_valid
                && (dut.u_core.execute_branch || dut.u_core.execute_jump || dut.u_core.execute_jump_register));
      if (fetching) begin
        if (select && !needed) begin
          against_rule++;
          if (first_against < 0) first_against = cycle_mid - start_cycle;
        end
        if (!select && needed) begin
          missed_by_rule++;
          if (first_missed < 0) first_missed = cycle_mid - start_cycle;
        end
        if (select) begin
          fetch_reads++;
          read_at.push_back(cycle_mid - start_cycle);
          last_row = dut.u_imem.u_macro.A_ADDR;
          held_valid = 1'b1;
        end
      end else if (select) begin
        held_valid = 1'b0;
      end
    end
  end

  // Case bookkeeping
  string case_name;
  string case_failed_kinds [$];
  int    case_checks;
  int    cases_passed = 0;
  int    cases_failed = 0;

  task automatic open_case(string name);
    case_name = name;
    case_failed_kinds.delete();
    case_checks = 0;
    $display("fetch_check: case %s", name);
  endtask

  task automatic check(string kind, bit ok, string detail);
    bit listed = 1'b0;
    if (kind != "access") case_checks++;
    if (!ok) begin
      $error("fetch_check: %s %s: %s", case_name, kind, detail);
      foreach (case_failed_kinds[i]) if (case_failed_kinds[i] == kind) listed = 1'b1;
      if (!listed) case_failed_kinds.push_back(kind);
    end
  endtask

  task automatic close_case(string summary);
    string kinds = "";
    foreach (case_failed_kinds[i]) kinds = {kinds, i == 0 ? "" : ", ", case_failed_kinds[i]};
    if (case_failed_kinds.size() == 0) begin
      cases_passed++;
      $display("PASS %s: %s", case_name, summary);
    end else begin
      cases_failed++;
      $display("FAIL %s: %s wrong; %s", case_name, kinds, summary);
    end
  endtask

  // Serve one access on the tile's AHB side, as the control registers relay it
  task automatic tile_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge clk);
    access.valid = 1'b1;
    access.write = write;
    access.address = address;
    access.write_data = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 40) $fatal(1, "fetch_check: FAIL, access to %h not answered", address);
    end while (!answer.done);
    read_data = answer.read_data;
    error = answer.error;
    access = '0;
  endtask

  task automatic write_word(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    tile_access(1'b1, address, data, ignored, error);
    check("access", !error, $sformatf("write of %h to %h refused", data, address));
  endtask

  task automatic read_word(logic [11:0] address, output logic [31:0] data);
    bit error;
    tile_access(1'b0, address, 32'd0, data, error);
    check("access", !error, $sformatf("read of %h refused", address));
  endtask

  task automatic load_program(int first, int last);
    for (int i = first; i <= last; i++) write_word(12'(4 * i), image[i]);
  endtask

  // Reset the tile between cases, releasing away from the edge as the reset synchronizer does
  task automatic reset_tile();
    @(posedge clk);
    #2 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  // Start the tile from address 0, counting cycles from the one in which the run write lands
  task automatic start_run();
    logic [31:0] ignored;
    bit          error;
    requests.delete();
    completions.delete();
    read_at.delete();
    pop_due.delete();
    event_due.delete();
    response_due = -1;
    fetch_reads = 0;
    against_rule = 0;
    missed_by_rule = 0;
    first_against = -1;
    first_missed = -1;
    halt_at = -1;
    tile_access(1'b1, TILE_REG_CTRL, 32'd1, ignored, error);
    start_cycle = cycle;
    check("access", !error, "TILE_CTRL write refused");
  endtask

  // Wait for a shared store, and give its cycle from the start, or -1
  task automatic wait_store(logic [15:0] address, output int at);
    int waited = 0;
    at = -1;
    while (at < 0 && waited < RUN_LIMIT) begin
      @(negedge clk);
      waited++;
      foreach (requests[i]) if (requests[i].write && requests[i].address == address) at = requests[i].at;
    end
  endtask

  function automatic logic [31:0] store_data(logic [15:0] address);
    foreach (requests[i]) if (requests[i].write && requests[i].address == address) return requests[i].data;
    return 32'hXXXX_XXXX;
  endfunction

  function automatic int request_cycle(logic [15:0] address, bit write);
    foreach (requests[i]) if (requests[i].write == write && requests[i].address == address) return requests[i].at;
    return -1;
  endfunction

  // Check the halt that ends a run, its cause and its address
  task automatic check_halt(int cause, int pc);
    logic [31:0] status;
    logic [31:0] value;
    repeat (8) @(negedge clk);
    read_word(TILE_REG_STATUS, status);
    read_word(TILE_REG_PC, value);
    check("results", status[0] && status[7:4] == 4'(cause),
          $sformatf("TILE_STATUS %h, expected halted with cause %0d", status, cause));
    check("results", value == 32'(pc), $sformatf("TILE_PC %h, expected %h", value, pc));
  endtask

  task automatic expect_scratch(int address, logic [31:0] value);
    logic [31:0] data;
    read_word(12'h800 + 12'(address), data);
    check("results", data === value, $sformatf("scratch %h holds %h, expected %h", address, data, value));
  endtask

  task automatic expect_store(string what, logic [15:0] address, int at, int computed, logic [31:0] value);
    check("cycles", at == computed, $sformatf("%s at cycle %0d, computed %0d", what, at, computed));
    if (at >= 0)
      check("results", store_data(address) === value,
            $sformatf("%s stores %h, expected %h", what, store_data(address), value));
  endtask

  // Give the cycles 0, 2, ..., last
  function automatic void even_cycles(int last, ref int cycles [$]);
    cycles.delete();
    for (int i = 0; i <= last; i += 2) cycles.push_back(i);
  endfunction

  function automatic string cycle_list(int cycles [$]);
    string text = "";
    foreach (cycles[i]) text = {text, $sformatf(" %0d", cycles[i])};
    return text;
  endfunction

  // Check the run's halt cycle, and its fetch reads against the computed cycles and the rule
  task automatic check_fetch(string run, int computed_halt, int computed [$]);
    int differ = -1;
    for (int i = 0; i < read_at.size() || i < computed.size(); i++)
      if (differ < 0 && (i >= read_at.size() || i >= computed.size() || read_at[i] != computed[i])) differ = i;
    check("cycles", halt_at == computed_halt,
          $sformatf("%s halt committed in cycle %0d, computed %0d", run, halt_at, computed_halt));
    check("reads", differ < 0,
          $sformatf("%s made %0d fetch reads, computed %0d, from read %0d on; reads in cycles%s, computed%s", run,
                    fetch_reads, computed.size(), differ, cycle_list(read_at), cycle_list(computed)));
    check("reads", against_rule == 0,
          $sformatf("%s read in %0d cycles that the rule leaves idle, the first in cycle %0d", run, against_rule,
                    first_against));
    check("reads", missed_by_rule == 0,
          $sformatf("%s skipped %0d reads that the rule needs, the first in cycle %0d", run, missed_by_rule,
                    first_missed));
    $display("fetch_check:   %s: halt in cycle %0d, %0d fetch reads in %0d cycles (computed %0d)", run, halt_at,
             fetch_reads, halt_at + 1, computed.size());
  endtask

  // Case 1: straight-line code. Instruction i is in memory in cycle i + 4. The start cycle reads,
  // and then every cycle whose fetch address (i - 1 in cycle i) is a second instruction, so with
  // ECALL at 40 the reads are cycles 0, 2, ..., 44: 23 of the 45 cycles to the halt. The tile
  // then halts holding word 20, and a restart with no access between must read word 0 again
  // and repeat the run exactly: trusting word 20 would run the ECALL at 40 as instruction 0.
  task automatic run_straight();
    int reads [$];
    int at;
    int first_at;
    int first_halt;
    int first_reads;
    open_case("straight");
    reset_tile();
    clear_image();
    for (int i = 0; i <= 40; i++) image[i] = image_straight(i);
    load_program(0, 40);

    start_run();
    wait_store(16'h4000, first_at);
    check_halt(CAUSE_BREAK, 40 * 4);
    expect_store("marker", 16'h4000, first_at, 43, 32'h0000_00ED);
    even_cycles(44, reads);
    check_fetch("run", 44, reads);
    first_halt = halt_at;
    first_reads = fetch_reads;
    check("setup", last_row == 8'd20, $sformatf("the tile halted holding word %0d, expected word 20", last_row));
    expect_straight_results(15 * 4);

    start_run();
    wait_store(16'h4000, at);
    check_halt(CAUSE_BREAK, 40 * 4);
    expect_store("marker of the rerun", 16'h4000, at, 43, 32'h0000_00ED);
    check_fetch("rerun", 44, reads);
    close_case($sformatf("marker in cycle %0d, halt in cycle %0d, %0d fetch reads in %0d cycles; rerun marker in cycle %0d, halt in cycle %0d, %0d fetch reads; %0d checks",
                         first_at, first_halt, first_reads, first_halt + 1, at, halt_at, fetch_reads, case_checks));
  endtask

  task automatic expect_straight_results(int link);
    expect_scratch('h100, 32'd12);
    expect_scratch('h104, 32'd2);
    expect_scratch('h108, 32'd14);
    expect_scratch('h10C, 32'd112);
    expect_scratch('h110, 32'd117);
    expect_scratch('h114, 32'd5);
    expect_scratch('h118, 32'hFFFF_FFA1);
    expect_scratch('h11C, 32'hFFFF_FFE8);
    expect_scratch('h120, 32'd1);
    expect_scratch('h124, 32'd1);
    expect_scratch('h128, 32'h1234_5678);
    expect_scratch('h12C, 32'(link));
    expect_scratch('h130, 32'h0000_1234);
    expect_scratch('h134, 32'hEDCB_A987);
    expect_scratch('h138, 32'hFFFF_FEDC);
    expect_scratch('h13C, 32'h7800_0000);
  endtask

  // Case 2: branches and jumps. Every taken branch or jump costs two cycles, and each cycle
  // with a branch or jump in execute reads: 25 instructions and 7 taken give the halt in
  // cycle 24 + 4 + 14 = 42. The nine branches and jumps are in execute in cycles 7, 11, 13,
  // 17, 21, 25, 29, 33 and 34, and with the second instructions in fetch the reads come to 27.
  task automatic run_branches();
    int reads [$] = '{0, 2, 4, 6, 7, 8, 10, 11, 12, 13, 14, 16, 17, 19, 21, 22, 24, 25, 27, 29, 31, 33, 34, 36, 38,
                      40, 42};
    int at;
    open_case("branches");
    reset_tile();
    clear_image();
    image[0]  = rv_lui(15, 4);
    image[1]  = rv_addi(1, 0, 1);
    image[2]  = rv_addi(2, 0, 2);
    image[3]  = rv_addi(5, 0, 0);
    image[4]  = rv_beq(1, 1, 3);          // taken to 7, the other instruction of the held word
    image[5]  = rv_addi(5, 5, 'h100);
    image[6]  = rv_addi(5, 5, 'h200);
    image[7]  = rv_addi(5, 5, 1);
    image[8]  = rv_bne(1, 1, 4);          // not taken
    image[9]  = rv_addi(5, 5, 2);
    image[10] = rv_blt(1, 2, 5);          // taken into another word, to a second instruction
    for (int i = 11; i <= 14; i++) image[i] = rv_addi(5, 5, 'h400);
    image[15] = rv_addi(5, 5, 4);
    image[16] = rv_jal(1, 6);             // to 22, a first instruction
    image[17] = rv_addi(5, 5, 16);
    image[18] = rv_jal(0, 8);             // to 26
    for (int i = 19; i <= 21; i++) image[i] = rv_addi(5, 5, 'h400);
    image[22] = rv_addi(5, 5, 8);
    image[23] = rv_jalr(0, 1, 0);         // back to 17, a second instruction
    image[24] = rv_addi(5, 5, 'h400);
    image[25] = rv_addi(5, 5, 'h400);
    image[26] = rv_addi(6, 6, 1);
    image[27] = rv_bne(6, 2, -1);         // a loop inside one word, taken once
    image[28] = rv_bgeu(6, 2, 2);         // taken to 30, the instruction then in fetch
    image[29] = rv_addi(5, 5, 'h400);
    image[30] = rv_sw(5, 0, 'h100);
    image[31] = rv_sw(1, 0, 'h104);
    image[32] = rv_sw(6, 0, 'h108);
    image[33] = rv_sw(5, 15, 0);
    image[34] = ECALL;
    load_program(0, 34);

    start_run();
    wait_store(16'h4000, at);
    check_halt(CAUSE_BREAK, 34 * 4);
    expect_store("marker", 16'h4000, at, 41, 32'd31);
    check_fetch("run", 42, reads);
    expect_scratch('h100, 32'd31);
    expect_scratch('h104, 32'd68);
    expect_scratch('h108, 32'd2);
    close_case($sformatf("marker in cycle %0d, halt in cycle %0d, %0d fetch reads in %0d cycles, %0d checks",
                         at, halt_at, fetch_reads, halt_at + 1, case_checks));
  endtask

  // Case 3: the first run halts on a bus error at address 0, after a jump back to it, and
  // holds word 0 (the halt cycle's fetch address, 3, is a second instruction). Words 0 and 1
  // are then written and the restart must execute them: a fetch that trusted the held word
  // would run the old load again and halt at 0. First run: the load is the ninth instruction
  // and two jumps come before it, so it halts in cycle 8 + 4 + 4 = 16, with reads in cycles
  // 0, 2, ..., 16. Second run: the ECALL is the seventh instruction after one jump, so the
  // halt is in cycle 6 + 4 + 2 = 12, with reads in cycles 0, 2, ..., 12.
  task automatic run_write_held();
    int          reads [$];
    int          first_at;
    int          second_at;
    logic [7:0]  held_row;
    int          first_halt;
    int          first_reads;
    open_case("write_held_word");
    reset_tile();
    clear_image();
    image[0]  = rv_lw(10, 9, 0);
    image[1]  = rv_jal(0, 7);
    image[8]  = rv_lui(9, 7);
    image[9]  = rv_lui(15, 4);
    image[10] = rv_addi(3, 0, 'h33);
    image[11] = rv_sw(3, 0, 'h100);
    image[12] = rv_sw(3, 15, 0);
    image[13] = rv_jal(0, -13);
    image[14] = rv_lui(15, 4);
    image[15] = rv_sw(5, 15, 4);
    image[16] = ECALL;
    load_program(0, 16);

    start_run();
    wait_store(16'h4000, first_at);
    check_halt(CAUSE_BUS_ERROR, 0);
    expect_store("first marker", 16'h4000, first_at, 12, 32'h33);
    even_cycles(16, reads);
    check_fetch("first run", 16, reads);
    first_halt = halt_at;
    first_reads = fetch_reads;
    held_row = last_row;
    check("setup", held_row == 8'd0, $sformatf("the tile halted holding word %0d, expected word 0", held_row));

    image[0] = rv_addi(4, 0, 'h44);
    image[1] = rv_addi(5, 4, 1);
    image[2] = rv_sw(5, 0, 'h104);
    image[3] = rv_jal(0, 11);
    load_program(0, 3);
    check("setup", dut.u_imem.u_macro.A_DOUT !== {image[1], image[0]},
          "DOUT already holds the new word 0, so the restart shows nothing");

    start_run();
    wait_store(16'h4004, second_at);
    check_halt(CAUSE_BREAK, 16 * 4);
    expect_store("second marker", 16'h4004, second_at, 11, 32'h45);
    even_cycles(12, reads);
    check_fetch("second run", 12, reads);
    expect_scratch('h100, 32'h33);
    expect_scratch('h104, 32'h45);
    close_case($sformatf("held word %0d rewritten, first run %0d reads to the halt in cycle %0d, restart %0d reads to the halt in cycle %0d, %0d checks",
                         held_row, first_reads, first_halt, fetch_reads, halt_at, case_checks));
  endtask

  // Case 4: the first run halts at ECALL 4. An access then reads instruction 21, which puts
  // word 10 on DOUT, and the restart must fetch word 0 again: trusting DOUT would run 20 and
  // 21 in place of 0 and 1 and stop on the EBREAK at 1. Each run: 5 instructions, halt in
  // cycle 8, reads 0, 2, 4, 6, 8.
  task automatic run_read_halted();
    int          reads [$];
    int          first_at;
    int          second_at;
    logic [31:0] data;
    int          first_reads;
    open_case("read_while_halted");
    reset_tile();
    clear_image();
    image[0]  = rv_addi(2, 2, 1);
    image[1]  = rv_lui(15, 4);
    image[2]  = rv_sw(2, 0, 'h100);
    image[3]  = rv_sw(2, 15, 0);
    image[4]  = ECALL;
    image[20] = rv_addi(2, 0, 'h7F);
    image[21] = EBREAK;
    load_program(0, 4);
    load_program(20, 21);

    start_run();
    wait_store(16'h4000, first_at);
    check_halt(CAUSE_BREAK, 4 * 4);
    expect_store("first marker", 16'h4000, first_at, 7, 32'd1);
    even_cycles(8, reads);
    check_fetch("first run", 8, reads);
    first_reads = fetch_reads;

    read_word(12'(21 * 4), data);
    check("results", data === EBREAK, $sformatf("instruction 21 reads %h, expected %h", data, EBREAK));
    check("setup", dut.u_imem.u_macro.A_DOUT === {image[21], image[20]},
          $sformatf("DOUT holds %h after the read, expected word 10", dut.u_imem.u_macro.A_DOUT));

    start_run();
    wait_store(16'h4000, second_at);
    check_halt(CAUSE_BREAK, 4 * 4);
    expect_store("second marker", 16'h4000, second_at, 7, 32'd2);
    check_fetch("second run", 8, reads);
    expect_scratch('h100, 32'd2);
    close_case($sformatf("instruction 21 read while halted, restart marker in cycle %0d, %0d and %0d fetch reads, %0d checks",
                         second_at, first_reads, fetch_reads, case_checks));
  endtask

  // Case 5: a counting loop is cut by a reset, then a new program is loaded and run. It
  // stores x1, x2 and x15, which the loop had set and the reset must clear, and then runs the
  // straight-line program three instructions later: ECALL at 43 halts in cycle 47, and the
  // reads are cycles 0, 2, ..., 46, 24 of the 48 cycles.
  task automatic run_reset();
    int          reads [$];
    int          at;
    logic [31:0] status;
    logic [31:0] value;
    open_case("reset_mid_run");
    reset_tile();
    clear_image();
    image[0] = rv_lui(15, 4);
    image[1] = rv_addi(1, 0, 0);
    image[2] = rv_addi(2, 0, 2000);
    image[3] = rv_addi(1, 1, 1);
    image[4] = rv_sw(1, 0, 'h100);
    image[5] = rv_bne(1, 2, -2);
    image[6] = rv_sw(1, 15, 0);
    image[7] = ECALL;
    load_program(0, 7);
    start_run();
    repeat (61) @(negedge clk);
    check("setup", !dut.u_core.halted && requests.size() == 0, "the loop is not running when the reset comes");
    #1.5 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    read_word(TILE_REG_STATUS, status);
    read_word(TILE_REG_PC, value);
    check("results", status[0] && status[7:4] == CAUSE_NONE, $sformatf("TILE_STATUS %h after the reset", status));
    check("results", value == 32'd0, $sformatf("TILE_PC %h after the reset", value));

    clear_image();
    image[0] = rv_sw(1, 0, 'h140);
    image[1] = rv_sw(2, 0, 'h144);
    image[2] = rv_sw(15, 0, 'h148);
    for (int i = 0; i <= 40; i++) image[3 + i] = image_straight(i);
    load_program(0, 43);

    start_run();
    wait_store(16'h4000, at);
    check_halt(CAUSE_BREAK, 43 * 4);
    expect_store("marker", 16'h4000, at, 46, 32'h0000_00ED);
    even_cycles(46, reads);
    check_fetch("run after the reset", 47, reads);
    expect_scratch('h140, 32'd0);
    expect_scratch('h144, 32'd0);
    expect_scratch('h148, 32'd0);
    expect_straight_results(18 * 4);
    close_case($sformatf("reset in the loop, reloaded run marker in cycle %0d, %0d fetch reads in %0d cycles, %0d checks",
                         at, fetch_reads, halt_at + 1, case_checks));
  endtask

  function automatic logic [31:0] image_straight(int index);
    case (index)
      0: return rv_lui(15, 4);
      1: return rv_addi(1, 0, 5);
      2: return rv_addi(2, 0, 7);
      3: return rv_add(3, 1, 2);
      4: return rv_sub(4, 2, 1);
      5: return rv_xor(5, 3, 4);
      6: return rv_slli(6, 5, 3);
      7: return rv_or(7, 6, 1);
      8: return rv_and(8, 7, 2);
      9: return rv_addi(9, 8, -100);
      10: return rv_srai(10, 9, 2);
      11: return rv_sltu(11, 1, 9);
      12: return rv_slt(12, 9, 1);
      13: return rv_lui(13, 'h12345);
      14: return rv_addi(13, 13, 'h678);
      15: return rv_auipc(14, 0);
      16: return rv_sw(3, 0, 'h100);
      17: return rv_sw(4, 0, 'h104);
      18: return rv_sw(5, 0, 'h108);
      19: return rv_sw(6, 0, 'h10C);
      20: return rv_sw(7, 0, 'h110);
      21: return rv_sw(8, 0, 'h114);
      22: return rv_sw(9, 0, 'h118);
      23: return rv_sw(10, 0, 'h11C);
      24: return rv_sw(11, 0, 'h120);
      25: return rv_sw(12, 0, 'h124);
      26: return rv_sw(13, 0, 'h128);
      27: return rv_sw(14, 0, 'h12C);
      28: return rv_lw(1, 0, 'h128);
      29: return rv_srli(2, 13, 16);
      30: return rv_andi(3, 13, 'hFF);
      31: return rv_xori(4, 1, -1);
      32: return rv_sra(5, 4, 2);
      33: return rv_sll(6, 3, 3);
      34: return rv_srl(7, 4, 3);
      35: return rv_sw(2, 0, 'h130);
      36: return rv_sw(4, 0, 'h134);
      37: return rv_sw(5, 0, 'h138);
      38: return rv_sw(6, 0, 'h13C);
      39: return rv_sw(7, 15, 0);
      default: return ECALL;
    endcase
  endfunction

  // Case 6: stalls. The bench answers each shared load LOAD_LATENCY cycles after it is
  // presented, so the load waits in memory 5 cycles. Each completion wait lasts until the pop
  // POP_AFTER cycles after its marker (5 cycles), and each EVENT_WAIT until tag_done
  // EVENT_AFTER cycles after its marker. The event then takes one cycle into EVENT_STATUS and one
  // more through the pipeline gate's enable register, so the load leaves memory 8 cycles after
  // it entered, and the pipeline clock stands still for the 6 cycles between. While a load waits
  // with the fetch address on a first instruction (8, 32, 44) nothing is read, unless a branch
  // waits in execute (the third load, with fetch address 18); on a second instruction (13, 27,
  // 37) every clocked cycle reads. The sums give the markers in cycles 42, 52, 63, 77 and 96,
  // the halt in cycle 97, and 46 reads in the 98 cycles.
  task automatic run_stalls();
    int               reads [$] = '{0, 2, 4, 6, 8, 15, 17, 19, 20, 21, 22, 23, 24, 26, 28, 29, 30, 31, 32, 33, 34, 36, 38,
                                    40, 42, 44, 45, 46, 47, 48, 49, 51, 53, 60, 62, 64, 71, 73, 75, 77, 86, 88, 90, 92,
                                    94, 96};
    int               at [5];
    logic [15:0]      marker [5] = '{16'h4040, 16'h4044, 16'h4048, 16'h404C, 16'h4000};
    int               computed [5] = '{42, 52, 63, 77, 96};
    logic [63:0]      expected [4];
    open_case("stalls");
    reset_tile();
    clear_image();
    image[0]  = rv_lui(15, 4);
    image[1]  = rv_lui(14, 1);
    image[2]  = rv_lui(13, 2);
    image[3]  = rv_addi(1, 0, 'h11);
    image[4]  = rv_addi(2, 0, 'h22);
    image[5]  = rv_lw(3, 13, 'h10);       // shared load, fetch address 8
    image[6]  = rv_addi(4, 0, 1);
    image[7]  = rv_addi(5, 0, 2);
    image[8]  = rv_add(6, 3, 4);
    image[9]  = rv_addi(7, 0, 3);
    image[10] = rv_lw(8, 13, 'h14);       // shared load, fetch address 13
    image[11] = rv_addi(9, 0, 4);
    image[12] = rv_addi(10, 0, 5);
    image[13] = rv_add(11, 8, 9);
    image[14] = rv_addi(0, 0, 0);
    image[15] = rv_lw(12, 13, 'h18);      // shared load with a branch behind it, fetch address 18
    image[16] = rv_beq(0, 0, 2);
    image[17] = rv_addi(10, 10, 'h100);
    image[18] = rv_sw(1, 14, 'h40);       // two completions fill the FIFO
    image[19] = rv_sw(2, 14, 'h44);
    image[20] = rv_sw(3, 14, 'h40);
    image[21] = rv_sw(4, 14, 'h44);
    image[22] = rv_sw(1, 15, 'h40);
    image[23] = rv_sw(5, 14, 'h40);
    image[24] = rv_sw(6, 14, 'h44);       // waits for a pop, fetch address 27
    image[25] = rv_addi(12, 0, 8);
    image[26] = rv_addi(9, 9, 1);
    image[27] = rv_sw(1, 15, 'h44);
    image[28] = rv_sw(7, 14, 'h40);
    image[29] = rv_sw(8, 14, 'h44);       // waits for a pop, fetch address 32
    image[30] = rv_addi(10, 10, 1);
    image[31] = rv_sw(12, 14, 'h04);      // EVENT_ENABLE: tag_done
    image[32] = rv_addi(0, 0, 0);
    image[33] = rv_sw(1, 15, 'h48);
    image[34] = rv_lw(4, 14, 'h08);       // EVENT_WAIT, fetch address 37
    image[35] = rv_addi(7, 7, 1);
    image[36] = rv_addi(3, 3, 1);
    image[37] = rv_sw(12, 14, 'h00);      // clear tag_done
    image[38] = rv_addi(0, 0, 0);
    image[39] = rv_addi(0, 0, 0);
    image[40] = rv_sw(1, 15, 'h4C);
    image[41] = rv_lw(5, 14, 'h08);       // EVENT_WAIT, fetch address 44
    image[42] = rv_addi(1, 1, 1);
    image[43] = rv_addi(2, 2, 1);
    image[44] = rv_sw(3, 0, 'h100);
    image[45] = rv_sw(4, 0, 'h104);
    image[46] = rv_sw(5, 0, 'h108);
    image[47] = rv_sw(6, 0, 'h10C);
    image[48] = rv_sw(7, 0, 'h110);
    image[49] = rv_sw(11, 0, 'h114);
    image[50] = rv_sw(1, 0, 'h118);
    image[51] = rv_sw(2, 0, 'h11C);
    image[52] = rv_sw(10, 15, 0);
    image[53] = ECALL;
    load_program(0, 53);

    start_run();
    wait_store(16'h4000, at[4]);
    check_halt(CAUSE_BREAK, 53 * 4);
    for (int i = 0; i < 4; i++) at[i] = request_cycle(marker[i], 1'b1);
    for (int i = 0; i < 4; i++) expect_store($sformatf("marker %h", marker[i]), marker[i], at[i], computed[i], 32'h11);
    expect_store("last marker", 16'h4000, at[4], computed[4], 32'd6);
    check("cycles", request_cycle(16'h2010, 1'b0) == 9,
          $sformatf("first shared load in cycle %0d, computed 9", request_cycle(16'h2010, 1'b0)));
    check("cycles", request_cycle(16'h2014, 1'b0) == 19,
          $sformatf("second shared load in cycle %0d, computed 19", request_cycle(16'h2014, 1'b0)));
    check("cycles", request_cycle(16'h2018, 1'b0) == 29,
          $sformatf("third shared load in cycle %0d, computed 29", request_cycle(16'h2018, 1'b0)));
    check_fetch("run", 97, reads);
    expect_scratch('h100, 32'hD000_2011);
    expect_scratch('h104, 32'd8);
    expect_scratch('h108, 32'd8);
    expect_scratch('h10C, 32'hD000_2011);
    expect_scratch('h110, 32'd4);
    expect_scratch('h114, 32'hD000_2018);
    expect_scratch('h118, 32'h12);
    expect_scratch('h11C, 32'h23);

    // Drain the completion FIFO and check the four completions in order
    draining = 1'b1;
    repeat (6) @(negedge clk);
    draining = 1'b0;
    expected = '{{32'h22, 32'h11}, {32'd1, 32'hD000_2010}, {32'hD000_2011, 32'd2}, {32'hD000_2014, 32'd3}};
    check("results", completions.size() == 4, $sformatf("%0d completions, expected 4", completions.size()));
    foreach (expected[i])
      if (i < completions.size())
        check("results", completions[i] === expected[i],
              $sformatf("completion %0d is %h, expected %h", i, completions[i], expected[i]));
    close_case($sformatf("loads in cycles %0d, %0d and %0d, markers in cycles %0d, %0d, %0d, %0d and %0d, %0d fetch reads in %0d cycles, %0d checks",
                         request_cycle(16'h2010, 1'b0), request_cycle(16'h2014, 1'b0), request_cycle(16'h2018, 1'b0),
                         at[0], at[1], at[2], at[3], at[4], fetch_reads, halt_at + 1, case_checks));
  endtask

  // Case 7: a stop by TILE_CTRL. The first run loops on 8 and 9 (word 4), and run = 0 lands
  // in cycle 24 with the JAL at 9 in execute. It still redirects to 8, which no longer enters
  // decode, and the tile halts in cycle 26 with x3 = 5, fetch address 8 and word 4 held. Its
  // reads are the start, 2, the BNE and the JAL at 3 and 4, and then every cycle with a
  // second instruction in fetch or the JAL in execute: 14 in the 27 cycles. The restart must
  // read word 0 again, where trusting word 4 would run the ADDI at 8 in place of the BNE at
  // 0. It halts in cycle 11 with reads in cycles 0, 2, 3, 5, 7, 9 and 11.
  task automatic run_stop_restart();
    int          reads [$];
    int          stop_at;
    int          at;
    int          stop_halt;
    int          stop_reads;
    logic [31:0] ignored;
    bit          error;
    open_case("stop_restart");
    reset_tile();
    clear_image();
    image[0] = rv_bne(3, 0, 2);
    image[1] = rv_jal(0, 7);
    image[2] = rv_lui(15, 4);
    image[3] = rv_addi(4, 3, 'h100);
    image[4] = rv_sw(4, 0, 'h100);
    image[5] = rv_sw(4, 15, 0);
    image[6] = ECALL;
    image[8] = rv_addi(3, 3, 1);
    image[9] = rv_jal(0, -1);
    load_program(0, 9);

    start_run();
    while (cycle < start_cycle + 22) @(negedge clk);
    tile_access(1'b1, TILE_REG_CTRL, 32'd0, ignored, error);
    stop_at = cycle - start_cycle;
    check("setup", stop_at == 24, $sformatf("run = 0 landed in cycle %0d, the case needs 24", stop_at));
    while (halt_at < 0 && cycle < start_cycle + RUN_LIMIT) @(negedge clk);
    check_halt(CAUSE_NONE, 8 * 4);
    even_cycles(24, reads);
    reads.insert(2, 3);
    check_fetch("stopped run", 26, reads);
    stop_halt = halt_at;
    stop_reads = fetch_reads;
    check("setup", last_row == 8'd4, $sformatf("the tile stopped holding word %0d, expected word 4", last_row));

    start_run();
    wait_store(16'h4000, at);
    check_halt(CAUSE_BREAK, 6 * 4);
    expect_store("marker", 16'h4000, at, 10, 32'h105);
    reads = '{0, 2, 3, 5, 7, 9, 11};
    check_fetch("restart", 11, reads);
    expect_scratch('h100, 32'h105);
    close_case($sformatf("stopped in cycle %0d with %0d reads, restart marker in cycle %0d, %0d reads, %0d checks",
                         stop_halt, stop_reads, at, fetch_reads, case_checks));
  endtask

  initial begin
    run_straight();
    run_branches();
    run_write_held();
    run_read_halted();
    run_reset();
    run_stalls();
    run_stop_restart();

    $display("fetch_check: %0d passed, %0d failed", cases_passed, cases_failed);
    if (cases_failed == 0 && cases_passed == 7) $display("fetch_check: PASS, %0d cases", cases_passed);
    else $display("fetch_check: FAIL, %0d of %0d cases failed", cases_failed, cases_passed + cases_failed);
    $finish;
  end

endmodule
