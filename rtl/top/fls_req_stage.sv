// One register stage on the switch request of a far port, beside the switch.
module fls_req_stage
  import fls_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [VN_W-1:0]   in_vn,
  input  logic [NODE_W-1:0] in_dst,
  output logic              out_valid,
  output logic [VN_W-1:0]   out_vn,
  output logic [NODE_W-1:0] out_dst
);

  logic valid_q;
  logic [VN_W-1:0] vn_q;
  logic [NODE_W-1:0] dst_q;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  // REQUEST
  // Read only with valid.
  always_ff @(posedge clk) begin
    vn_q <= in_vn;
    dst_q <= in_dst;
  end

  assign out_valid = valid_q;
  assign out_vn = vn_q;
  assign out_dst = dst_q;

endmodule
