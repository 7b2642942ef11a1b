// One scan chain of three flops on two clock leaves, stitched fa, fb, fc.
// fc's QN reaches the scan output through place_buf, which also drives a
// functional load (func_inv), and then through the port buffer out_buf.
// Taken leaf by leaf, the chain becomes fa, fc, fb; place_buf and func_inv
// must stay on fc.
module chain_case (clk_a, clk_b, d, se, scan_in, scan_out, func_out);
  input clk_a;
  input clk_b;
  input d;
  input se;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output func_out;
  wire qa, qb, qc, nbuf;
  SDFHx1_ASAP7_75t_L fa (.CLK(clk_a), .D(d), .SE(se), .SI(scan_in[0]), .QN(qa));
  SDFHx1_ASAP7_75t_L fb (.CLK(clk_b), .D(qa), .SE(se), .SI(qa), .QN(qb));
  SDFHx1_ASAP7_75t_L fc (.CLK(clk_a), .D(qb), .SE(se), .SI(qb), .QN(qc));
  BUFx2_ASAP7_75t_L place_buf (.A(qc), .Y(nbuf));
  INVx1_ASAP7_75t_L func_inv (.A(nbuf), .Y(func_out));
  BUFx2_ASAP7_75t_L out_buf (.A(nbuf), .Y(scan_out[0]));
endmodule
