// Sequencer pipeline

module seq_core (
  input  logic                         clk,
  input  logic                         rst_n,

  output logic                         imem_select,
  output logic                         imem_write,
  output logic [7:0]                   imem_address,
  output logic [63:0]                  imem_write_data,
  output logic [7:0]                   imem_byte_enable,
  input  logic [63:0]                  imem_read_data,

  output logic                         scratch_select,
  output logic                         scratch_write,
  output logic [7:0]                   scratch_address,
  output logic [31:0]                  scratch_write_data,
  output logic [3:0]                   scratch_byte_enable,
  input  logic [31:0]                  scratch_read_data,

  output logic                         request_valid,
  input  logic                         request_ready,
  output masbaton_pkg::tile_request_t  request,
  input  logic                         response_valid,
  input  logic [63:0]                  response_data,

  output logic                         local_write,
  output logic [7:0]                   local_offset,
  output logic [31:0]                  local_write_data,
  input  logic [31:0]                  local_read_data,
  input  logic                         event_pending,
  input  logic                         swap_busy,
  input  logic                         swap_pending,
  input  logic                         completion_full,
  output logic                         swap_wait,
  output logic                         doorbell,

  input  logic [5:0]                   event_status,
  input  logic [1:0]                   swap_status,
  input  logic [31:0]                  swap_wait_cycles,
  input  logic [31:0]                  cycle_count,
  input  masbaton_pkg::tile_access_t   access,
  output masbaton_pkg::tile_answer_t   answer,

  output logic                         pipe_work
);

  import masbaton_pkg::*;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_MEMORY,
    ACCESS_CAPTURE,
    ACCESS_REPLY,
    ACCESS_DONE
  } access_state_t;

  // Run control
  logic          run;
  logic          halted;
  logic [3:0]    cause;
  logic          start;
  logic          stop_done;
  logic          cancel;
  logic          halt_commit;

  // Fetch
  logic [8:0]    fetch_pc;
  logic [8:0]    next_pc;
  logic [8:0]    sequential_pc;
  logic          take_fetch;
  logic          redirect;
  logic [8:0]    redirect_target;

  // Decode stage
  logic          decode_valid;
  logic [31:0]   fetch_data;
  logic [31:0]   held_instruction;
  logic          decode_held;
  logic [31:0]   decode_instruction;
  logic [8:0]    decode_pc;
  logic          decode_accept;
  logic          load_use;
  logic [3:0]    decoded_source_1;
  logic [3:0]    decoded_source_2;
  logic [3:0]    decoded_destination;
  logic          decoded_uses_source_1;
  logic          decoded_uses_source_2;
  logic          decoded_writes;
  logic          decoded_illegal;
  logic          decoded_environment;
  logic [31:0]   decoded_immediate;
  logic          decoded_operand_immediate;
  logic          decoded_subtract;
  logic          decoded_select_sum;
  logic          decoded_select_less;
  logic          decoded_less_unsigned;
  logic          decoded_select_xor;
  logic          decoded_select_or;
  logic          decoded_select_and;
  logic          decoded_select_shift;
  logic          decoded_shift_right;
  logic          decoded_shift_arithmetic;
  logic          decoded_select_upper;
  logic          decoded_add_pc;
  logic          decoded_select_link;
  logic          decoded_branch;
  logic          decoded_jump;
  logic          decoded_jump_register;
  logic [8:0]    decoded_target;
  logic          decoded_load;
  logic          decoded_store;
  logic [31:0]   register_1;
  logic [31:0]   register_2;
  logic [31:0]   decode_value_1;
  logic [31:0]   decode_value_2;
  logic          decode_register_2;
  logic          from_memory_1;
  logic          from_memory_2;
  logic          from_writeback_1;
  logic          from_writeback_2;
  logic [2:0]    source_1;
  logic [2:0]    source_2;

  // Execute stage
  logic          execute_valid;
  logic [8:0]    execute_pc;
  logic [31:0]   execute_value_1;
  logic [31:0]   execute_value_2;
  logic [2:0]    execute_source_1;
  logic [2:0]    execute_source_2;
  logic [11:0]   execute_offset;
  logic          execute_subtract;
  logic          execute_select_sum;
  logic          execute_select_less;
  logic          execute_less_unsigned;
  logic          execute_select_xor;
  logic          execute_select_or;
  logic          execute_select_and;
  logic          execute_select_shift;
  logic          execute_shift_right;
  logic          execute_shift_arithmetic;
  logic          execute_select_upper;
  logic          execute_add_pc;
  logic          execute_select_link;
  logic          execute_branch;
  logic          execute_jump;
  logic          execute_jump_register;
  logic [8:0]    execute_target;
  logic          execute_load;
  logic          execute_store;
  logic [2:0]    execute_function_3;
  logic [3:0]    execute_destination;
  logic          execute_writes;
  logic          execute_fault;
  logic [3:0]    execute_cause;

  logic [31:0]   operand_1;
  logic [31:0]   operand_2;
  logic [31:0]   alu_result;
  logic          equal;
  logic          less_signed;
  logic          less_than_unsigned;
  logic          condition;
  logic [31:0]   execute_result;
  logic [15:0]   address;
  logic [3:0]    region;
  logic          misaligned;
  logic          in_scratch;
  logic          in_local;
  logic          in_shared;
  logic          local_known;
  logic          region_known;
  logic          bus_error;
  logic          access_fault;
  logic [3:0]    byte_mask;
  logic [31:0]   store_lanes;
  logic          scratch_store;

  // Memory stage
  logic          memory_valid;
  logic [8:0]    memory_pc;
  logic [3:0]    memory_destination;
  logic          memory_writes;
  logic [31:0]   memory_result;
  logic [15:0]   memory_address;
  logic          memory_scratch_load;
  logic          memory_local;
  logic          memory_shared;
  logic          memory_store;
  logic [2:0]    memory_function_3;
  logic          memory_fault;
  logic [3:0]    memory_cause;
  logic          memory_wait_event;
  logic          memory_wait_swap;
  logic          memory_wait_completion;
  logic          memory_sent;
  logic          accepted;
  logic          shared_stall;
  logic          local_wait;
  logic          memory_stall;
  logic          memory_done;
  logic [31:0]   response_word;
  logic [31:0]   memory_data;

  // Writeback stage
  logic          writeback_write;
  logic [3:0]    writeback_destination;
  logic [31:0]   writeback_data;
  logic          writeback_scratch_load;
  logic [2:0]    writeback_function_3;
  logic [1:0]    writeback_byte;
  logic [15:0]   shifted_load;
  logic [31:0]   aligned_load;
  logic [31:0]   writeback_result;

  // AHB access
  access_state_t access_state;
  logic          access_imem;
  logic          access_memory_window;
  logic          access_register_window;
  logic [31:0]   register_value;
  logic          capture_scratch;
  logic          waiting;

  // Start from address 0
  assign start      = halted && run;
  assign take_fetch = decode_accept && run && !halted;

  // Select the next fetch address. A held fetch reads its row again, so DOUT keeps the
  // waiting instruction.
  always_comb begin
    if (halt_commit) begin
      sequential_pc = memory_pc;
    end else if (start) begin
      sequential_pc = 9'd0;
    end else if (take_fetch) begin
      sequential_pc = fetch_pc + 9'd1;
    end else begin
      sequential_pc = fetch_pc;
    end
  end

  // Let the late branch decision make the last choice
  assign next_pc = redirect ? redirect_target : sequential_pc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pc <= 9'd0;
    end else begin
      fetch_pc <= next_pc;
    end
  end

  // Capture DOUT through the half select only. The register loads in every cycle, so no
  // hold multiplexer joins the path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_data <= 32'd0;
    end else begin
      fetch_data <= (halted ? access.address[2] : fetch_pc[0]) ? imem_read_data[63:32] : imem_read_data[31:0];
    end
  end

  // Keep a copy for a stalled decode, because a held fetch refills fetch_data with the
  // next instruction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_instruction <= 32'd0;
    end else if (!decode_held) begin
      held_instruction <= fetch_data;
    end
  end

  assign decode_instruction = decode_held ? held_instruction : fetch_data;

  // Advance decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_held  <= 1'b0;
      decode_pc    <= 9'd0;
    end else if (halt_commit) begin
      decode_valid <= 1'b0;
      decode_held  <= 1'b0;
    end else if (decode_accept || redirect) begin
      decode_valid <= take_fetch && !redirect;
      decode_held  <= 1'b0;
      decode_pc    <= fetch_pc;
    end else begin
      decode_held  <= 1'b1;
    end
  end

  // Share the instruction memory with AHB while halted
  assign imem_select      = !halted || run || (access_state == ACCESS_MEMORY && access_imem);
  assign imem_write       = access_state == ACCESS_MEMORY && access_imem && access.write;
  assign imem_address     = access_state == ACCESS_MEMORY ? access.address[10:3] : next_pc[8:1];
  assign imem_write_data  = {access.write_data, access.write_data};
  assign imem_byte_enable = access.address[2] ? 8'hF0 : 8'h0F;

  // Decode and read registers
  seq_decoder u_decoder (
    .instruction        (decode_instruction),
    .pc                 (decode_pc),
    .source_1           (decoded_source_1),
    .source_2           (decoded_source_2),
    .destination        (decoded_destination),
    .uses_source_1      (decoded_uses_source_1),
    .uses_source_2      (decoded_uses_source_2),
    .writes_destination (decoded_writes),
    .illegal            (decoded_illegal),
    .environment        (decoded_environment),
    .immediate          (decoded_immediate),
    .operand_immediate  (decoded_operand_immediate),
    .subtract           (decoded_subtract),
    .select_sum         (decoded_select_sum),
    .select_less        (decoded_select_less),
    .less_unsigned      (decoded_less_unsigned),
    .select_xor         (decoded_select_xor),
    .select_or          (decoded_select_or),
    .select_and         (decoded_select_and),
    .select_shift       (decoded_select_shift),
    .shift_right        (decoded_shift_right),
    .shift_arithmetic   (decoded_shift_arithmetic),
    .select_upper       (decoded_select_upper),
    .add_pc             (decoded_add_pc),
    .select_link        (decoded_select_link),
    .branch             (decoded_branch),
    .jump               (decoded_jump),
    .jump_register      (decoded_jump_register),
    .jump_target        (decoded_target),
    .load               (decoded_load),
    .store              (decoded_store)
  );

  seq_regfile u_regfile (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_address_1 (decoded_source_1),
    .read_address_2 (decoded_source_2),
    .read_data_1    (register_1),
    .read_data_2    (register_2),
    .write_enable   (writeback_write),
    .write_address  (writeback_destination),
    .write_data     (writeback_result)
  );

  // Bypass the value written back in this cycle
  assign decode_value_1 = (writeback_write && writeback_destination == decoded_source_1) ? writeback_result : register_1;
  assign decode_value_2 = (writeback_write && writeback_destination == decoded_source_2) ? writeback_result : register_2;

  // Hold a consumer of a load in decode. Byte and halfword loads reach their consumers
  // only through the write-through above, after alignment, so those also wait while
  // the load is in memory.
  assign load_use = decode_valid
                 && ((execute_valid && execute_load && execute_writes
                      && ((decoded_uses_source_1 && execute_destination == decoded_source_1)
                       || (decoded_uses_source_2 && execute_destination == decoded_source_2)))
                  || (memory_valid && memory_scratch_load && memory_function_3[1:0] != 2'b10 && memory_writes
                      && ((decoded_uses_source_1 && memory_destination == decoded_source_1)
                       || (decoded_uses_source_2 && memory_destination == decoded_source_2))));

  assign decode_accept = !decode_valid || (!memory_stall && !load_use);

  // Select operand sources one stage early (bit 0 memory, bit 1 writeback, bit 2 register)
  assign from_memory_1    = execute_valid && execute_writes && execute_destination == decoded_source_1;
  assign from_memory_2    = execute_valid && execute_writes && execute_destination == decoded_source_2;
  assign from_writeback_1 = memory_valid && memory_writes && memory_destination == decoded_source_1 && !from_memory_1;
  assign from_writeback_2 = memory_valid && memory_writes && memory_destination == decoded_source_2 && !from_memory_2;
  assign source_1         = {!from_memory_1 && !from_writeback_1, from_writeback_1, from_memory_1};
  assign source_2         = {!from_memory_2 && !from_writeback_2, from_writeback_2, from_memory_2};

  // Carry the ALU immediate in operand 2 and the address offset apart
  assign decode_register_2 = !decoded_operand_immediate && !decoded_select_upper;

  // Load the execute registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute_valid               <= 1'b0;
      execute_pc                  <= 9'd0;
      execute_value_1             <= 32'd0;
      execute_value_2             <= 32'd0;
      execute_source_1            <= 3'b100;
      execute_source_2            <= 3'b100;
      execute_offset              <= 12'd0;
      execute_subtract            <= 1'b0;
      execute_select_sum          <= 1'b0;
      execute_select_less         <= 1'b0;
      execute_less_unsigned       <= 1'b0;
      execute_select_xor          <= 1'b0;
      execute_select_or           <= 1'b0;
      execute_select_and          <= 1'b0;
      execute_select_shift        <= 1'b0;
      execute_shift_right         <= 1'b0;
      execute_shift_arithmetic    <= 1'b0;
      execute_select_upper        <= 1'b0;
      execute_add_pc              <= 1'b0;
      execute_select_link         <= 1'b0;
      execute_branch              <= 1'b0;
      execute_jump                <= 1'b0;
      execute_jump_register       <= 1'b0;
      execute_target              <= 9'd0;
      execute_load                <= 1'b0;
      execute_store               <= 1'b0;
      execute_function_3          <= 3'd0;
      execute_destination         <= 4'd0;
      execute_writes              <= 1'b0;
      execute_fault               <= 1'b0;
      execute_cause               <= CAUSE_NONE;
    end else if (halt_commit) begin
      execute_valid <= 1'b0;
    end else if (memory_stall) begin
      // Keep bypassed values, because the writeback stage moves on while execute waits
      execute_value_1             <= operand_1;
      execute_value_2             <= operand_2;
      execute_source_1            <= 3'b100;
      execute_source_2            <= 3'b100;
    end else begin
      execute_valid               <= decode_valid && !load_use && !redirect;
      execute_pc                  <= decode_pc;
      execute_value_1             <= decode_value_1;
      execute_value_2             <= decode_register_2 ? decode_value_2 : decoded_immediate;
      execute_source_1            <= source_1;
      execute_source_2            <= decode_register_2 ? source_2 : 3'b100;
      execute_offset              <= decoded_immediate[11:0];
      execute_subtract            <= decoded_subtract;
      execute_select_sum          <= decoded_select_sum;
      execute_select_less         <= decoded_select_less;
      execute_less_unsigned       <= decoded_less_unsigned;
      execute_select_xor          <= decoded_select_xor;
      execute_select_or           <= decoded_select_or;
      execute_select_and          <= decoded_select_and;
      execute_select_shift        <= decoded_select_shift;
      execute_shift_right         <= decoded_shift_right;
      execute_shift_arithmetic    <= decoded_shift_arithmetic;
      execute_select_upper        <= decoded_select_upper;
      execute_add_pc              <= decoded_add_pc;
      execute_select_link         <= decoded_select_link;
      execute_branch              <= decoded_branch;
      execute_jump                <= decoded_jump;
      execute_jump_register       <= decoded_jump_register;
      execute_target              <= decoded_target;
      execute_load                <= decoded_load;
      execute_store               <= decoded_store;
      execute_function_3          <= decode_instruction[14:12];
      execute_destination         <= decoded_destination;
      execute_writes              <= decoded_writes;
      execute_fault               <= decoded_illegal || decoded_environment;
      execute_cause               <= decoded_environment ? CAUSE_BREAK : CAUSE_ILLEGAL;
    end
  end

  // Select bypassed operands. The writeback word is taken before alignment, which stays
  // off this path.
  assign operand_1 = ({32{execute_source_1[0]}} & memory_result)
                   | ({32{execute_source_1[1]}} & writeback_data)
                   | ({32{execute_source_1[2]}} & execute_value_1);
  assign operand_2 = ({32{execute_source_2[0]}} & memory_result)
                   | ({32{execute_source_2[1]}} & writeback_data)
                   | ({32{execute_source_2[2]}} & execute_value_2);

  // Compute
  seq_alu u_alu (
    .operand_a          (operand_1),
    .operand_b          (operand_2),
    .subtract           (execute_subtract),
    .select_sum         (execute_select_sum),
    .select_less        (execute_select_less),
    .less_unsigned      (execute_less_unsigned),
    .select_xor         (execute_select_xor),
    .select_or          (execute_select_or),
    .select_and         (execute_select_and),
    .select_shift       (execute_select_shift),
    .shift_right        (execute_shift_right),
    .shift_arithmetic   (execute_shift_arithmetic),
    .result             (alu_result),
    .equal              (equal),
    .less_signed        (less_signed),
    .less_than_unsigned (less_than_unsigned)
  );

  // Merge the results, all zero but the selected one. PC values stay below 0x800, so AUIPC
  // needs no adder. A store passes its data here.
  assign execute_result = alu_result
                        | ({32{execute_select_upper}} & operand_2)
                        | ({32{execute_add_pc}} & {21'd0, execute_pc, 2'b00})
                        | ({32{execute_select_link}} & {20'd0, {1'b0, execute_pc} + 10'd1, 2'b00})
                        | ({32{execute_store}} & operand_2);

  // Resolve branches and jumps
  assign condition       = execute_function_3[2] ? (execute_function_3[1] ? less_than_unsigned : less_signed) : equal;
  assign redirect        = execute_valid && !memory_stall && !memory_fault
                        && (execute_jump || execute_jump_register || (execute_branch && (condition ^ execute_function_3[0])));
  assign redirect_target = execute_jump_register ? address[10:2] : execute_target;

  // Add the address apart from the ALU, because data addresses and jump targets use 16 bits
  assign address    = operand_1[15:0] + {{4{execute_offset[11]}}, execute_offset};
  assign region     = address[15:12];
  assign misaligned = (execute_function_3[1:0] == 2'b01 && address[0])
                   || (execute_function_3[1:0] == 2'b10 && address[1:0] != 2'b00);

  // Check the address
  always_comb begin
    case (address[7:0])
      LOCAL_EVENT_STATUS, LOCAL_EVENT_ENABLE, LOCAL_EVENT_WAIT, LOCAL_CYCLE_COUNT,
      LOCAL_TILE_ID, LOCAL_RX_PENDING, LOCAL_FLUSH_PENDING,
      LOCAL_CMD_WORD0_LO, LOCAL_CMD_WORD0_HI, LOCAL_CMD_WORD1_LO, LOCAL_CMD_WORD1_HI,
      LOCAL_CMD_POP, LOCAL_CMD_COUNT,
      LOCAL_CPL_LO, LOCAL_CPL_HI, LOCAL_CPL_COUNT,
      LOCAL_SWAP_REQ, LOCAL_SWAP_STATUS, LOCAL_SWAP_SYNC, LOCAL_SWAP_WAIT_CYCLES:
        local_known = address[11:8] == 4'd0;
      default:
        local_known = 1'b0;
    endcase
  end

  always_comb begin
    case (region)
      REGION_LOCAL:                                  region_known = local_known;
      REGION_RX0, REGION_RX1, REGION_TX0, REGION_TX1: region_known = address[11:10] == 2'b00
                                                                 || (address[11:6] == 6'b010000 && !(address[3] && address[2]));
      REGION_TAG:                                    region_known = address[11:3] == 9'd0;
      REGION_STORE:                                  region_known = 1'b1;
      default:                                       region_known = 1'b0;
    endcase
  end

  assign in_scratch   = region == REGION_SCRATCH && address[11:10] == 2'b00;
  assign in_local     = region == REGION_LOCAL;
  assign in_shared    = !in_local && region_known;
  assign bus_error    = !in_scratch && !(region_known && execute_function_3[1:0] == 2'b10);
  assign access_fault = (execute_load || execute_store) && (misaligned || bus_error);

  // Place store bytes
  always_comb begin
    case (execute_function_3[1:0])
      2'b00:   byte_mask = 4'b0001 << address[1:0];
      2'b01:   byte_mask = address[1] ? 4'b1100 : 4'b0011;
      default: byte_mask = 4'b1111;
    endcase
  end

  always_comb begin
    case (execute_function_3[1:0])
      2'b00:   store_lanes = {4{operand_2[7:0]}};
      2'b01:   store_lanes = {2{operand_2[15:0]}};
      default: store_lanes = operand_2;
    endcase
  end

  // Write scratch only as the store leaves execute, and never behind a halting instruction
  assign scratch_store = execute_valid && execute_store && in_scratch && !misaligned && !execute_fault
                      && !memory_fault && !memory_stall;

  // Drive scratch port A from execute, or from AHB while halted
  assign scratch_select      = halted ? (access_state == ACCESS_MEMORY && !access_imem)
                                      : (execute_valid && (execute_load || execute_store));
  assign scratch_write       = halted ? access.write : execute_store;
  assign scratch_address     = halted ? access.address[9:2] : address[9:2];
  assign scratch_write_data  = halted ? access.write_data : store_lanes;
  assign scratch_byte_enable = halted ? 4'hF : (scratch_store ? byte_mask : 4'h0);

  // Load the memory registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid           <= 1'b0;
      memory_pc              <= 9'd0;
      memory_destination     <= 4'd0;
      memory_writes          <= 1'b0;
      memory_result          <= 32'd0;
      memory_address         <= 16'd0;
      memory_scratch_load    <= 1'b0;
      memory_local           <= 1'b0;
      memory_shared          <= 1'b0;
      memory_store           <= 1'b0;
      memory_function_3      <= 3'd0;
      memory_fault           <= 1'b0;
      memory_cause           <= CAUSE_NONE;
      memory_wait_event      <= 1'b0;
      memory_wait_swap       <= 1'b0;
      memory_wait_completion <= 1'b0;
      memory_sent            <= 1'b0;
    end else if (halt_commit) begin
      memory_valid <= 1'b0;
      memory_sent  <= 1'b0;
    end else if (memory_stall) begin
      memory_sent <= memory_sent || accepted;
    end else begin
      memory_valid           <= execute_valid;
      memory_pc              <= execute_pc;
      memory_destination     <= execute_destination;
      memory_writes          <= execute_writes;
      memory_result          <= execute_result;
      memory_address         <= address;
      memory_scratch_load    <= execute_load && in_scratch;
      memory_local           <= (execute_load || execute_store) && in_local;
      memory_shared          <= (execute_load || execute_store) && in_shared;
      memory_store           <= execute_store;
      memory_function_3      <= execute_function_3;
      memory_fault           <= execute_valid && (execute_fault || access_fault);
      memory_cause           <= execute_fault ? execute_cause : (misaligned ? CAUSE_MISALIGNED : CAUSE_BUS_ERROR);
      memory_wait_event      <= execute_load && address[7:0] == LOCAL_EVENT_WAIT;
      memory_wait_swap       <= (execute_load && address[7:0] == LOCAL_SWAP_SYNC)
                             || (execute_store && address[7:0] == LOCAL_SWAP_REQ && (operand_2[6] || operand_2[14]));
      memory_wait_completion <= execute_store && address[7:0] == LOCAL_CPL_HI;
      memory_sent            <= 1'b0;
    end
  end

  // Issue shared requests, held back while a swap request waits for the buffer to drain
  assign request_valid        = memory_valid && memory_shared && !memory_fault && !memory_sent && !swap_pending;
  assign request.write        = memory_store;
  assign request.address      = memory_address;
  assign request.write_data   = memory_result;
  assign request.byte_enable  = 4'hF;
  assign accepted             = request_valid && request_ready;

  // Stall the memory stage
  assign shared_stall = memory_shared && (memory_store ? !accepted : !(memory_sent && response_valid));
  assign local_wait   = memory_local && ((memory_wait_event && !event_pending)
                                      || (memory_wait_swap && swap_busy)
                                      || (memory_wait_completion && completion_full));
  assign memory_stall = memory_valid && !memory_fault && (shared_stall || local_wait);
  assign memory_done  = memory_valid && !memory_fault && !memory_stall;

  // End a local wait on a halt request, because the wait could last for ever
  assign cancel      = memory_valid && !memory_fault && local_wait && !run;
  assign halt_commit = (memory_valid && memory_fault) || cancel;

  // Write local registers. Stores never wait on events, so the strobe skips that stall term.
  assign local_write      = memory_valid && !memory_fault && memory_local && memory_store
                         && !(memory_wait_swap && swap_busy) && !(memory_wait_completion && completion_full);
  assign local_offset     = memory_address[7:0];
  assign local_write_data = memory_result;
  assign swap_wait        = memory_valid && !memory_fault && memory_local && memory_wait_swap && swap_busy;

  // Take the addressed half of a store word
  assign response_word = (memory_address[15:12] == REGION_STORE && memory_address[2]) ? response_data[63:32] : response_data[31:0];

  // Select load data
  always_comb begin
    if (memory_local) begin
      memory_data = local_read_data;
    end else if (memory_shared) begin
      memory_data = response_word;
    end else begin
      memory_data = memory_result;
    end
  end

  assign capture_scratch = memory_scratch_load || (access_state == ACCESS_CAPTURE && !access_imem);

  // Load the writeback registers, with scratch DOUT through one 2:1 mux
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_write        <= 1'b0;
      writeback_destination  <= 4'd0;
      writeback_data         <= 32'd0;
      writeback_scratch_load <= 1'b0;
      writeback_function_3   <= 3'd0;
      writeback_byte         <= 2'd0;
    end else begin
      writeback_write        <= memory_done && memory_writes;
      writeback_destination  <= memory_destination;
      writeback_data         <= capture_scratch ? scratch_read_data : memory_data;
      writeback_scratch_load <= memory_scratch_load;
      writeback_function_3   <= memory_function_3;
      writeback_byte         <= memory_address[1:0];
    end
  end

  // Align scratch loads
  assign shifted_load = 16'(writeback_data >> {writeback_byte, 3'b000});

  always_comb begin
    case (writeback_function_3)
      3'b000:  aligned_load = {{24{shifted_load[7]}}, shifted_load[7:0]};
      3'b001:  aligned_load = {{16{shifted_load[15]}}, shifted_load[15:0]};
      3'b100:  aligned_load = {24'd0, shifted_load[7:0]};
      3'b101:  aligned_load = {16'd0, shifted_load[15:0]};
      default: aligned_load = writeback_data;
    endcase
  end

  assign writeback_result = writeback_scratch_load ? aligned_load : writeback_data;

  // Halt and start
  assign stop_done = !halted && !run && !decode_valid && !execute_valid && !memory_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halted <= 1'b1;
      cause  <= CAUSE_NONE;
    end else if (halt_commit) begin
      halted <= 1'b1;
      cause  <= memory_fault ? memory_cause : CAUSE_NONE;
    end else if (stop_done) begin
      halted <= 1'b1;
    end else if (start) begin
      halted <= 1'b0;
      cause  <= CAUSE_NONE;
    end
  end

  // Clear run on a fault, so that firmware restarts only when AHB sets it again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
    end else if (halt_commit && memory_fault) begin
      run <= 1'b0;
    end else if (access_state == ACCESS_IDLE && access.valid && access.write && access_register_window
                 && access.address[4:2] == 3'd0) begin
      run <= access.write_data[0];
    end
  end

  // Stop the pipeline clock while firmware waits on EVENT_WAIT with nothing pending
  assign waiting   = memory_valid && memory_local && memory_wait_event;
  assign pipe_work = (halted ? run : !(waiting && !memory_fault && !event_pending && run))
                  || access.valid || access_state != ACCESS_IDLE;

  // Decode AHB accesses
  assign access_memory_window   = !(access.address[11] && access.address[10]);
  assign access_register_window = access.address[11:10] == 2'b11 && access.address[9:5] == 5'd0;

  // Read tile registers
  always_comb begin
    case (access.address[4:2])
      3'd0:    register_value = {31'd0, run};
      3'd1:    register_value = {24'd0, cause, 2'b00, waiting, halted};
      3'd2:    register_value = {21'd0, fetch_pc, 2'b00};
      3'd4:    register_value = {26'd0, event_status};
      3'd5:    register_value = swap_wait_cycles;
      3'd6:    register_value = {30'd0, swap_status};
      3'd7:    register_value = cycle_count;
      default: register_value = 32'd0;
    endcase
  end

  // Serve AHB accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_imem  <= 1'b0;
      doorbell     <= 1'b0;
      answer       <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access.valid) begin
            if (access_memory_window && halted) begin
              access_state <= ACCESS_MEMORY;
              access_imem  <= !access.address[11];
            end else begin
              access_state     <= ACCESS_DONE;
              answer.done      <= 1'b1;
              answer.error     <= access_memory_window || !access_register_window;
              answer.read_data <= access.write ? 32'd0 : register_value;
              doorbell         <= access.write && access_register_window && access.address[4:2] == 3'd3;
            end
          end
        end
        ACCESS_MEMORY: begin
          if (access.write) begin
            access_state     <= ACCESS_DONE;
            answer.done      <= 1'b1;
            answer.error     <= 1'b0;
            answer.read_data <= 32'd0;
          end else begin
            access_state <= ACCESS_CAPTURE;
          end
        end
        ACCESS_CAPTURE: begin
          access_state <= ACCESS_REPLY;
        end
        ACCESS_REPLY: begin
          access_state     <= ACCESS_DONE;
          answer.done      <= 1'b1;
          answer.error     <= 1'b0;
          answer.read_data <= access_imem ? fetch_data : writeback_data;
        end
        default: begin
          access_state <= ACCESS_IDLE;
          answer.done  <= 1'b0;
          answer.error <= 1'b0;
          doorbell     <= 1'b0;
        end
      endcase
    end
  end

  // Check that responses arrive only for the load waiting in memory
  assert property (@(posedge clk) disable iff (!rst_n) response_valid |-> memory_valid && memory_shared && memory_sent);

endmodule
