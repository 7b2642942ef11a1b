// Port partition: one fabric link with its receive buffer, framer and replay buffer.
module fls_port
  import fls_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  // The flow stitches the chains, so scan_en and scan_in have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  scan_en,
  input  logic [SCAN_PORT-1:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORT-1:0]                  scan_out,
  input  logic [LINK_W-1:0]                     phy_rx_flit,
  input  logic                                  phy_rx_valid,
  output logic [LINK_W-1:0]                     phy_tx_flit,
  output logic                                  phy_tx_valid,
  output logic                                  sw_out_req_valid,
  output logic [VN_W-1:0]                       sw_out_req_vn,
  output logic [NODE_W-1:0]                     sw_out_req_dst,
  input  logic                                  sw_grant_valid,
  input  logic [VN_W-1:0]                       sw_grant_vn,
  output logic [FLIT_W-1:0]                     sw_out_flit,
  output logic                                  sw_out_valid,
  input  logic [FLIT_W-1:0]                     sw_in_flit,
  input  logic                                  sw_in_valid,
  output logic                                  sw_hold,
  output logic                                  sw_up,
  output logic [N_VN*CRD_W-1:0]                 sw_crd_inc,
  input  logic                                  cfg_enable,
  input  logic [$bits(RETRY_TIMEOUT_RESET)-1:0] cfg_retry_timeout,
  input  logic [$bits(N_REINIT_RESET)-1:0]      cfg_n_reinit,
  input  logic                                  cfg_err_inject,
  output logic [$bits(link_state_e)-1:0]        ev_link_state,
  output logic                                  ev_crc_err,
  output logic                                  ev_seq_err,
  output logic                                  ev_nack,
  output logic                                  ev_timeout,
  output logic                                  ev_replay,
  output logic                                  ev_discard
);

  assign scan_out = '0;

  // CONFIGURATION
  // The settings come from the registers in the east reserve. They are registered here so the
  // long wire gets a cycle of its own ahead of the retry timer compare.
  logic                                  cfg_enable_q;
  logic [$bits(RETRY_TIMEOUT_RESET)-1:0] cfg_retry_timeout_q;
  logic [$bits(N_REINIT_RESET)-1:0]      cfg_n_reinit_q;
  logic                                  cfg_err_inject_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      cfg_enable_q <= 1'b0;
      cfg_retry_timeout_q <= RETRY_TIMEOUT_RESET;
      cfg_n_reinit_q <= N_REINIT_RESET;
      cfg_err_inject_q <= 1'b0;
    end else begin
      cfg_enable_q <= cfg_enable;
      cfg_retry_timeout_q <= cfg_retry_timeout;
      cfg_n_reinit_q <= cfg_n_reinit;
      cfg_err_inject_q <= cfg_err_inject;
    end

  // LINK STATE
  logic [$bits(link_state_e)-1:0] link_state;
  logic                           rx_busy;
  logic                           peer_state_valid;
  logic [$bits(link_state_e)-1:0] peer_state;
  logic                           peer_data_seen;
  logic                           reinit;

  fls_link_ctrl u_link_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_enable       (cfg_enable_q),
    .rx_busy          (rx_busy),
    .peer_state_valid (peer_state_valid),
    .peer_state       (peer_state),
    .peer_data_seen   (peer_data_seen),
    .reinit           (reinit),
    .link_state       (link_state),
    .sw_up            (sw_up),
    .ev_link_state    (ev_link_state)
  );

  // RECEIVE
  logic [N_VN-1:0]       vn_free;
  logic                  wr_done;
  logic [VN_W-1:0]       wr_vn;
  logic [LINK_W-1:0]     rx_wr_flit;
  logic                  accept;
  logic [VN_W-1:0]       accept_vn;
  logic                  rollback;
  logic [SEQ_W-1:0]      ack_seq;
  logic                  nack_request;
  logic                  nack_taken;
  logic                  got_valid;
  logic [SEQ_W-1:0]      got_ack;
  logic                  got_nack;
  logic [N_VN*CRD_W-1:0] freed_count;

  fls_rx_check u_rx_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_state       (link_state),
    .phy_rx_flit      (phy_rx_flit),
    .phy_rx_valid     (phy_rx_valid),
    .vn_free          (vn_free),
    .wr_done          (wr_done),
    .wr_vn            (wr_vn),
    .wr_flit          (rx_wr_flit),
    .accept           (accept),
    .accept_vn        (accept_vn),
    .rollback         (rollback),
    .sw_out_req_valid (sw_out_req_valid),
    .sw_out_req_vn    (sw_out_req_vn),
    .sw_out_req_dst   (sw_out_req_dst),
    .sw_crd_inc       (sw_crd_inc),
    .ack_seq          (ack_seq),
    .nack_request     (nack_request),
    .nack_taken       (nack_taken),
    .got_valid        (got_valid),
    .got_ack          (got_ack),
    .got_nack         (got_nack),
    .peer_state_valid (peer_state_valid),
    .peer_state       (peer_state),
    .peer_data_seen   (peer_data_seen),
    .ev_crc_err       (ev_crc_err),
    .ev_seq_err       (ev_seq_err)
  );

  fls_rx_buf u_rx_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_state     (link_state),
    .wr_done        (wr_done),
    .wr_vn          (wr_vn),
    .wr_flit        (rx_wr_flit),
    .accept         (accept),
    .accept_vn      (accept_vn),
    .rollback       (rollback),
    .vn_free        (vn_free),
    .sw_grant_valid (sw_grant_valid),
    .sw_grant_vn    (sw_grant_vn),
    .sw_out_flit    (sw_out_flit),
    .sw_out_valid   (sw_out_valid),
    .freed_count    (freed_count),
    .rx_busy        (rx_busy)
  );

  // TRANSMIT
  logic                  new_valid;
  logic                  take_new;
  logic                  tx_wr_valid;
  logic [FLIT_W-1:0]     tx_wr_flit;
  logic [SEQ_W-1:0]      next_seq;
  logic                  rd_valid;
  logic [FLIT_W-1:0]     rd_flit;

  fls_tx_framer u_tx_framer (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_state     (link_state),
    .sw_in_flit     (sw_in_flit),
    .sw_in_valid    (sw_in_valid),
    .rd_valid       (rd_valid),
    .rd_flit        (rd_flit),
    .next_seq       (next_seq),
    .ack_seq        (ack_seq),
    .nack_request   (nack_request),
    .freed_count    (freed_count),
    .cfg_err_inject (cfg_err_inject_q),
    .new_valid      (new_valid),
    .take_new       (take_new),
    .nack_taken     (nack_taken),
    .wr_valid       (tx_wr_valid),
    .wr_flit        (tx_wr_flit),
    .phy_tx_flit    (phy_tx_flit),
    .phy_tx_valid   (phy_tx_valid),
    .ev_nack        (ev_nack),
    .ev_discard     (ev_discard)
  );

  fls_replay_buf u_replay_buf (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_state        (link_state),
    .cfg_retry_timeout (cfg_retry_timeout_q),
    .cfg_n_reinit      (cfg_n_reinit_q),
    .got_valid         (got_valid),
    .got_ack           (got_ack),
    .got_nack          (got_nack),
    .new_valid         (new_valid),
    .take_new          (take_new),
    .wr_valid          (tx_wr_valid),
    .wr_flit           (tx_wr_flit),
    .next_seq          (next_seq),
    .rd_valid          (rd_valid),
    .rd_flit           (rd_flit),
    .sw_hold           (sw_hold),
    .ev_timeout        (ev_timeout),
    .ev_replay         (ev_replay),
    .reinit            (reinit)
  );

endmodule
