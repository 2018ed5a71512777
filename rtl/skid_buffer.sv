// Two-entry skid buffer

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             wake,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             push;
  logic             main_free;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign push = in_valid & in_ready;
  assign main_free = ~out_valid | out_ready;
  assign skid_valid_next = ~main_free & (skid_valid | push);

  // Refill the output register, skid entry first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else if (clear) begin
      out_valid <= 1'b0;
    end else if (main_free) begin
      out_valid <= skid_valid | push;
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Catch a word the output register cannot take
  // The data registers load without looking at in_valid, to keep the input pin off their enables.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_valid <= skid_valid_next & ~clear;
      if (~skid_valid) begin
        skid_data <= in_data;
      end
    end
  end

  // Register ready for the next cycle
  // Ready rises only while the source holds valid (wake), so that a unit whose clock gate
  // follows its inputs is clocked on every edge where a transfer can take place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~skid_valid_next & wake;
    end
  end

endmodule
