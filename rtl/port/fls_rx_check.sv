// Receive check: input register, CRC and sequence check, accept decision and partner fields.
module fls_rx_check
  import fls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            link_state,
  input  logic [LINK_W-1:0]     phy_rx_flit,
  input  logic                  phy_rx_valid,
  input  logic [N_VN-1:0]       vn_free,
  output logic                  wr_done,
  output logic [VN_W-1:0]       wr_vn,
  output logic [LINK_W-1:0]     wr_flit,
  output logic                  accept,
  output logic [VN_W-1:0]       accept_vn,
  output logic                  rollback,
  output logic                  sw_out_req_valid,
  output logic [VN_W-1:0]       sw_out_req_vn,
  output logic [NODE_W-1:0]     sw_out_req_dst,
  output logic [N_VN*CRD_W-1:0] sw_crd_inc,
  output logic [SEQ_W-1:0]      ack_seq,
  output logic                  nack_request,
  input  logic                  nack_taken,
  output logic                  got_valid,
  output logic [SEQ_W-1:0]      got_ack,
  output logic                  got_nack,
  output logic                  peer_state_valid,
  output logic [1:0]            peer_state,
  output logic                  peer_data_seen,
  output logic                  ev_crc_err,
  output logic                  ev_seq_err
);

  logic link_up;
  logic link_down;

  assign link_up = link_state == LINK_UP;
  assign link_down = link_state == LINK_DOWN;

  // S1 INPUT REGISTER
  logic [LINK_W-1:0] in_flit_q;
  logic              in_valid_q;

  always_ff @(posedge clk)
    in_flit_q <= phy_rx_flit;

  always_ff @(posedge clk)
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= phy_rx_valid;

  // CRC
  logic [CRC_W-1:0] crc;

  fls_crc32 u_crc32 (
    .flit (in_flit_q[FLIT_W-1:0]),
    .crc  (crc)
  );

  // TENTATIVE WRITE
  // wr_done trusts the unchecked bits of S1; S3 rolls the write back when the flit fails.
  logic [SEQ_W-1:0] expected_tentative_q;

  assign wr_vn = in_flit_q[F_VN+:VN_W];
  assign wr_flit = in_flit_q;
  assign wr_done = in_valid_q
                 & link_up
                 & in_flit_q[F_KIND]
                 & (in_flit_q[F_SEQ+:SEQ_W] == expected_tentative_q)
                 & vn_free[wr_vn];

  // S2 REGISTER
  logic              s2_valid_q;
  logic              s2_crc_ok_q;
  logic              s2_wr_done_q;
  logic              s2_poison_q;
  logic              s2_kind_q;
  logic [VN_W-1:0]   s2_vn_q;
  logic [NODE_W-1:0] s2_dst_q;
  logic [SEQ_W-1:0]  s2_seq_q;
  logic [SEQ_W-1:0]  s2_ack_q;
  logic              s2_nack_q;
  logic [VN_W-1:0]   s2_crd_vn_q;
  logic [CRD_W-1:0]  s2_crd_cnt_q;
  logic [1:0]        s2_state_q;                   // link state in a control flit

  always_ff @(posedge clk)
    if (!rst_n) begin
      s2_valid_q <= 1'b0;
      s2_crc_ok_q <= 1'b0;
      s2_wr_done_q <= 1'b0;
      s2_poison_q <= 1'b0;
    end else begin
      s2_valid_q <= in_valid_q;
      s2_crc_ok_q <= crc == in_flit_q[F_CRC+:CRC_W];
      s2_wr_done_q <= wr_done;
      s2_poison_q <= rollback;
    end

  always_ff @(posedge clk) begin
    s2_kind_q <= in_flit_q[F_KIND];
    s2_vn_q <= in_flit_q[F_VN+:VN_W];
    s2_dst_q <= in_flit_q[F_DST+:NODE_W];
    s2_seq_q <= in_flit_q[F_SEQ+:SEQ_W];
    s2_ack_q <= in_flit_q[F_ACK+:SEQ_W];
    s2_nack_q <= in_flit_q[F_NACK];
    s2_crd_vn_q <= in_flit_q[F_CRD_VN+:VN_W];
    s2_crd_cnt_q <= in_flit_q[F_CRD_CNT+:CRD_W];
    s2_state_q <= in_flit_q[1:0];
  end

  // S3 ACCEPT AND ROLLBACK
  // A poisoned flit rolls nothing back: the rollback that poisoned it already undid its write.
  logic good;
  logic good_data;
  logic good_fields;

  assign good = s2_valid_q & s2_crc_ok_q;
  assign good_data = good & s2_kind_q;

  // A partner that has left UP sends ack 255 and zero credit counts, so only data flits
  // and UP control flits give ack, nack and credit fields.
  assign good_fields = good & (s2_kind_q | (s2_state_q == LINK_UP));
  assign accept = good & s2_wr_done_q & !s2_poison_q & link_up;
  assign accept_vn = s2_vn_q;
  assign rollback = s2_valid_q & s2_wr_done_q & !s2_poison_q & !s2_crc_ok_q;

  // EXPECTED NUMBERS
  logic [SEQ_W-1:0] expected_q;
  logic [SEQ_W-1:0] ack_q;

  always_ff @(posedge clk)
    if (!rst_n || !link_up) begin
      expected_q <= '0;
      expected_tentative_q <= '0;
      ack_q <= '1;
    end else begin
      if (accept) begin
        expected_q <= expected_q + 1'b1;
        ack_q <= expected_q;
      end
      if (rollback)
        expected_tentative_q <= expected_q;
      else if (wr_done)
        expected_tentative_q <= expected_tentative_q + 1'b1;
    end

  assign ack_seq = ack_q;

  // SEQUENCE CLASSES
  // A flit 1 to 128 numbers behind the expected one is a duplicate of an accepted flit.
  logic [SEQ_W-1:0] seq_distance;
  logic             duplicate;
  logic             out_of_sequence;
  logic             failed;

  assign seq_distance = expected_q - s2_seq_q - 1'b1;
  assign duplicate = !seq_distance[SEQ_W-1];
  assign out_of_sequence = good_data & !s2_wr_done_q & !duplicate & !s2_poison_q;
  assign failed = link_up & !s2_poison_q & ((s2_valid_q & !s2_crc_ok_q) | out_of_sequence);

  // NACK
  logic nack_outstanding_q;
  logic nack_request_q;

  always_ff @(posedge clk)
    if (!rst_n || !link_up || accept) begin
      nack_outstanding_q <= 1'b0;
      nack_request_q <= 1'b0;
    end else if (failed && !nack_outstanding_q) begin
      nack_outstanding_q <= 1'b1;
      nack_request_q <= 1'b1;
    end else if (nack_taken) begin
      nack_request_q <= 1'b0;
    end

  assign nack_request = nack_request_q;

  // EVENTS
  logic ev_crc_err_q;
  logic ev_seq_err_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      ev_crc_err_q <= 1'b0;
      ev_seq_err_q <= 1'b0;
    end else begin
      ev_crc_err_q <= s2_valid_q & !s2_crc_ok_q & !link_down;
      ev_seq_err_q <= out_of_sequence & link_up;
    end

  assign ev_crc_err = ev_crc_err_q;
  assign ev_seq_err = ev_seq_err_q;

  // SWITCH REQUEST
  logic              req_valid_q;
  logic [VN_W-1:0]   req_vn_q;
  logic [NODE_W-1:0] req_dst_q;

  always_ff @(posedge clk)
    if (!rst_n)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= accept;

  always_ff @(posedge clk) begin
    req_vn_q <= s2_vn_q;
    req_dst_q <= s2_dst_q;
  end

  assign sw_out_req_valid = req_valid_q;
  assign sw_out_req_vn = req_vn_q;
  assign sw_out_req_dst = req_dst_q;

  // PARTNER FIELDS
  logic             got_valid_q;
  logic [SEQ_W-1:0] got_ack_q;
  logic             got_nack_q;
  logic             peer_state_valid_q;
  logic [1:0]       peer_state_q;
  logic             peer_data_seen_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      got_valid_q <= 1'b0;
      got_ack_q <= '0;
      got_nack_q <= 1'b0;
      peer_state_valid_q <= 1'b0;
      peer_state_q <= LINK_DOWN;
      peer_data_seen_q <= 1'b0;
    end else begin
      got_valid_q <= good_fields & link_up;
      got_ack_q <= s2_ack_q;
      got_nack_q <= s2_nack_q;
      peer_state_valid_q <= good & !s2_kind_q & !link_down;
      peer_state_q <= s2_state_q;
      peer_data_seen_q <= good_data & !link_down;
    end

  assign got_valid = got_valid_q;
  assign got_ack = got_ack_q;
  assign got_nack = got_nack_q;
  assign peer_state_valid = peer_state_valid_q;
  assign peer_state = peer_state_q;
  assign peer_data_seen = peer_data_seen_q;

  // CREDIT RETURNS
  // crd_cnt is the partner's cumulative freed count modulo 32, so the return is the difference.
  logic [N_VN-1:0][CRD_W-1:0] last_seen_q;
  logic [N_VN-1:0][CRD_W-1:0] crd_inc_q;
  logic [CRD_W-1:0]           crd_delta;

  assign crd_delta = s2_crd_cnt_q - last_seen_q[s2_crd_vn_q];

  always_ff @(posedge clk)
    if (!rst_n || !link_up) begin
      last_seen_q <= '0;
      crd_inc_q <= '0;
    end else begin
      crd_inc_q <= '0;
      if (good_fields) begin
        last_seen_q[s2_crd_vn_q] <= s2_crd_cnt_q;
        crd_inc_q[s2_crd_vn_q] <= crd_delta;
      end
    end

  assign sw_crd_inc = crd_inc_q;

endmodule
