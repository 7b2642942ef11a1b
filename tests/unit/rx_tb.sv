// Directed testbench of the receive check and receive buffer.
module rx_tb;
  import fls_pkg::*;

  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 12;
  localparam int DRAIN_LIMIT = 400;

  // DUT SIGNALS
  logic                  clk;
  logic                  rst_n;
  logic [1:0]            link_state;
  logic [LINK_W-1:0]     phy_rx_flit;
  logic                  phy_rx_valid;
  logic                  nack_taken;
  logic                  sw_grant_valid;
  logic [VN_W-1:0]       sw_grant_vn;
  logic [N_VN-1:0]       vn_free;
  logic                  wr_done;
  logic [VN_W-1:0]       wr_vn;
  logic [LINK_W-1:0]     wr_flit;
  logic                  accept;
  logic [VN_W-1:0]       accept_vn;
  logic                  rollback;
  logic                  sw_out_req_valid;
  logic [VN_W-1:0]       sw_out_req_vn;
  logic [NODE_W-1:0]     sw_out_req_dst;
  logic [N_VN*CRD_W-1:0] sw_crd_inc;
  logic [SEQ_W-1:0]      ack_seq;
  logic                  nack_request;
  logic                  got_valid;
  logic [SEQ_W-1:0]      got_ack;
  logic                  got_nack;
  logic                  peer_state_valid;
  logic [1:0]            peer_state;
  logic                  peer_data_seen;
  logic                  ev_crc_err;
  logic                  ev_seq_err;
  logic [FLIT_W-1:0]     sw_out_flit;
  logic                  sw_out_valid;
  logic [N_VN*CRD_W-1:0] freed_count;
  logic                  rx_busy;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  fls_rx_check u_check (
    .clk              (clk),
    .rst_n            (rst_n),
    .link_state       (link_state),
    .phy_rx_flit      (phy_rx_flit),
    .phy_rx_valid     (phy_rx_valid),
    .vn_free          (vn_free),
    .wr_done          (wr_done),
    .wr_vn            (wr_vn),
    .wr_flit          (wr_flit),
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

  fls_rx_buf u_buf (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_state     (link_state),
    .wr_done        (wr_done),
    .wr_vn          (wr_vn),
    .wr_flit        (wr_flit),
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

  // CRC REFERENCE
  logic [FLIT_W-1:0] crc_probe;
  logic [CRC_W-1:0]  crc_probe_out;

  fls_crc32 u_crc_probe (
    .flit (crc_probe),
    .crc  (crc_probe_out)
  );

  // CHECKS
  string case_name;

  task automatic fail(input string message);
    $display("BENCH FAIL %s: %s at %0t", case_name, message, $time);
    $fatal(1, "BENCH FAIL");
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition)
      fail(message);
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    fail("watchdog");
  end

  // PARTNER FLITS
  typedef struct {
    logic [VN_W-1:0]      vn;
    logic [NODE_W-1:0]    dst;
    logic [PAYLOAD_W-1:0] payload;
  } stored_t;

  stored_t          sent [256];
  logic [SEQ_W-1:0] partner_ack;
  logic             partner_nack;
  logic [VN_W-1:0]  partner_crd_vn;
  logic [CRD_W-1:0] partner_freed [N_VN];

  function automatic logic [FLIT_W-1:0] fabric_flit(input stored_t entry);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[PAYLOAD_W-1:0] = entry.payload;
    flit[F_VN+:VN_W] = entry.vn;
    flit[F_DST+:NODE_W] = entry.dst;
    return flit;
  endfunction

  task automatic drive(input logic [FLIT_W-1:0] fabric, input logic kind, input logic [SEQ_W-1:0] seq,
                       input logic corrupt);
    logic [FLIT_W-1:0] flit;
    logic [CRC_W-1:0]  crc;
    flit = fabric;
    flit[F_KIND] = kind;
    flit[F_SEQ+:SEQ_W] = seq;
    flit[F_ACK+:SEQ_W] = partner_ack;
    flit[F_NACK] = partner_nack;
    flit[F_CRD_VN+:VN_W] = partner_crd_vn;
    flit[F_CRD_CNT+:CRD_W] = partner_freed[partner_crd_vn];
    partner_crd_vn = partner_crd_vn + 1'b1;
    crc = crc32_flit(flit);
    if (corrupt)
      crc[0] = ~crc[0];
    phy_rx_flit <= {crc, flit};
    phy_rx_valid <= 1'b1;
    @(posedge clk);
    phy_rx_valid <= 1'b0;
  endtask

  // SCOREBOARD
  typedef struct {
    logic [VN_W-1:0]   vn;
    logic [NODE_W-1:0] dst;
    logic [FLIT_W-1:0] flit;
  } expect_t;

  expect_t           expected_queue [$];
  logic [FLIT_W-1:0] read_queue [N_VN][$];
  logic [VN_W-1:0]   grant_order [$];
  int                pending_grants [N_VN];
  int                reads_while_up [N_VN];
  logic              grant_enable;
  int                next_vn;

  int nack_count;
  int nack_ack [$];
  int crc_err_count;
  int seq_err_count;
  int request_count;
  int rollback_count;
  int got_count;
  int peer_state_count;
  int peer_data_count;
  int crd_returned [N_VN];
  int crd_expected [N_VN];
  logic [SEQ_W-1:0] got_ack_log [$];
  logic             got_nack_log [$];

  task automatic make(input logic [SEQ_W-1:0] seq, input logic [VN_W-1:0] vn);
    sent[seq].vn = vn;
    sent[seq].dst = NODE_W'($urandom);
    for (int w = 0; w < PAYLOAD_W / 32; w++)
      sent[seq].payload[w*32+:32] = $urandom;
  endtask

  task automatic send(input logic [SEQ_W-1:0] seq, input logic expect_accept, input logic corrupt);
    expect_t entry;
    if (expect_accept) begin
      entry.vn = sent[seq].vn;
      entry.dst = sent[seq].dst;
      entry.flit = fabric_flit(sent[seq]);
      expected_queue.push_back(entry);
    end
    drive(fabric_flit(sent[seq]), 1'b1, seq, corrupt);
  endtask

  task automatic control(input logic [1:0] state, input logic corrupt);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[1:0] = state;
    drive(flit, 1'b0, '0, corrupt);
  endtask

  task automatic gap(input int cycles);
    phy_rx_valid <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // tx side stand-in takes a NACK the cycle after it is requested
  always @(posedge clk)
    if (!rst_n) begin
      nack_taken <= 1'b0;
    end else begin
      nack_taken <= nack_request && !nack_taken;
      if (nack_request && !nack_taken) begin
        nack_count++;
        nack_ack.push_back(int'(ack_seq));
      end
    end

  // switch stand-in: requests, grants and reads
  always @(posedge clk) begin
    expect_t entry;
    logic    granted;
    if (ev_crc_err)
      crc_err_count++;
    if (ev_seq_err)
      seq_err_count++;
    if (rollback)
      rollback_count++;
    if (got_valid) begin
      got_count++;
      got_ack_log.push_back(got_ack);
      got_nack_log.push_back(got_nack);
    end
    if (peer_state_valid)
      peer_state_count++;
    if (peer_data_seen)
      peer_data_count++;

    for (int v = 0; v < N_VN; v++)
      crd_returned[v] += int'(sw_crd_inc[v*CRD_W+:CRD_W]);
    check($countones({|sw_crd_inc[3*CRD_W+:CRD_W], |sw_crd_inc[2*CRD_W+:CRD_W],
                      |sw_crd_inc[CRD_W+:CRD_W], |sw_crd_inc[0+:CRD_W]}) <= 1, "two credit fields at once");

    if (sw_out_req_valid) begin
      request_count++;
      check(expected_queue.size() > 0, "unexpected request");
      entry = expected_queue.pop_front();
      check(sw_out_req_vn == entry.vn, "request vn");
      check(sw_out_req_dst == entry.dst, "request dst");
      read_queue[entry.vn].push_back(entry.flit);
      pending_grants[entry.vn]++;
    end

    if (sw_out_valid) begin
      logic [VN_W-1:0]   vn;
      logic [FLIT_W-1:0] flit;
      vn = grant_order.pop_front();
      flit = read_queue[vn].pop_front();
      check(sw_out_flit[FLIT_W-1:OVERLAY_LO] == '0, "overlay not zero");
      check(sw_out_flit == flit, $sformatf("read data of vn %0d", vn));
    end

    granted = 1'b0;
    if (grant_enable && rst_n)
      for (int k = 0; k < N_VN; k++) begin
        int v;
        v = (next_vn + k) % N_VN;
        if (!granted && pending_grants[v] > 0) begin
          granted = 1'b1;
          pending_grants[v]--;
          grant_order.push_back(VN_W'(v));
          sw_grant_vn <= VN_W'(v);
          next_vn = v + 1;
          if (link_state == LINK_UP)
            reads_while_up[v]++;
        end
      end
    sw_grant_valid <= granted;
    if (link_state != LINK_UP)
      reads_while_up = '{default: 0};
  end

  // CASE HELPERS
  logic [SEQ_W-1:0] expected_seq;

  task automatic clear_counts();
    nack_count = 0;
    nack_ack.delete();
    crc_err_count = 0;
    seq_err_count = 0;
    rollback_count = 0;
    got_count = 0;
    got_ack_log.delete();
    got_nack_log.delete();
    peer_state_count = 0;
    peer_data_count = 0;
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    clear_counts();
  endtask

  task automatic drain();
    gap(DRAIN_CYCLES);
    grant_enable = 1'b1;
    for (int i = 0; i < DRAIN_LIMIT; i++)
      if (expected_queue.size() > 0 || grant_order.size() > 0 || pending_grants.sum() > 0)
        @(posedge clk);
    check(expected_queue.size() == 0, $sformatf("%0d expected flits not accepted", expected_queue.size()));
    check(grant_order.size() == 0 && pending_grants.sum() == 0, "reads left");
    gap(DRAIN_CYCLES);
  endtask

  task automatic end_case(input int nacks, input int crc_errs, input int seq_errs);
    drain();
    check(nack_count == nacks, $sformatf("%0d NACKs, expected %0d", nack_count, nacks));
    check(crc_err_count == crc_errs, $sformatf("%0d CRC errors, expected %0d", crc_err_count, crc_errs));
    check(seq_err_count == seq_errs, $sformatf("%0d sequence errors, expected %0d", seq_err_count, seq_errs));
    check(ack_seq == expected_seq - 1'b1, "ack_seq");
    check(!rx_busy, "busy after drain");
    check(u_buf.tentative_tail_q == u_buf.committed_tail_q, "tentative tail left ahead");
    for (int v = 0; v < N_VN; v++) begin
      check(crd_returned[v] == crd_expected[v], $sformatf("credits of vn %0d", v));
      check(int'(freed_count[v*CRD_W+:CRD_W]) == reads_while_up[v] % 32, $sformatf("freed count of vn %0d", v));
    end
    $display("case %s pass", case_name);
  endtask

  task automatic new_flits(input int count, input logic [VN_W-1:0] vn, input logic rotate);
    for (int i = 0; i < count; i++)
      make(expected_seq + SEQ_W'(i), rotate ? VN_W'(i) : vn);
  endtask

  task automatic in_order(input int count);
    for (int i = 0; i < count; i++) begin
      send(expected_seq, 1'b1, 1'b0);
      expected_seq++;
    end
  endtask

  // CASES
  initial begin
    rst_n = 1'b0;
    link_state = LINK_DOWN;
    phy_rx_flit = '0;
    phy_rx_valid = 1'b0;
    grant_enable = 1'b1;
    next_vn = 0;
    partner_ack = '0;
    partner_nack = 1'b0;
    partner_crd_vn = '0;
    expected_seq = '0;
    request_count = 0;
    pending_grants = '{default: 0};
    reads_while_up = '{default: 0};
    crd_returned = '{default: 0};
    crd_expected = '{default: 0};
    partner_freed = '{default: '0};
    clear_counts();
    case_name = "reset";
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    check(!rx_busy, "busy after reset");
    check(vn_free == '1, "vn_free after reset");

    begin_case("crc32 equals the package function");
    for (int i = 0; i < 300; i++) begin
      for (int w = 0; w < FLIT_W / 32; w++)
        crc_probe[w*32+:32] = (i == 0) ? '0 : (i == 1) ? '1 : $urandom;
      #1;
      check(crc_probe_out == crc32_flit(crc_probe), $sformatf("crc of vector %0d", i));
    end
    $display("case %s pass", case_name);

    link_state <= LINK_UP;
    gap(2);

    begin_case("idle control flits at expected number 0 then data");
    new_flits(2, 2'd0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      control(LINK_UP, 1'b0);
      check(!wr_done, "control flit written");
      check(u_buf.tentative_tail_q == u_buf.committed_tail_q, "tail moved on a control flit");
    end
    in_order(2);
    end_case(0, 0, 0);

    begin_case("good in-order stream on all four VNs");
    new_flits(40, '0, 1'b1);
    in_order(40);
    end_case(0, 0, 0);

    begin_case("bad control flit then good data");
    new_flits(2, 2'd1, 1'b0);
    control(LINK_UP, 1'b1);
    in_order(2);
    gap(4);
    send(expected_seq - 8'd2, 1'b0, 1'b0);
    send(expected_seq - 8'd1, 1'b0, 1'b0);
    check(rollback_count == 0, "rollback on a control flit");
    end_case(1, 1, 0);

    begin_case("bad data then good data");
    new_flits(5, '0, 1'b1);
    send(expected_seq, 1'b0, 1'b1);
    send(expected_seq + 8'd1, 1'b0, 1'b0);
    send(expected_seq + 8'd2, 1'b0, 1'b0);
    send(expected_seq + 8'd3, 1'b0, 1'b0);
    gap(3);
    check(nack_ack.size() == 1 && nack_ack[0] == int'(SEQ_W'(expected_seq - 8'd1)), "NACK ack field");
    in_order(5);
    check(rollback_count == 1, "one rollback");
    end_case(1, 1, 2);

    begin_case("duplicate then expected");
    new_flits(1, 2'd3, 1'b0);
    send(expected_seq - 8'd1, 1'b0, 1'b0);
    send(expected_seq - 8'd4, 1'b0, 1'b0);
    in_order(1);
    end_case(0, 0, 0);

    begin_case("VN at 15 of 16 then the 16th and 17th");
    grant_enable = 1'b0;
    new_flits(18, 2'd2, 1'b0);
    in_order(15);
    gap(4);
    check(vn_free[2], "vn 2 full at 15");
    in_order(1);
    send(expected_seq, 1'b0, 1'b0);
    send(expected_seq + 8'd1, 1'b0, 1'b0);
    gap(4);
    check(!vn_free[2], "vn 2 not full at 16");
    check(nack_ack.size() == 1 && nack_ack[0] == int'(SEQ_W'(expected_seq - 8'd1)), "NACK for space");
    grant_enable = 1'b1;
    gap(4);
    in_order(2);
    end_case(1, 0, 2);

    begin_case("back-to-back flits across a replay");
    new_flits(6, '0, 1'b1);
    send(expected_seq, 1'b1, 1'b0);
    send(expected_seq + 8'd1, 1'b0, 1'b1);
    send(expected_seq + 8'd2, 1'b0, 1'b0);
    send(expected_seq + 8'd3, 1'b0, 1'b0);
    expected_seq++;
    in_order(5);
    end_case(1, 1, 1);

    begin_case("replay right behind the poisoned flit");
    new_flits(3, 2'd1, 1'b0);
    send(expected_seq, 1'b0, 1'b1);
    send(expected_seq + 8'd1, 1'b0, 1'b0);
    in_order(3);
    end_case(1, 1, 0);

    begin_case("credit field deltas");
    for (int step = 0; step < 6; step++) begin
      int increment;
      for (int v = 0; v < N_VN; v++) begin
        increment = (step == 2) ? 27 : (step == 4) ? 31 : step + v;
        partner_freed[v] = partner_freed[v] + CRD_W'(increment);
        crd_expected[v] += increment;
      end
      for (int i = 0; i < N_VN; i++)
        control(LINK_UP, 1'b0);
    end
    new_flits(4, '0, 1'b1);
    in_order(4);
    end_case(0, 0, 0);

    begin_case("fields of out-of-sequence good flits");
    new_flits(3, 2'd2, 1'b0);
    partner_ack = 8'd77;
    partner_nack = 1'b1;
    send(expected_seq + 8'd1, 1'b0, 1'b0);
    partner_ack = 8'd78;
    partner_nack = 1'b0;
    send(expected_seq - 8'd1, 1'b0, 1'b0);
    partner_ack = 8'd79;
    send(expected_seq + 8'd2, 1'b0, 1'b1);
    gap(4);
    check(got_count == 2, "good flits reported");
    check(got_ack_log[0] == 8'd77 && got_nack_log[0], "ack and nack of a flit ahead");
    check(got_ack_log[1] == 8'd78 && !got_nack_log[1], "ack of a duplicate");
    partner_ack = '0;
    in_order(3);
    end_case(1, 1, 1);

    begin_case("nothing accepted outside UP");
    grant_enable = 1'b0;
    new_flits(3, 2'd1, 1'b0);
    in_order(3);
    gap(6);
    check(rx_busy, "not busy with committed entries");
    link_state <= LINK_INIT;
    partner_freed = '{default: '0};
    @(posedge clk);
    clear_counts();
    make(8'd0, 2'd1);
    make(8'd1, 2'd1);
    partner_ack = 8'd50;
    partner_nack = 1'b1;
    partner_freed[0] = 5'd9;
    send(8'd0, 1'b0, 1'b0);
    control(LINK_INIT, 1'b0);
    control(LINK_INIT, 1'b0);
    control(LINK_INIT, 1'b1);
    gap(6);
    check(request_count > 0 && expected_queue.size() == 0, "request outside UP");
    check(got_count == 0, "fields taken outside UP");
    check(crd_returned.sum() == crd_expected.sum(), "credits returned outside UP");
    check(nack_count == 0 && seq_err_count == 0, "NACK outside UP");
    check(crc_err_count == 1, "CRC error in INIT");
    check(peer_state_count == 2 && peer_data_count == 1, "partner state in INIT");
    check(rx_busy, "committed entries dropped in INIT");
    check(freed_count == '0, "freed counts in INIT");
    grant_enable = 1'b1;
    gap(10);
    check(!rx_busy, "busy after the committed entries left");
    check(freed_count == '0, "freed counts after reads in INIT");
    link_state <= LINK_DOWN;
    @(posedge clk);
    clear_counts();
    control(LINK_INIT, 1'b0);
    control(LINK_INIT, 1'b1);
    send(8'd0, 1'b0, 1'b0);
    gap(6);
    check(peer_state_count == 0 && peer_data_count == 0 && crc_err_count == 0, "flits seen in DOWN");
    check(ack_seq == '1, "ack_seq outside UP");
    partner_ack = '0;
    partner_nack = 1'b0;
    partner_freed = '{default: '0};
    link_state <= LINK_UP;
    @(posedge clk);
    clear_counts();
    expected_seq = '0;
    in_order(2);
    end_case(0, 0, 0);

    begin_case("sequence wrap");
    for (int i = 0; i < 300; i++) begin
      make(expected_seq, VN_W'(i));
      in_order(1);
    end
    end_case(0, 0, 0);

    $display("BENCH PASS");
    $finish;
  end

endmodule
