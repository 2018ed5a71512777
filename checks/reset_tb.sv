// Four-state reset testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam real LINK_PERIOD = 13.333;
  localparam real HOST_PERIOD = 10.0;
  localparam int  PORTS = 11;

  logic core_clk = 1'b0;
  logic link_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic link_rst_n = 1'b1;
  logic hresetn = 1'b1;

  logic         cmd_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [7:0]   rx_ready;
  logic [7:0]   tx_valid;
  logic [7:0]   tx_last;
  logic [255:0] tx_data;
  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [7:0]   scan_out;

  // Per port: samples, unknown samples, samples where known is required, and misses among those
  string names [PORTS] = '{"cmd_ready", "cpl_valid", "rx_ready", "tx_valid", "tx_last", "hreadyout", "hresp",
                           "scan_out", "cpl_data", "tx_data", "hrdata"};
  int samples [PORTS];
  int unknown [PORTS];
  int required [PORTS];
  int missed [PORTS];
  realtime first_unknown [PORTS];
  logic hrdata_due = 1'b0;
  logic checking = 1'b0;

  // Start the clocks at their own phases
  initial #0.4 forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #1.3 forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  initial #2.1 forever #(HOST_PERIOD / 2) hclk = ~hclk;

  // The single slave's own ready closes the AHB loop
  assign hready = hreadyout === 1'b1;

  masbaton_seq dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .link_clk   (link_clk),
    .link_rst_n (link_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b1),
    .cpl_data   (cpl_data),
    .rx_valid   (8'd0),
    .rx_ready   (rx_ready),
    .rx_last    (8'd0),
    .rx_data    (256'd0),
    .tx_valid   (tx_valid),
    .tx_ready   (8'hff),
    .tx_last    (tx_last),
    .tx_data    (tx_data),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (1'b0),
    .hsize      (3'd2),
    .hburst     (3'd0),
    .hprot      (4'd3),
    .hwdata     (32'd0),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // Count one sample of a port
  task automatic count(int port, logic known, logic due);
    samples[port]++;
    if (!known) begin
      if (unknown[port] == 0) begin
        first_unknown[port] = $realtime;
      end
      unknown[port]++;
    end
    if (due) begin
      required[port]++;
      if (!known) begin
        missed[port]++;
      end
    end
  endtask

  // Sample each output on the falling edge of its own clock, and all of them at once after reset
  task automatic sample_core();
    count(0, !$isunknown(cmd_ready), 1'b1);
    count(1, !$isunknown(cpl_valid), 1'b1);
    count(7, !$isunknown(scan_out), 1'b1);
    count(8, !$isunknown(cpl_data), cpl_valid === 1'b1);
  endtask

  task automatic sample_link();
    count(2, !$isunknown(rx_ready), 1'b1);
    count(3, !$isunknown(tx_valid), 1'b1);
    count(4, !$isunknown(tx_last), 1'b1);
    for (int lane = 0; lane < 8; lane++) begin
      count(9, !$isunknown(tx_data[32 * lane +: 32]), tx_valid[lane] === 1'b1);
    end
  endtask

  task automatic sample_host();
    count(5, !$isunknown(hreadyout), 1'b1);
    count(6, !$isunknown(hresp), 1'b1);
    count(10, !$isunknown(hrdata), 1'b0);
  endtask

  always @(negedge core_clk) if (checking) sample_core();
  always @(negedge link_clk) if (checking) sample_link();
  always @(negedge hclk) if (checking) sample_host();

  // Require hrdata known on the edge that ends a read's data phase
  always @(posedge hclk) begin
    if (checking && hrdata_due && hreadyout === 1'b1) begin
      count(10, !$isunknown(hrdata), 1'b1);
      $display("RESET %0.1f ns: read data %h, response %b", $realtime, hrdata, hresp);
      hrdata_due <= 1'b0;
    end
  end

  // Read one AHB word, waiting at most 200 hclk cycles for each phase
  task automatic ahb_read(logic [15:0] address);
    @(posedge hclk);
    #0.5;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) break;
    end
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hrdata_due = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 200 && hrdata_due; wait_cycles++) begin
      @(posedge hclk);
      #0.1;
    end
    if (hrdata_due) begin
      $display("RESET %0.1f ns: read of %h got no data phase end", $realtime, address);
      hrdata_due = 1'b0;
    end
  endtask

  initial begin
    // Assert every reset before the first clock edge, with the clocks then running in reset
    #0.5;
    $display("RESET %0.1f ns: asserting core_rst_n, link_rst_n and hresetn", $realtime);
    core_rst_n = 1'b0;
    link_rst_n = 1'b0;
    hresetn = 1'b0;
    #1.0;
    checking = 1'b1;
    sample_core();
    sample_link();
    sample_host();

    // Hold reset for 16 link cycles, then release the core and link resets between edges
    #213.3;
    $display("RESET %0.1f ns: releasing core_rst_n and link_rst_n", $realtime);
    core_rst_n = 1'b1;
    link_rst_n = 1'b1;

    // Release hresetn just after an hclk edge, as the fabric does
    @(posedge hclk);
    #0.5;
    $display("RESET %0.1f ns: releasing hresetn", $realtime);
    hresetn = 1'b1;

    // Run some tens of cycles of every clock, then read two AHB registers
    repeat (40) @(posedge hclk);
    ahb_read(16'hfffc);
    ahb_read(16'h8000);
    repeat (30) @(posedge link_clk);
    checking = 1'b0;

    // Report each port
    $display("RESET %0.1f ns: done", $realtime);
    for (int port = 0; port < PORTS; port++) begin
      $display("RESET PORT %s samples=%0d unknown=%0d required=%0d missed=%0d first_unknown_ns=%0.1f",
               names[port], samples[port], unknown[port], required[port], missed[port],
               unknown[port] ? first_unknown[port] : -1.0);
    end
    $finish;
  end

endmodule
