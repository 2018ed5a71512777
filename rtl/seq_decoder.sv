// Sequencer instruction decoder

module seq_decoder (
  input  logic [31:0] instruction,
  input  logic [8:0]  pc,

  output logic [3:0]  source_1,
  output logic [3:0]  source_2,
  output logic [3:0]  destination,
  output logic        uses_source_1,
  output logic        uses_source_2,
  output logic        writes_destination,

  output logic        illegal,
  output logic        environment,

  output logic [31:0] immediate,
  output logic        operand_immediate,
  output logic        subtract,
  output logic        select_sum,
  output logic        select_less,
  output logic        less_unsigned,
  output logic        select_xor,
  output logic        select_or,
  output logic        select_and,
  output logic        select_shift,
  output logic        shift_right,
  output logic        shift_arithmetic,
  output logic        select_upper,
  output logic        add_pc,
  output logic        select_link,

  output logic        branch,
  output logic        jump,
  output logic        jump_register,
  output logic [8:0]  jump_target,

  output logic        load,
  output logic        store
);

  logic [6:0] opcode;
  logic [2:0] function_3;
  logic [6:0] function_7;
  logic       is_lui;
  logic       is_auipc;
  logic       is_jal;
  logic       is_jalr;
  logic       is_branch;
  logic       is_load;
  logic       is_store;
  logic       is_op_immediate;
  logic       is_op;
  logic       is_fence;
  logic       is_environment;
  logic       known;
  logic       has_destination;
  logic       register_out_of_range;
  logic [8:0] offset;

  assign opcode     = instruction[6:0];
  assign function_3 = instruction[14:12];
  assign function_7 = instruction[31:25];

  // Classify the opcode
  assign is_lui          = opcode == 7'b0110111;
  assign is_auipc        = opcode == 7'b0010111;
  assign is_jal          = opcode == 7'b1101111;
  assign is_jalr         = opcode == 7'b1100111 && function_3 == 3'b000;
  assign is_branch       = opcode == 7'b1100011 && function_3[2:1] != 2'b01;
  assign is_load         = opcode == 7'b0000011 && function_3 != 3'b011 && function_3[2:1] != 2'b11;
  assign is_store        = opcode == 7'b0100011 && function_3[2] == 1'b0 && function_3[1:0] != 2'b11;
  assign is_fence        = opcode == 7'b0001111 && function_3 == 3'b000;
  assign is_environment  = instruction == 32'h0000_0073 || instruction == 32'h0010_0073;

  // Accept shifts by immediate with funct7 0, or 0x20 on right shifts, because RV32 has shamt[4:0] only
  always_comb begin
    is_op_immediate = 1'b0;
    if (opcode == 7'b0010011) begin
      case (function_3)
        3'b001:  is_op_immediate = function_7 == 7'b0000000;
        3'b101:  is_op_immediate = function_7 == 7'b0000000 || function_7 == 7'b0100000;
        default: is_op_immediate = 1'b1;
      endcase
    end
  end

  // Accept funct7 0x20 only on SUB and SRA
  always_comb begin
    is_op = 1'b0;
    if (opcode == 7'b0110011) begin
      is_op = function_7 == 7'b0000000
           || (function_7 == 7'b0100000 && (function_3 == 3'b000 || function_3 == 3'b101));
    end
  end

  // Extract register fields
  assign source_1    = instruction[18:15];
  assign source_2    = instruction[23:20];
  assign destination = instruction[10:7];

  assign uses_source_1   = is_jalr || is_branch || is_load || is_store || is_op_immediate || is_op;
  assign uses_source_2   = is_branch || is_store || is_op;
  assign has_destination = is_lui || is_auipc || is_jal || is_jalr || is_load || is_op_immediate || is_op;

  // Refuse x16 to x31, which RV32E lacks
  assign register_out_of_range = (uses_source_1 && instruction[19])
                              || (uses_source_2 && instruction[24])
                              || (has_destination && instruction[11]);

  // Flag halting instructions
  assign known = is_lui || is_auipc || is_jal || is_jalr || is_branch || is_load || is_store
              || is_op_immediate || is_op || is_fence;

  assign illegal            = !is_environment && (!known || register_out_of_range);
  assign environment        = is_environment;
  assign writes_destination = has_destination && destination != 4'd0 && !register_out_of_range;

  // Form immediates for the ALU and the address adder
  always_comb begin
    if (is_lui || is_auipc) begin
      immediate = {instruction[31:12], 12'd0};
    end else if (is_store) begin
      immediate = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    end else begin
      immediate = {{20{instruction[31]}}, instruction[31:20]};
    end
  end

  assign operand_immediate = is_op_immediate;

  // Set ALU controls
  assign subtract         = is_op && function_3 == 3'b000 && function_7[5];
  assign select_sum       = (is_op || is_op_immediate) && function_3 == 3'b000;
  assign select_less      = (is_op || is_op_immediate) && function_3[2:1] == 2'b01;
  assign less_unsigned    = function_3[0];
  assign select_xor       = (is_op || is_op_immediate) && function_3 == 3'b100;
  assign select_or        = (is_op || is_op_immediate) && function_3 == 3'b110;
  assign select_and       = (is_op || is_op_immediate) && function_3 == 3'b111;
  assign select_shift     = (is_op || is_op_immediate) && function_3[1:0] == 2'b01;
  assign shift_right      = function_3[2];
  assign shift_arithmetic = function_7[5];
  assign select_upper     = is_lui || is_auipc;
  assign add_pc           = is_auipc;
  assign select_link      = is_jal || is_jalr;

  // Mark control transfers
  assign branch        = is_branch;
  assign jump          = is_jal;
  assign jump_register = is_jalr;

  // Add the target offset on bits 10:2 only, which reach the 512-word instruction memory
  assign offset      = is_jal ? instruction[30:22] : {instruction[30:25], instruction[11:9]};
  assign jump_target = pc + offset;

  assign load  = is_load;
  assign store = is_store;

endmodule
