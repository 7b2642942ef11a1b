// Behavioural model of the 64x64 register file macro, one write and one read port.
// The pins are the macro's own, so their widths are written out as the LEF gives them.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory_q [64];

  // WRITE PORT
  always_ff @(posedge wclk)
    if (wen_in)
      for (int b = 0; b < 64; b++)
        if (wmask_in[b])
          memory_q[waddr_in][b] <= wdata_in[b];

  // READ PORT
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory_q[raddr_in];

endmodule
