// ----------------------------------------------------------------------------
// rcp_clock_gate.sv : clock gate cell wrapper
// ----------------------------------------------------------------------------

module rcp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  sg13g2_slgcp_1 u_cg (
    .GATE (enable),
    .SCE  (scan_en),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
