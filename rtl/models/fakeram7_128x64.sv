// Behavioural model of the kit's 128x64 single-port SRAM macro.
module fakeram7_128x64
  import fls_pkg::*;
(
  output logic [SRAM_W-1:0]            rd_out,
  input  logic [$clog2(RPL_DEPTH)-1:0] addr_in,
  input  logic                         we_in,
  input  logic [SRAM_W-1:0]            wd_in,
  input  logic                         clk,
  input  logic                         ce_in
);

  logic [SRAM_W-1:0] mem [RPL_DEPTH];

  // One access a cycle, read data held until the next read
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
