// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic         clock = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         cmd_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [7:0]   rx_ready;
  logic [7:0]   tx_valid;
  logic [7:0]   tx_last;
  logic [255:0] tx_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;

  int cycles;
  int pattern_bits;
  string pattern_file;
  logic pattern [CHAINS][];

  // Shift every domain at 25 MHz from one clock, since no chain crosses domains
  always #(PERIOD / 2) clock = ~clock;

  masbaton_seq dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .link_clk   (clock),
    .link_rst_n (1'b1),
    .hclk       (clock),
    .hresetn    (1'b1),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (64'd0),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (1'b0),
    .cpl_data   (cpl_data),
    .rx_valid   (8'd0),
    .rx_ready   (rx_ready),
    .rx_last    (8'd0),
    .rx_data    (256'd0),
    .tx_valid   (tx_valid),
    .tx_ready   (8'd0),
    .tx_last    (tx_last),
    .tx_data    (tx_data),
    .hsel       (1'b0),
    .haddr      (16'd0),
    .htrans     (2'd0),
    .hwrite     (1'b0),
    .hsize      (3'd0),
    .hburst     (3'd0),
    .hprot      (4'd0),
    .hwdata     (32'd0),
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Read one pattern line per chain, as a string of 0 and 1
  task automatic read_patterns();
    int handle;
    string line;
    handle = $fopen(pattern_file, "r");
    if (handle == 0) begin
      $display("SCAN ERROR cannot open %s", pattern_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fgets(line, handle) == 0) begin
        $display("SCAN ERROR %s has no line for chain %0d", pattern_file, chain);
        $finish;
      end
      pattern[chain] = new[pattern_bits];
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        pattern[chain][bit_index] = line[bit_index] == "1";
      end
    end
    $fclose(handle);
  endtask

  // Drive the next bit on each falling edge, after sampling scan_out
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern_bits=%d", pattern_bits)
        || !$value$plusargs("patterns=%s", pattern_file)) begin
      $display("SCAN ERROR plusargs cycles, pattern_bits and patterns are required");
      $finish;
    end
    read_patterns();
    $display("SCAN START %0d cycles of %0.1f ns, %0d pattern bits", cycles, PERIOD, pattern_bits);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      $display("SCAN %0d %b", cycle, scan_out);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) begin
        $display("SCAN PROGRESS cycle %0d", cycle);
      end
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
