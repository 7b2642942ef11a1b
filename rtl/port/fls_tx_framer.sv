// Transmit framer: input register, overlay, CRC and PHY output register.
module fls_tx_framer
  import fls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [$bits(link_state_e)-1:0] link_state,
  input  logic [FLIT_W-1:0]              sw_in_flit,
  input  logic                           sw_in_valid,
  input  logic                           rd_valid,      // replayed flit on rd_flit
  input  logic [FLIT_W-1:0]              rd_flit,
  input  logic [SEQ_W-1:0]               next_seq,
  input  logic [SEQ_W-1:0]               ack_seq,
  input  logic                           nack_request,
  input  logic [N_VN*CRD_W-1:0]          freed_count,
  input  logic                           cfg_err_inject,
  output logic                           new_valid,     // switch offers a flit while up
  output logic                           take_new,      // new flit taken at this edge
  output logic                           nack_taken,
  output logic                           wr_valid,      // new flit in the input register
  output logic [FLIT_W-1:0]              wr_flit,
  output logic [LINK_W-1:0]              phy_tx_flit,
  output logic                           phy_tx_valid,
  output logic                           ev_nack,
  output logic                           ev_discard
);

  logic                  up;
  logic                  sending;
  logic                  take_replay;
  logic                  take_data;
  logic [FLIT_W-1:0]     body;
  logic [FLIT_W-1:0]     flit_next;
  logic [VN_W-1:0]       crd_vn_q;
  logic [CRD_W-1:0]      crd_cnt;
  logic                  inject_pending_q;
  logic                  inject_now;
  logic [FLIT_W-1:0]     flit_q;
  logic                  valid_q;
  logic                  new_q;
  logic                  inject_q;
  logic [CRC_W-1:0]      crc;
  logic [LINK_W-1:0]     phy_flit_q;
  logic                  phy_valid_q;
  logic                  ev_nack_q;
  logic                  ev_discard_q;

  assign up = (link_state == LINK_UP);
  assign sending = (link_state != LINK_DOWN);

  // SOURCE SELECT
  // A replayed flit wins over the switch. The hold timing keeps the two from meeting.
  assign take_replay = up && rd_valid;
  assign new_valid = up && sw_in_valid;
  assign take_new = new_valid && !take_replay;
  assign take_data = take_replay || take_new;
  assign nack_taken = up && nack_request;
  assign crd_cnt = freed_count[crd_vn_q*CRD_W +: CRD_W];

  always_comb begin
    body = '0;
    body[$bits(link_state_e)-1:0] = link_state;
    if (take_replay) begin
      body = rd_flit;
    end else if (take_new) begin
      body = sw_in_flit;
      body[F_KIND] = 1'b1;
      body[F_SEQ +: SEQ_W] = next_seq;
    end
  end

  // Overlay fields come straight from registers to keep the CRC cycle short.
  // Outside UP the ack and credit fields carry their INIT values at once, because the receive
  // side clears its own registers one edge after the state changes.
  always_comb begin
    flit_next = body;
    flit_next[F_ACK +: SEQ_W] = up ? ack_seq : '1;
    flit_next[F_NACK] = nack_taken;
    flit_next[F_CRD_VN +: VN_W] = crd_vn_q;
    flit_next[F_CRD_CNT +: CRD_W] = up ? crd_cnt : '0;
  end

  // CREDIT FIELD ROTATION
  always_ff @(posedge clk) begin
    if (!rst_n)
      crd_vn_q <= '0;
    else if (sending)
      crd_vn_q <= crd_vn_q + 1'b1;
  end

  // ERROR INJECTION
  assign inject_now = inject_pending_q || cfg_err_inject;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_pending_q <= 1'b0;
    else
      inject_pending_q <= inject_now && !take_data;
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      new_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      valid_q <= sending;
      new_q <= take_new;
      inject_q <= inject_now && take_data;
    end
  end

  always_ff @(posedge clk)
    flit_q <= flit_next;

  // CRC AND PHY REGISTER
  fls_crc32 u_crc (
    .flit (flit_q),
    .crc  (crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      phy_valid_q <= 1'b0;
    else
      phy_valid_q <= valid_q;
  end

  always_ff @(posedge clk)
    phy_flit_q <= {crc[CRC_W-1:1], crc[0] ^ inject_q, flit_q};

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_nack_q <= 1'b0;
      ev_discard_q <= 1'b0;
    end else begin
      ev_nack_q <= nack_taken;
      ev_discard_q <= sw_in_valid && !up;
    end
  end

  // OUTPUTS
  assign wr_valid = new_q;
  assign wr_flit = flit_q;
  assign phy_tx_flit = phy_flit_q;
  assign phy_tx_valid = phy_valid_q;
  assign ev_nack = ev_nack_q;
  assign ev_discard = ev_discard_q;

endmodule
