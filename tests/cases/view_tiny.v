// ----------------------------------------------------------------------------
// view_tiny.v : one register under rcp's name and ports
// ----------------------------------------------------------------------------
module rcp (clk_core, rx_valid, rpt_valid);
  input  clk_core;
  input  rx_valid;
  output rpt_valid;
  sg13g2_dfrbpq_1 u_reg (.Q(rpt_valid), .D(rx_valid), .RESET_B(1'b1), .CLK(clk_core));
endmodule
