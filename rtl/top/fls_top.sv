// Top level of the fabric link and switch layer.
module fls_top
  import fls_pkg::*;
(
  input  logic                  fab_clk,
  input  logic                  fab_rst_n,
  input  logic                  scan_clk,
  input  logic                  scan_en,
  input  logic                  test_mode,
  // The top's own chains are stitched by the flow.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_ALL-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_ALL-1:0]   scan_out,
  input  logic [LINK_W-1:0]     phy0_rx_flit,
  input  logic                  phy0_rx_valid,
  output logic [LINK_W-1:0]     phy0_tx_flit,
  output logic                  phy0_tx_valid,
  input  logic [LINK_W-1:0]     phy1_rx_flit,
  input  logic                  phy1_rx_valid,
  output logic [LINK_W-1:0]     phy1_tx_flit,
  output logic                  phy1_tx_valid,
  input  logic [LINK_W-1:0]     phy2_rx_flit,
  input  logic                  phy2_rx_valid,
  output logic [LINK_W-1:0]     phy2_tx_flit,
  output logic                  phy2_tx_valid,
  input  logic [LINK_W-1:0]     phy3_rx_flit,
  input  logic                  phy3_rx_valid,
  output logic [LINK_W-1:0]     phy3_tx_flit,
  output logic                  phy3_tx_valid,
  input  logic [FLIT_W-1:0]     lcl_in_flit,
  input  logic                  lcl_in_valid,
  output logic [N_VN-1:0]       lcl_in_crd,
  output logic [FLIT_W-1:0]     lcl_out_flit,
  output logic                  lcl_out_valid,
  input  logic [N_VN-1:0]       lcl_out_crd,
  output logic                  lcl_rdy,
  input  logic                  lcl_peer_rdy,
  input  logic                  ahb_hsel,
  input  logic [AHB_ADDR_W-1:0] ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [AHB_DATA_W-1:0] ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [AHB_DATA_W-1:0] ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp
);

  localparam int SCAN_SWITCH_LO = N_FABRIC * SCAN_PORT;
  localparam int SCAN_TOP_LO = SCAN_SWITCH_LO + SCAN_SWITCH;

  logic clk;
  logic [N_FABRIC-1:0] rst_port_n;
  logic rst_switch_n;
  logic rst_top_n;
  logic rst_done;

  // Port side of the links between the ports and the switch
  logic [N_FABRIC-1:0] port_req_valid;
  logic [N_FABRIC-1:0][VN_W-1:0] port_req_vn;
  logic [N_FABRIC-1:0][NODE_W-1:0] port_req_dst;
  logic [N_FABRIC-1:0] port_grant_valid;
  logic [N_FABRIC-1:0][VN_W-1:0] port_grant_vn;
  logic [N_FABRIC-1:0][FLIT_W-1:0] port_out_flit;
  logic [N_FABRIC-1:0] port_out_valid;
  logic [N_FABRIC-1:0][FLIT_W-1:0] port_in_flit;
  logic [N_FABRIC-1:0] port_in_valid;
  logic [N_FABRIC-1:0] port_hold;
  logic [N_FABRIC-1:0] port_up;
  logic [N_FABRIC-1:0][N_VN*CRD_W-1:0] port_crd_inc;

  // Switch side of the same links, after the repeaters of ports 0 and 3
  logic [N_FABRIC-1:0] switch_req_valid;
  logic [N_FABRIC-1:0][VN_W-1:0] switch_req_vn;
  logic [N_FABRIC-1:0][NODE_W-1:0] switch_req_dst;
  logic [N_FABRIC-1:0][FLIT_W-1:0] switch_in_flit;
  logic [N_FABRIC-1:0] switch_in_valid;
  logic [N_FABRIC-1:0][FLIT_W-1:0] switch_out_flit;
  logic [N_FABRIC-1:0] switch_out_valid;
  logic [N_FABRIC-1:0] switch_discard;

  // Local adapter
  logic local_req_valid;
  logic [VN_W-1:0] local_req_vn;
  logic [NODE_W-1:0] local_req_dst;
  logic local_grant_valid;
  logic [VN_W-1:0] local_grant_vn;
  logic [FLIT_W-1:0] local_in_flit;
  logic local_in_valid;
  logic [FLIT_W-1:0] local_out_flit;
  logic local_out_valid;
  logic local_up;
  logic [N_VN*CRD_W-1:0] local_crd_inc;
  logic local_discard;
  logic local_drop;

  // Configuration and events
  logic [NODE_W-1:0] cfg_node_id;
  logic [N_NODE*OUT_W-1:0] cfg_route;
  logic [NODE_W-1:0] switch_node_id;
  logic [N_NODE*OUT_W-1:0] switch_route;
  logic [N_FABRIC-1:0] cfg_enable;
  logic [COUNT_W-1:0] cfg_retry_timeout;
  logic [3:0] cfg_n_reinit;
  logic [N_FABRIC-1:0] cfg_err_inject;
  logic [N_FABRIC*2-1:0] ev_link_state;
  logic [N_FABRIC-1:0] ev_crc_err;
  logic [N_FABRIC-1:0] ev_seq_err;
  logic [N_FABRIC-1:0] ev_nack;
  logic [N_FABRIC-1:0] ev_timeout;
  logic [N_FABRIC-1:0] ev_replay;
  logic [N_FABRIC-1:0] ev_discard;

  // CLOCK AND RESET
  fls_clkrst u_clkrst (
    .fab_clk      (fab_clk),
    .fab_rst_n    (fab_rst_n),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .clk          (clk),
    .rst_port_n   (rst_port_n),
    .rst_switch_n (rst_switch_n),
    .rst_top_n    (rst_top_n),
    .rst_done     (rst_done)
  );

  // PORTS
  fls_port u_port0 (
    .clk               (clk),
    .rst_n             (rst_port_n[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[0 * SCAN_PORT +: SCAN_PORT]),
    .scan_out          (scan_out[0 * SCAN_PORT +: SCAN_PORT]),
    .phy_rx_flit       (phy0_rx_flit),
    .phy_rx_valid      (phy0_rx_valid),
    .phy_tx_flit       (phy0_tx_flit),
    .phy_tx_valid      (phy0_tx_valid),
    .sw_out_req_valid  (port_req_valid[0]),
    .sw_out_req_vn     (port_req_vn[0]),
    .sw_out_req_dst    (port_req_dst[0]),
    .sw_grant_valid    (port_grant_valid[0]),
    .sw_grant_vn       (port_grant_vn[0]),
    .sw_out_flit       (port_out_flit[0]),
    .sw_out_valid      (port_out_valid[0]),
    .sw_in_flit        (port_in_flit[0]),
    .sw_in_valid       (port_in_valid[0]),
    .sw_hold           (port_hold[0]),
    .sw_up             (port_up[0]),
    .sw_crd_inc        (port_crd_inc[0]),
    .cfg_enable        (cfg_enable[0]),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_n_reinit      (cfg_n_reinit),
    .cfg_err_inject    (cfg_err_inject[0]),
    .ev_link_state     (ev_link_state[2 * 0 +: 2]),
    .ev_crc_err        (ev_crc_err[0]),
    .ev_seq_err        (ev_seq_err[0]),
    .ev_nack           (ev_nack[0]),
    .ev_timeout        (ev_timeout[0]),
    .ev_replay         (ev_replay[0]),
    .ev_discard        (ev_discard[0])
  );

  fls_port u_port1 (
    .clk               (clk),
    .rst_n             (rst_port_n[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[1 * SCAN_PORT +: SCAN_PORT]),
    .scan_out          (scan_out[1 * SCAN_PORT +: SCAN_PORT]),
    .phy_rx_flit       (phy1_rx_flit),
    .phy_rx_valid      (phy1_rx_valid),
    .phy_tx_flit       (phy1_tx_flit),
    .phy_tx_valid      (phy1_tx_valid),
    .sw_out_req_valid  (port_req_valid[1]),
    .sw_out_req_vn     (port_req_vn[1]),
    .sw_out_req_dst    (port_req_dst[1]),
    .sw_grant_valid    (port_grant_valid[1]),
    .sw_grant_vn       (port_grant_vn[1]),
    .sw_out_flit       (port_out_flit[1]),
    .sw_out_valid      (port_out_valid[1]),
    .sw_in_flit        (port_in_flit[1]),
    .sw_in_valid       (port_in_valid[1]),
    .sw_hold           (port_hold[1]),
    .sw_up             (port_up[1]),
    .sw_crd_inc        (port_crd_inc[1]),
    .cfg_enable        (cfg_enable[1]),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_n_reinit      (cfg_n_reinit),
    .cfg_err_inject    (cfg_err_inject[1]),
    .ev_link_state     (ev_link_state[2 * 1 +: 2]),
    .ev_crc_err        (ev_crc_err[1]),
    .ev_seq_err        (ev_seq_err[1]),
    .ev_nack           (ev_nack[1]),
    .ev_timeout        (ev_timeout[1]),
    .ev_replay         (ev_replay[1]),
    .ev_discard        (ev_discard[1])
  );

  fls_port u_port2 (
    .clk               (clk),
    .rst_n             (rst_port_n[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2 * SCAN_PORT +: SCAN_PORT]),
    .scan_out          (scan_out[2 * SCAN_PORT +: SCAN_PORT]),
    .phy_rx_flit       (phy2_rx_flit),
    .phy_rx_valid      (phy2_rx_valid),
    .phy_tx_flit       (phy2_tx_flit),
    .phy_tx_valid      (phy2_tx_valid),
    .sw_out_req_valid  (port_req_valid[2]),
    .sw_out_req_vn     (port_req_vn[2]),
    .sw_out_req_dst    (port_req_dst[2]),
    .sw_grant_valid    (port_grant_valid[2]),
    .sw_grant_vn       (port_grant_vn[2]),
    .sw_out_flit       (port_out_flit[2]),
    .sw_out_valid      (port_out_valid[2]),
    .sw_in_flit        (port_in_flit[2]),
    .sw_in_valid       (port_in_valid[2]),
    .sw_hold           (port_hold[2]),
    .sw_up             (port_up[2]),
    .sw_crd_inc        (port_crd_inc[2]),
    .cfg_enable        (cfg_enable[2]),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_n_reinit      (cfg_n_reinit),
    .cfg_err_inject    (cfg_err_inject[2]),
    .ev_link_state     (ev_link_state[2 * 2 +: 2]),
    .ev_crc_err        (ev_crc_err[2]),
    .ev_seq_err        (ev_seq_err[2]),
    .ev_nack           (ev_nack[2]),
    .ev_timeout        (ev_timeout[2]),
    .ev_replay         (ev_replay[2]),
    .ev_discard        (ev_discard[2])
  );

  fls_port u_port3 (
    .clk               (clk),
    .rst_n             (rst_port_n[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3 * SCAN_PORT +: SCAN_PORT]),
    .scan_out          (scan_out[3 * SCAN_PORT +: SCAN_PORT]),
    .phy_rx_flit       (phy3_rx_flit),
    .phy_rx_valid      (phy3_rx_valid),
    .phy_tx_flit       (phy3_tx_flit),
    .phy_tx_valid      (phy3_tx_valid),
    .sw_out_req_valid  (port_req_valid[3]),
    .sw_out_req_vn     (port_req_vn[3]),
    .sw_out_req_dst    (port_req_dst[3]),
    .sw_grant_valid    (port_grant_valid[3]),
    .sw_grant_vn       (port_grant_vn[3]),
    .sw_out_flit       (port_out_flit[3]),
    .sw_out_valid      (port_out_valid[3]),
    .sw_in_flit        (port_in_flit[3]),
    .sw_in_valid       (port_in_valid[3]),
    .sw_hold           (port_hold[3]),
    .sw_up             (port_up[3]),
    .sw_crd_inc        (port_crd_inc[3]),
    .cfg_enable        (cfg_enable[3]),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_n_reinit      (cfg_n_reinit),
    .cfg_err_inject    (cfg_err_inject[3]),
    .ev_link_state     (ev_link_state[2 * 3 +: 2]),
    .ev_crc_err        (ev_crc_err[3]),
    .ev_seq_err        (ev_seq_err[3]),
    .ev_nack           (ev_nack[3]),
    .ev_timeout        (ev_timeout[3]),
    .ev_replay         (ev_replay[3]),
    .ev_discard        (ev_discard[3])
  );

  // REPEATERS
  // Ports 0 and 3 sit beyond ports 1 and 2, so their flit buses take one
  // register stage each way. Ports 1 and 2 are granted a cycle later instead.
  fls_repeater u_rep_in0 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .scan_en   (scan_en),
    .in_flit   (port_out_flit[0]),
    .in_valid  (port_out_valid[0]),
    .out_flit  (switch_in_flit[0]),
    .out_valid (switch_in_valid[0])
  );

  fls_repeater u_rep_out0 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .scan_en   (scan_en),
    .in_flit   (switch_out_flit[0]),
    .in_valid  (switch_out_valid[0]),
    .out_flit  (port_in_flit[0]),
    .out_valid (port_in_valid[0])
  );

  fls_repeater u_rep_in3 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .scan_en   (scan_en),
    .in_flit   (port_out_flit[3]),
    .in_valid  (port_out_valid[3]),
    .out_flit  (switch_in_flit[3]),
    .out_valid (switch_in_valid[3])
  );

  fls_repeater u_rep_out3 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .scan_en   (scan_en),
    .in_flit   (switch_out_flit[3]),
    .in_valid  (switch_out_valid[3]),
    .out_flit  (port_in_flit[3]),
    .out_valid (port_in_valid[3])
  );

  // REQUEST AND CONFIGURATION STAGES
  // The switch's route lookup sits between its request pins and its mirror
  // registers, so a request must reach its pin about 250 ps after the clock.
  // The requests of ports 0 and 3, which cross port 1 or 2, and the route
  // table from u_regs in the east reserve, take one register stage beside the
  // switch (top route run 5: -174.4 ps flat from u_port0, -156.8 ps at
  // cfg_route).
  fls_req_stage u_req_stage0 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .in_valid  (port_req_valid[0]),
    .in_vn     (port_req_vn[0]),
    .in_dst    (port_req_dst[0]),
    .out_valid (switch_req_valid[0]),
    .out_vn    (switch_req_vn[0]),
    .out_dst   (switch_req_dst[0])
  );

  fls_req_stage u_req_stage3 (
    .clk       (clk),
    .rst_n     (rst_top_n),
    .in_valid  (port_req_valid[3]),
    .in_vn     (port_req_vn[3]),
    .in_dst    (port_req_dst[3]),
    .out_valid (switch_req_valid[3]),
    .out_vn    (switch_req_vn[3]),
    .out_dst   (switch_req_dst[3])
  );

  fls_cfg_stage u_cfg_stage (
    .clk         (clk),
    .in_node_id  (cfg_node_id),
    .in_route    (cfg_route),
    .out_node_id (switch_node_id),
    .out_route   (switch_route)
  );

  for (genvar p = 1; p < N_FABRIC - 1; p++) begin : g_direct
    assign switch_req_valid[p] = port_req_valid[p];
    assign switch_req_vn[p] = port_req_vn[p];
    assign switch_req_dst[p] = port_req_dst[p];
    assign switch_in_flit[p] = port_out_flit[p];
    assign switch_in_valid[p] = port_out_valid[p];
    assign port_in_flit[p] = switch_out_flit[p];
    assign port_in_valid[p] = switch_out_valid[p];
  end

  // SWITCH
  fls_switch u_switch (
    .clk             (clk),
    .rst_n           (rst_switch_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SCAN_SWITCH_LO +: SCAN_SWITCH]),
    .scan_out        (scan_out[SCAN_SWITCH_LO +: SCAN_SWITCH]),
    .cfg_node_id     (switch_node_id),
    .cfg_route       (switch_route),
    .in0_req_valid   (switch_req_valid[0]),
    .in0_req_vn      (switch_req_vn[0]),
    .in0_req_dst     (switch_req_dst[0]),
    .in0_grant_valid (port_grant_valid[0]),
    .in0_grant_vn    (port_grant_vn[0]),
    .in0_flit        (switch_in_flit[0]),
    .in0_valid       (switch_in_valid[0]),
    .in1_req_valid   (switch_req_valid[1]),
    .in1_req_vn      (switch_req_vn[1]),
    .in1_req_dst     (switch_req_dst[1]),
    .in1_grant_valid (port_grant_valid[1]),
    .in1_grant_vn    (port_grant_vn[1]),
    .in1_flit        (switch_in_flit[1]),
    .in1_valid       (switch_in_valid[1]),
    .in2_req_valid   (switch_req_valid[2]),
    .in2_req_vn      (switch_req_vn[2]),
    .in2_req_dst     (switch_req_dst[2]),
    .in2_grant_valid (port_grant_valid[2]),
    .in2_grant_vn    (port_grant_vn[2]),
    .in2_flit        (switch_in_flit[2]),
    .in2_valid       (switch_in_valid[2]),
    .in3_req_valid   (switch_req_valid[3]),
    .in3_req_vn      (switch_req_vn[3]),
    .in3_req_dst     (switch_req_dst[3]),
    .in3_grant_valid (port_grant_valid[3]),
    .in3_grant_vn    (port_grant_vn[3]),
    .in3_flit        (switch_in_flit[3]),
    .in3_valid       (switch_in_valid[3]),
    .in4_req_valid   (local_req_valid),
    .in4_req_vn      (local_req_vn),
    .in4_req_dst     (local_req_dst),
    .in4_grant_valid (local_grant_valid),
    .in4_grant_vn    (local_grant_vn),
    .in4_flit        (local_in_flit),
    .in4_valid       (local_in_valid),
    .out0_flit       (switch_out_flit[0]),
    .out0_valid      (switch_out_valid[0]),
    .out0_hold       (port_hold[0]),
    .out0_up         (port_up[0]),
    .out0_crd_inc    (port_crd_inc[0]),
    .out0_discard    (switch_discard[0]),
    .out1_flit       (switch_out_flit[1]),
    .out1_valid      (switch_out_valid[1]),
    .out1_hold       (port_hold[1]),
    .out1_up         (port_up[1]),
    .out1_crd_inc    (port_crd_inc[1]),
    .out1_discard    (switch_discard[1]),
    .out2_flit       (switch_out_flit[2]),
    .out2_valid      (switch_out_valid[2]),
    .out2_hold       (port_hold[2]),
    .out2_up         (port_up[2]),
    .out2_crd_inc    (port_crd_inc[2]),
    .out2_discard    (switch_discard[2]),
    .out3_flit       (switch_out_flit[3]),
    .out3_valid      (switch_out_valid[3]),
    .out3_hold       (port_hold[3]),
    .out3_up         (port_up[3]),
    .out3_crd_inc    (port_crd_inc[3]),
    .out3_discard    (switch_discard[3]),
    .out4_flit       (local_out_flit),
    .out4_valid      (local_out_valid),
    .out4_hold       (1'b0),
    .out4_up         (local_up),
    .out4_crd_inc    (local_crd_inc),
    .out4_discard    (local_discard)
  );

  // LOCAL PORT
  fls_local u_local (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .scan_en        (scan_en),
    .rst_done       (rst_done),
    .lcl_in_flit    (lcl_in_flit),
    .lcl_in_valid   (lcl_in_valid),
    .lcl_in_crd     (lcl_in_crd),
    .lcl_out_flit   (lcl_out_flit),
    .lcl_out_valid  (lcl_out_valid),
    .lcl_out_crd    (lcl_out_crd),
    .lcl_rdy        (lcl_rdy),
    .lcl_peer_rdy   (lcl_peer_rdy),
    .sw_req_valid   (local_req_valid),
    .sw_req_vn      (local_req_vn),
    .sw_req_dst     (local_req_dst),
    .sw_grant_valid (local_grant_valid),
    .sw_grant_vn    (local_grant_vn),
    .sw_out_flit    (local_in_flit),
    .sw_out_valid   (local_in_valid),
    .sw_in_flit     (local_out_flit),
    .sw_in_valid    (local_out_valid),
    .sw_up          (local_up),
    .sw_crd_inc     (local_crd_inc),
    .egress_drop    (local_drop)
  );

  // REGISTERS
  fls_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_top_n),
    .rst_done          (rst_done),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .cfg_node_id       (cfg_node_id),
    .cfg_route         (cfg_route),
    .cfg_enable        (cfg_enable),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_n_reinit      (cfg_n_reinit),
    .cfg_err_inject    (cfg_err_inject),
    .ev_link_state     (ev_link_state),
    .ev_crc_err        (ev_crc_err),
    .ev_seq_err        (ev_seq_err),
    .ev_nack           (ev_nack),
    .ev_timeout        (ev_timeout),
    .ev_replay         (ev_replay),
    .ev_discard        (ev_discard),
    .sw_discard        (switch_discard),
    .local_discard     (local_discard),
    .local_drop        (local_drop)
  );

  assign scan_out[SCAN_TOP_LO +: SCAN_TOP] = '0;

endmodule
