// Core flop cleared by the link reset
module reset_domains_foreign(core_clk, core_rst_n, link_clk, link_rst_n, scan_en, test_mode, data_in, data_out);
  input core_clk;
  input core_rst_n;
  input link_clk;
  input link_rst_n;
  input scan_en;
  input test_mode;
  input data_in;
  output data_out;
  wire early_reset_n;
  wire early;
  wire early_n;
  wire late;

  // Test mode selects the core reset, functional mode the link reset
  sg13g2_mux2_1 early_reset_mux (
    .A0(link_rst_n),
    .A1(core_rst_n),
    .S(test_mode),
    .X(early_reset_n)
  );
  sg13g2_dfrbpq_1 early_stage (
    .CLK(core_clk),
    .D(data_in),
    .RESET_B(early_reset_n),
    .Q(early)
  );
  sg13g2_inv_1 early_inverter (
    .A(early),
    .Y(early_n)
  );
  sg13g2_dfrbpq_1 late_stage (
    .CLK(core_clk),
    .D(early_n),
    .RESET_B(core_rst_n),
    .Q(late)
  );
  sg13g2_buf_1 data_out_buffer (
    .A(late),
    .X(data_out)
  );
endmodule
