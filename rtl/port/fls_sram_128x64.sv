// One 128x64 single-port replay SRAM macro.
module fls_sram_128x64
  import fls_pkg::*;
(
  input  logic                         clk,
  input  logic                         ce,
  input  logic                         we,
  input  logic [$clog2(RPL_DEPTH)-1:0] addr,
  input  logic [SRAM_W-1:0]            wdata,
  output logic [SRAM_W-1:0]            rdata
);

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
