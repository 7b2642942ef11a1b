// Behavioural model of the 64x64 register file macro, one write and one read port.
module fakeregfile_64x64 (
  output logic [fls_pkg::SRAM_W-1:0]     rdata_out,
  input  logic [fls_pkg::SRAM_W-1:0]     wdata_in,
  input  logic [fls_pkg::RXB_ADDR_W-1:0] raddr_in,
  input  logic [fls_pkg::RXB_ADDR_W-1:0] waddr_in,
  input  logic [fls_pkg::SRAM_W-1:0]     wmask_in,
  input  logic                           wen_in,
  input  logic                           ren_in,
  input  logic                           wclk,
  input  logic                           rclk
);

  logic [fls_pkg::SRAM_W-1:0] memory_q [fls_pkg::RXB_DEPTH];

  // WRITE PORT
  always_ff @(posedge wclk)
    if (wen_in)
      for (int b = 0; b < fls_pkg::SRAM_W; b++)
        if (wmask_in[b])
          memory_q[waddr_in][b] <= wdata_in[b];

  // READ PORT
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory_q[raddr_in];

endmodule
