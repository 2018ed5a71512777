// Two-port 256x32 SRAM wrapper

module sram_2p_256x32 (
  input  logic        test_mode,

  input  logic        a_clk,
  input  logic        a_select,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [3:0]  a_byte_enable,
  output logic [31:0] a_read_data,

  input  logic        b_clk,
  input  logic        b_select,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [3:0]  b_byte_enable,
  output logic [31:0] b_read_data
);

  logic        a_enable;
  logic        b_enable;
  logic [31:0] a_bit_mask;
  logic [31:0] b_bit_mask;

  // Hold the array off in test mode
  assign a_enable = a_select & ~test_mode;
  assign b_enable = b_select & ~test_mode;

  // Expand byte enables to bit masks
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      a_bit_mask[i] = a_byte_enable[i / 8];
      b_bit_mask[i] = b_byte_enable[i / 8];
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (b_clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (b_bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
