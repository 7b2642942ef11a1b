module fls_top (fab_clk, scan_clk, test_mode, scan_en, fab_rst_n, scan_in, scan_out,
  phy0_rx_flit, phy0_rx_valid, phy0_tx_flit, phy0_tx_valid,
  lcl_in_flit, lcl_in_valid, lcl_out_crd, lcl_peer_rdy, lcl_out_flit, lcl_out_valid, lcl_in_crd, lcl_rdy,
  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
  ahb_hrdata, ahb_hreadyout, ahb_hresp);
  input fab_clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input fab_rst_n;
  input scan_in;
  output scan_out;
  input phy0_rx_flit;
  input phy0_rx_valid;
  output phy0_tx_flit;
  output phy0_tx_valid;
  input lcl_in_flit;
  input lcl_in_valid;
  input lcl_out_crd;
  input lcl_peer_rdy;
  output lcl_out_flit;
  output lcl_out_valid;
  output lcl_in_crd;
  output lcl_rdy;
  input ahb_hsel;
  input ahb_haddr;
  input ahb_htrans;
  input ahb_hwrite;
  input ahb_hsize;
  input ahb_hwdata;
  input ahb_hready;
  output ahb_hrdata;
  output ahb_hreadyout;
  output ahb_hresp;
  wire test_mode_n;
  wire scan_pick;
  wire clk;
  wire rx_q;
  wire port0_q;
  wire port1_q;
  wire port2_q;
  wire port3_q;
  wire switch_q;

  // CLOCK MUX
  INVx1_ASAP7_75t_R mux_inv (.A(test_mode), .Y(test_mode_n));
  AND2x2_ASAP7_75t_R mux_and (.A(scan_clk), .B(test_mode), .Y(scan_pick));
  AO21x2_ASAP7_75t_R mux_or (.A1(fab_clk), .A2(test_mode_n), .B(scan_pick), .Y(clk));

  // PARTITIONS IN A CHAIN
  DFFHQNx1_ASAP7_75t_R rx_reg (.CLK(clk), .D(phy0_rx_flit), .QN(rx_q));
  fls_port u_port0 (.clk(clk), .d(rx_q), .q(port0_q));
  fls_port u_port1 (.clk(clk), .d(port0_q), .q(port1_q));
  fls_port u_port2 (.clk(clk), .d(port1_q), .q(port2_q));
  fls_port u_port3 (.clk(clk), .d(port2_q), .q(port3_q));
  fls_switch u_switch (.clk(clk), .d(port3_q), .q(switch_q));
  DFFHQNx1_ASAP7_75t_R tx_reg (.CLK(clk), .D(switch_q), .QN(phy0_tx_flit));
  TAPCELL_ASAP7_75t_R tap0 ();
endmodule
