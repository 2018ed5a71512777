// Activity window dump

`timescale 1ns / 1ps

module power_window;

  string file;
  real start_ns;
  real length_ns;

  // Dump the block's own nets over the window that the plusargs give
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_start_ns=%f", start_ns) || !$value$plusargs("power_length_ns=%f", length_ns)) begin
        $display("POWER ERROR power_start_ns and power_length_ns are required");
        $finish;
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(1, masbaton_seq_tb.dut);
      $display("POWER window opens at %0.1f ns", $realtime);
      #(length_ns);
      $dumpflush;
      $dumpoff;
      $display("POWER window closes at %0.1f ns", $realtime);
    end
  end

endmodule
