// Latch-based clock gate with a scan test enable.
module ifp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
