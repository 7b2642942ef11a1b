// Root clock select between the fabric clock and the scan clock.
module fls_clkmux (
  input  logic fab_clk,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk
);

  // The two clocks never run together, so a plain mux is enough.
  assign clk = test_mode ? scan_clk : fab_clk;

endmodule
