// Root clock, reset synchronizer and reset distribution.
module fls_clkrst
  import fls_pkg::*;
(
  input  logic                fab_clk,
  input  logic                fab_rst_n,
  input  logic                scan_clk,
  input  logic                test_mode,
  output logic                clk,
  output logic [N_FABRIC-1:0] rst_port_n,    // u_port0 to u_port3
  output logic                rst_switch_n,
  output logic                rst_top_n,     // top's own logic
  output logic                rst_done       // ahb_hreadyout and lcl_rdy
);

  logic sync_clear_n;
  logic sync_rst_n;
  logic release_n;
  logic [N_FABRIC-1:0] rst_port_n_q;
  logic rst_switch_n_q;
  logic rst_top_n_q;
  logic rst_done_q;

  // CLOCK
  fls_clkmux u_clkmux (
    .fab_clk   (fab_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  // SYNCHRONIZER
  // Test mode holds the synchronizer out of clear, so the reset pin
  // cannot disturb scan and the reset tree stays released.
  assign sync_clear_n = fab_rst_n | test_mode;

  fls_sync u_sync (
    .clk     (clk),
    .clear_n (sync_clear_n),
    .d       (1'b1),
    .q       (sync_rst_n)
  );

  assign release_n = sync_rst_n | test_mode;

  // DISTRIBUTION
  // One register a branch, each kept: synthesis had merged the seven copies,
  // which share their input, into one flop driving every branch (top sign-off
  // run 1: ahb_hreadyout -37.9 ps from it; its rtl check left the copies
  // without partners).
  for (genvar p = 0; p < N_FABRIC; p++) begin : g_port
    (* keep *) always_ff @(posedge clk) rst_port_n_q[p] <= release_n;
  end
  (* keep *) always_ff @(posedge clk) rst_switch_n_q <= release_n;
  (* keep *) always_ff @(posedge clk) rst_top_n_q <= release_n;
  (* keep *) always_ff @(posedge clk) rst_done_q <= release_n;

  assign rst_port_n = rst_port_n_q;
  assign rst_switch_n = rst_switch_n_q;
  assign rst_top_n = rst_top_n_q;
  assign rst_done = rst_done_q;

endmodule
