// One register stage on a fabric flit bus between partitions.
module fls_repeater
  import fls_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  // The overlay is zero off a link, so it is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0] in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              in_valid,
  output logic [FLIT_W-1:0] out_flit,
  output logic              out_valid
);

  logic flit_clk;
  logic [OVERLAY_LO-1:0] flit_q;
  logic valid_q;

  // FLIT
  fls_clkgate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit_q <= in_flit[OVERLAY_LO-1:0];
  end

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  assign out_flit = {{(FLIT_W - OVERLAY_LO){1'b0}}, flit_q};
  assign out_valid = valid_q;

endmodule
