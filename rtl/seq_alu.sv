// Sequencer ALU

module seq_alu (
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        subtract,
  input  logic        select_sum,
  input  logic        select_less,
  input  logic        less_unsigned,
  input  logic        select_xor,
  input  logic        select_or,
  input  logic        select_and,
  input  logic        select_shift,
  input  logic        shift_right,
  input  logic        shift_arithmetic,

  output logic [31:0] result,
  output logic        equal,
  output logic        less_signed,
  output logic        less_than_unsigned
);

  logic [31:0] sum;
  logic        low_less;
  logic [31:0] reversed;
  logic [31:0] shift_input;
  logic [63:0] extended;
  logic [31:0] shifted;
  logic [31:0] shift_result;
  logic        less;

  // Add or subtract
  assign sum = operand_a + (subtract ? ~operand_b : operand_b) + {31'd0, subtract};

  // Compare apart from the adder, because branches resolve through it
  assign low_less           = operand_a[30:0] < operand_b[30:0];
  assign less_than_unsigned = (operand_a[31] != operand_b[31]) ? operand_b[31] : low_less;
  assign less_signed        = (operand_a[31] != operand_b[31]) ? operand_a[31] : low_less;
  assign equal              = operand_a == operand_b;
  assign less               = less_unsigned ? less_than_unsigned : less_signed;

  // Shift right only, reversing the bits for a left shift
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      reversed[i] = operand_a[31 - i];
    end
  end

  assign shift_input = shift_right ? operand_a : reversed;
  assign extended    = {{32{shift_arithmetic && shift_right && operand_a[31]}}, shift_input};
  assign shifted     = 32'(extended >> operand_b[4:0]);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      shift_result[i] = shift_right ? shifted[i] : shifted[31 - i];
    end
  end

  // Pick the result
  assign result = ({32{select_sum}}   & sum)
                | ({32{select_less}}  & {31'd0, less})
                | ({32{select_xor}}   & (operand_a ^ operand_b))
                | ({32{select_or}}    & (operand_a | operand_b))
                | ({32{select_and}}   & (operand_a & operand_b))
                | ({32{select_shift}} & shift_result);

endmodule
