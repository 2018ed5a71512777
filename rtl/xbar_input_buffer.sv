// Crossbar input buffer

module xbar_input_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push_valid,
  output logic             push_ready,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             second_valid;
  logic [WIDTH-1:0] second_data;
  logic             push;

  assign push_ready = ~second_valid;
  assign push = push_valid & ~second_valid;

  // Keep the head in a fixed register so that its decode feeds arbitration directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid | (head_valid & ~pop) | push;
      second_valid <= ~pop & (second_valid | (head_valid & push));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data <= '0;
    end else if (second_valid && pop) begin
      head_data <= second_data;
    end else if (push && (!head_valid || pop)) begin
      head_data <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_data <= '0;
    end else if (push && head_valid && !pop) begin
      second_data <= push_data;
    end
  end

endmodule
