// Sequencer register file

module seq_regfile (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  read_address_1,
  input  logic [3:0]  read_address_2,
  output logic [31:0] read_data_1,
  output logic [31:0] read_data_2,

  input  logic        write_enable,
  input  logic [3:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] registers [1:15];
  logic [31:0] view [16];

  // Write registers
  for (genvar i = 1; i < 16; i++) begin : g_register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        registers[i] <= 32'd0;
      end else if (write_enable && write_address == 4'(i)) begin
        registers[i] <= write_data;
      end
    end
  end

  // Read x0 as zero, with no flops behind it
  always_comb begin
    view[0] = 32'd0;
    for (int i = 1; i < 16; i++) begin
      view[i] = registers[i];
    end
  end

  assign read_data_1 = view[read_address_1];
  assign read_data_2 = view[read_address_2];

endmodule
