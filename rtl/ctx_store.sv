// Context store

module ctx_store
  import masbaton_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  target_request_t  bank_request [2],
  output target_response_t bank_response [2]
);

  logic        unit_clk;
  logic [1:0]  read_pending;
  logic [1:0]  response_valid;
  logic [1:0]  has_work;
  logic [63:0] read_data [2];

  // Gate the unit clock
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (|has_work),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Drive the arrays straight from the request registers
  sram_1p_256x64 u_bank0 (
    .clk         (unit_clk),
    .test_mode   (test_mode),
    .select      (bank_request[0].valid),
    .write       (bank_request[0].write),
    .address     (bank_request[0].address[7:0]),
    .write_data  (bank_request[0].write_data),
    .byte_enable (bank_request[0].byte_enable),
    .read_data   (read_data[0])
  );

  sram_1p_256x64 u_bank1 (
    .clk         (unit_clk),
    .test_mode   (test_mode),
    .select      (bank_request[1].valid),
    .write       (bank_request[1].write),
    .address     (bank_request[1].address[7:0]),
    .write_data  (bank_request[1].write_data),
    .byte_enable (bank_request[1].byte_enable),
    .read_data   (read_data[1])
  );

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [INITIATOR_BITS-1:0] read_initiator;
    logic [INITIATOR_BITS-1:0] response_initiator;
    logic [63:0]               response_data;

    assign has_work[b] = bank_request[b].valid | read_pending[b] | response_valid[b];

    // Track the read through the array
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pending[b] <= 1'b0;
        response_valid[b] <= 1'b0;
      end else begin
        read_pending[b] <= bank_request[b].valid & ~bank_request[b].write;
        response_valid[b] <= read_pending[b];
      end
    end

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_initiator <= '0;
      end else if (bank_request[b].valid && !bank_request[b].write) begin
        read_initiator <= bank_request[b].initiator;
      end
    end

    // Capture DOUT with nothing in front of the register but its enable
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        response_initiator <= '0;
        response_data <= '0;
      end else if (read_pending[b]) begin
        response_initiator <= read_initiator;
        response_data <= read_data[b];
      end
    end

    assign bank_response[b] = '{
      valid:     response_valid[b],
      initiator: response_initiator,
      read_data: response_data
    };
  end

endmodule
