// AHB-Lite slave and bridge

module ahb_slave
  import masbaton_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        bridge_request,
  output logic        bridge_write,
  output logic [15:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge,
  input  logic        bridge_error,
  input  logic [31:0] bridge_read_data
);

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_START,
    AHB_WAIT,
    AHB_ERROR_FIRST,
    AHB_ERROR_LAST
  } ahb_state_t;

  ahb_state_t state;
  logic       gclk;
  logic       core_reset_n;
  logic       core_up;
  logic       core_down;
  logic       acknowledge_sync;
  logic       acknowledge_seen;
  logic       accept;
  logic       misaligned;
  logic       status_access;
  logic       raise;

  // Synchronize the core reset
  // It reaches this side only as data, so that no flop here is cleared off an hclk edge. The
  // synchronizer below catches even the shortest core reset, because the first one holds it
  // low over at least one hclk edge. hresetn is used as it comes, because the fabric already
  // releases it on an hclk edge.
  reset_sync u_core_reset (
    .clk         (hclk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n)
  );

  // Track the core reset state
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_state_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (core_reset_n),
    .sync_out (core_up)
  );

  assign core_down = ~core_up;

  // Synchronize the acknowledge
  // It comes out of reset high, so that after hresetn a request is raised only once the core
  // side has dropped the acknowledge of the transfer that the reset cut short.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (bridge_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Gate the clock
  // hsel opens the gate directly, because an address phase must be sampled on the edge it is offered.
  clock_gate u_gate (
    .clk         (hclk),
    .enable      (hsel | (state != AHB_IDLE) | bridge_request | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  // Decode the address phase
  assign accept = hsel & hready & htrans[1];
  assign misaligned = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign status_access = haddr == GLOBAL_AHB_STATUS;

  // Sequence each transfer
  always_ff @(posedge gclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= AHB_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
    end else begin
      case (state)
        AHB_IDLE, AHB_ERROR_LAST: begin
          hresp <= 1'b0;
          hreadyout <= 1'b1;
          state <= AHB_IDLE;
          if (accept & (misaligned | (core_down & ~status_access))) begin
            state <= AHB_ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (accept & status_access) begin
            if (~hwrite) begin
              hrdata <= {31'd0, core_down};
            end
          end else if (accept) begin
            state <= AHB_START;
            hreadyout <= 1'b0;
          end
        end

        AHB_START: begin
          if (core_down) begin
            state <= AHB_ERROR_FIRST;
            hresp <= 1'b1;
          end else if (~acknowledge_seen) begin
            state <= AHB_WAIT;
          end
        end

        AHB_WAIT: begin
          if (acknowledge_seen) begin
            if (~bridge_write) begin
              hrdata <= bridge_read_data;
            end
            if (bridge_error) begin
              state <= AHB_ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= AHB_IDLE;
              hreadyout <= 1'b1;
            end
          end else if (core_down) begin
            state <= AHB_ERROR_FIRST;
            hresp <= 1'b1;
          end
        end

        // End an error response
        default: begin
          state <= AHB_ERROR_LAST;
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Hold the access for the core side
  // These registers have no reset, so that hresetn never changes them while the core side
  // may be sampling them.
  always_ff @(posedge gclk) begin
    if ((state == AHB_IDLE || state == AHB_ERROR_LAST) && accept && !misaligned && !core_down && !status_access) begin
      bridge_write <= hwrite;
      bridge_address <= haddr;
    end
    if (state == AHB_START) begin
      bridge_write_data <= hwdata;
    end
  end

  // Raise the four-phase request
  // The request is raised once per transfer and cleared by the acknowledge or by a core reset.
  // The core side comes out of reset waiting for the request to fall, so it cannot replay it.
  assign raise = (state == AHB_START) & ~core_down & ~acknowledge_seen;

  always_ff @(posedge gclk or negedge hresetn) begin
    if (!hresetn) begin
      bridge_request <= 1'b0;
    end else begin
      bridge_request <= raise | (bridge_request & ~acknowledge_sync & ~core_down);
    end
  end

  // Register the acknowledge for the transfer sequence
  always_ff @(posedge gclk or negedge hresetn) begin
    if (!hresetn) begin
      acknowledge_seen <= 1'b1;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

endmodule
