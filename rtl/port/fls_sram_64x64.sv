// Receive buffer slice on one 64x64 register file macro.
module fls_sram_64x64
  import fls_pkg::*;
(
  input  logic                  clk,
  input  logic                  wen,
  input  logic [RXB_ADDR_W-1:0] waddr,
  input  logic [SRAM_W-1:0]     wdata,
  input  logic                  ren,
  input  logic [RXB_ADDR_W-1:0] raddr,
  output logic [SRAM_W-1:0]     rdata
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .wdata_in  (wdata),
    .raddr_in  (raddr),
    .waddr_in  (waddr),
    .wmask_in  ({SRAM_W{1'b1}}),
    .wen_in    (wen),
    .ren_in    (ren),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
