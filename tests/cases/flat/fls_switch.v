module fls_switch (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire q_n;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R i0 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(n2), .QN(q_n));
  INVx1_ASAP7_75t_R i1 (.A(q_n), .Y(q));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
