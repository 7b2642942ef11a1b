// Two ports joined back to back through a delayed wire, each driven by a switch model.
module port_pair_tb;
  import fls_pkg::*;

  localparam int SIDES = 2;
  localparam int LAT_MAX = 64;
  localparam int STATE_W = $bits(link_state_e);
  localparam int WATCHDOG_CYCLES = 200000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // PORT SIGNALS
  logic [LINK_W-1:0]     phy_rx_flit [SIDES];
  logic                  phy_rx_valid [SIDES];
  logic [LINK_W-1:0]     phy_tx_flit [SIDES];
  logic                  phy_tx_valid [SIDES];
  logic                  sw_out_req_valid [SIDES];
  logic [VN_W-1:0]       sw_out_req_vn [SIDES];
  logic [NODE_W-1:0]     sw_out_req_dst [SIDES];
  logic                  sw_grant_valid [SIDES];
  logic [VN_W-1:0]       sw_grant_vn [SIDES];
  logic [FLIT_W-1:0]     sw_out_flit [SIDES];
  logic                  sw_out_valid [SIDES];
  logic [FLIT_W-1:0]     sw_in_flit [SIDES];
  logic                  sw_in_valid [SIDES];
  logic                  sw_hold [SIDES];
  logic                  sw_up [SIDES];
  logic [N_VN*CRD_W-1:0] sw_crd_inc [SIDES];
  logic                  cfg_enable [SIDES];
  logic [15:0]           cfg_retry_timeout;
  logic [3:0]            cfg_n_reinit;
  logic                  cfg_err_inject [SIDES];
  logic [STATE_W-1:0]    ev_link_state [SIDES];
  logic                  ev_crc_err [SIDES];
  logic                  ev_seq_err [SIDES];
  logic                  ev_nack [SIDES];
  logic                  ev_timeout [SIDES];
  logic                  ev_replay [SIDES];
  logic                  ev_discard [SIDES];
  logic [SCAN_PORT-1:0]  scan_out [SIDES];

  for (genvar s = 0; s < SIDES; s++) begin : g_side
    fls_port u_port (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (1'b0),
      .scan_in           ('0),
      .scan_out          (scan_out[s]),
      .phy_rx_flit       (phy_rx_flit[s]),
      .phy_rx_valid      (phy_rx_valid[s]),
      .phy_tx_flit       (phy_tx_flit[s]),
      .phy_tx_valid      (phy_tx_valid[s]),
      .sw_out_req_valid  (sw_out_req_valid[s]),
      .sw_out_req_vn     (sw_out_req_vn[s]),
      .sw_out_req_dst    (sw_out_req_dst[s]),
      .sw_grant_valid    (sw_grant_valid[s]),
      .sw_grant_vn       (sw_grant_vn[s]),
      .sw_out_flit       (sw_out_flit[s]),
      .sw_out_valid      (sw_out_valid[s]),
      .sw_in_flit        (sw_in_flit[s]),
      .sw_in_valid       (sw_in_valid[s]),
      .sw_hold           (sw_hold[s]),
      .sw_up             (sw_up[s]),
      .sw_crd_inc        (sw_crd_inc[s]),
      .cfg_enable        (cfg_enable[s]),
      .cfg_retry_timeout (cfg_retry_timeout),
      .cfg_n_reinit      (cfg_n_reinit),
      .cfg_err_inject    (cfg_err_inject[s]),
      .ev_link_state     (ev_link_state[s]),
      .ev_crc_err        (ev_crc_err[s]),
      .ev_seq_err        (ev_seq_err[s]),
      .ev_nack           (ev_nack[s]),
      .ev_timeout        (ev_timeout[s]),
      .ev_replay         (ev_replay[s]),
      .ev_discard        (ev_discard[s])
    );
  end

  // FAILURE
  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $fatal(1, message);
  endtask

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail("watchdog");
  end

  // WIRE WITH FAULTS
  // Side s transmits into wire s, which side 1-s receives after lat cycles.
  logic [LINK_W-1:0] wire_flit [SIDES][LAT_MAX];
  logic              wire_valid [SIDES][LAT_MAX];
  int                lat = 8;
  bit                drop_data [SIDES];        // drop every data flit while set
  int                corrupt_data [SIDES];     // corrupt this many next data flits
  int                corrupt_nack [SIDES];     // corrupt this many next flits carrying a NACK
  int                dropped [SIDES];
  int                corrupted [SIDES];

  always @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      logic [LINK_W-1:0] flit;
      logic              valid;
      flit = phy_tx_flit[s];
      valid = phy_tx_valid[s];
      if (valid && flit[F_KIND] && drop_data[s]) begin
        valid = 1'b0;
        dropped[s]++;
      end else if (valid && flit[F_KIND] && corrupt_data[s] > 0) begin
        flit[100] = !flit[100];
        corrupt_data[s]--;
        corrupted[s]++;
      end else if (valid && flit[F_NACK] && corrupt_nack[s] > 0) begin
        flit[F_ACK] = !flit[F_ACK];
        corrupt_nack[s]--;
        corrupted[s]++;
      end
      wire_flit[s][0] <= flit;
      wire_valid[s][0] <= valid && rst_n;
      for (int i = 1; i < LAT_MAX; i++) begin
        wire_flit[s][i] <= wire_flit[s][i-1];
        wire_valid[s][i] <= wire_valid[s][i-1] && rst_n;
      end
    end
  end

  always_comb
    for (int s = 0; s < SIDES; s++) begin
      phy_rx_flit[1-s] = wire_flit[s][lat-1];
      phy_rx_valid[1-s] = wire_valid[s][lat-1];
    end

  // SCOREBOARD
  // Expected flits per sending side and VN, in the order the switch model sent them.
  logic [FLIT_W-1:0] expected [SIDES][N_VN][$];
  bit                lossy = 0;                // flits may be lost, never duplicated or reordered
  bit                bad_dup = 0;              // deliver one flit twice to prove the check
  int                sent [SIDES];
  int                delivered [SIDES];
  int                lost [SIDES];

  function automatic logic [FLIT_W-1:0] make_flit(input int side, input int unsigned index);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    for (int w = 0; w < PAYLOAD_W / 32; w++)
      flit[w*32 +: 32] = index * 32'h9E37_79B1 + w * 32'h0100_0193;
    flit[31:0] = index;
    flit[39:32] = 8'(side);
    flit[F_VN +: VN_W] = VN_W'($urandom);
    flit[F_DST +: NODE_W] = NODE_W'($urandom);
    return flit;
  endfunction

  task automatic deliver(input int side, input logic [FLIT_W-1:0] flit);
    int source;
    int vn;
    bit found;
    source = int'(flit[39:32]);
    vn = int'(flit[F_VN +: VN_W]);
    if (source != 1 - side)
      fail($sformatf("side %0d delivered a flit from side %0d", side, source));
    found = 0;
    while (!found && expected[source][vn].size() > 0) begin
      if (expected[source][vn][0] == flit) begin
        found = 1;
      end else if (lossy) begin
        lost[source]++;
      end else begin
        fail($sformatf("side %0d VN %0d got index %0d, expected %0d", side, vn,
                       flit[31:0], expected[source][vn][0][31:0]));
      end
      void'(expected[source][vn].pop_front());
    end
    if (!found)
      fail($sformatf("side %0d VN %0d got index %0d twice or out of order", side, vn, flit[31:0]));
    delivered[source]++;
  endtask

  function automatic int pending_flits();
    int total;
    total = 0;
    for (int s = 0; s < SIDES; s++)
      for (int v = 0; v < N_VN; v++)
        total += expected[s][v].size();
    return total;
  endfunction

  // SWITCH MODEL, TRANSMIT PATH
  // Grants stop two edges after sw_hold rises, the output stage stalls STALL_DELAY+1 edges
  // after it and keeps up to N_HOLD flits, and one repeater stage follows (ports 0 and 3).
  bit                src_on [SIDES];
  int                src_rate [SIDES];
  bit                ignore_credits = 0;
  bit                bad_hold = 0;
  bit                poke [SIDES];             // present one flit regardless of state
  logic              up_q [SIDES];
  logic              hold_q [SIDES];
  logic [N_VN*CRD_W-1:0] crd_inc_q [SIDES];
  int                credit [SIDES][N_VN];
  int unsigned       src_index [SIDES];
  logic [FLIT_W-1:0] src_flit [SIDES];
  int                stall_late = 0;           // stall this many edges later than STALL_DELAY+1
  logic [7:0]        hold_history [SIDES];
  logic              pipe_valid [SIDES][SW_OUTPUT_DELAY];
  logic [FLIT_W-1:0] pipe_flit [SIDES][SW_OUTPUT_DELAY];
  logic [FLIT_W-1:0] holding [SIDES][$];
  logic              stage_valid [SIDES];
  logic [FLIT_W-1:0] stage_flit [SIDES];

  always @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      bit                grant;
      bit                stall;
      logic              out_valid;
      logic [FLIT_W-1:0] out_flit;
      logic [FLIT_W-1:0] granted_flit;
      int                vn;

      // credits, loaded when up rises
      if (!rst_n || !up_q[s])
        for (int v = 0; v < N_VN; v++)
          credit[s][v] = 0;
      if (up_q[s])
        for (int v = 0; v < N_VN; v++)
          credit[s][v] += int'(crd_inc_q[s][v*CRD_W +: CRD_W]);
      if (!up_q[s] && sw_up[s])
        for (int v = 0; v < N_VN; v++)
          credit[s][v] = FABRIC_CREDITS;
      for (int v = 0; v < N_VN; v++)
        if (credit[s][v] > FABRIC_CREDITS && !ignore_credits)
          fail($sformatf("side %0d VN %0d credit %0d", s, v, credit[s][v]));

      // grant
      vn = int'(src_flit[s][F_VN +: VN_W]);
      grant = rst_n && src_on[s] && up_q[s] && (!hold_q[s] || bad_hold)
            && (ignore_credits || credit[s][vn] > 0)
            && ($urandom_range(99) < src_rate[s]);
      granted_flit = src_flit[s];
      if (grant) begin
        if (!ignore_credits)
          credit[s][vn]--;
        expected[s][vn].push_back(src_flit[s]);
        sent[s]++;
        src_index[s]++;
        src_flit[s] = make_flit(s, src_index[s]);
      end

      // output stage and holding entries
      stall = sw_hold[s] && !bad_hold;
      for (int k = 0; k < STALL_DELAY + stall_late; k++)
        stall = stall && hold_history[s][k];
      out_valid = 1'b0;
      out_flit = pipe_flit[s][SW_OUTPUT_DELAY-1];
      if (!up_q[s])
        holding[s].delete();
      if (stall) begin
        if (pipe_valid[s][SW_OUTPUT_DELAY-1])
          holding[s].push_back(pipe_flit[s][SW_OUTPUT_DELAY-1]);
      end else if (holding[s].size() > 0) begin
        out_flit = holding[s].pop_front();
        out_valid = 1'b1;
        if (pipe_valid[s][SW_OUTPUT_DELAY-1])
          holding[s].push_back(pipe_flit[s][SW_OUTPUT_DELAY-1]);
      end else begin
        out_valid = pipe_valid[s][SW_OUTPUT_DELAY-1];
      end
      if (holding[s].size() > N_HOLD)
        fail($sformatf("side %0d holding overflow", s));
      if (poke[s]) begin
        out_flit = make_flit(s, 32'hFFFF_FFFF);
        out_valid = 1'b1;
        poke[s] = 0;
      end

      // registers
      pipe_valid[s][0] <= grant;
      pipe_flit[s][0] <= granted_flit;
      for (int i = 1; i < SW_OUTPUT_DELAY; i++) begin
        pipe_valid[s][i] <= pipe_valid[s][i-1] && rst_n;
        pipe_flit[s][i] <= pipe_flit[s][i-1];
      end
      stage_valid[s] <= out_valid && rst_n;
      stage_flit[s] <= out_flit;
      sw_in_valid[s] <= stage_valid[s] && rst_n;
      sw_in_flit[s] <= stage_flit[s];
      hold_history[s] <= {hold_history[s][6:0], sw_hold[s]};
      up_q[s] <= sw_up[s] && rst_n;
      hold_q[s] <= sw_hold[s];
      crd_inc_q[s] <= sw_crd_inc[s];
    end
  end

  // SWITCH MODEL, RECEIVE PATH
  // Requests are counted per VN and granted in order, round robin over VNs.
  int                requests [SIDES][N_VN];
  bit                grant_on [SIDES];
  int                grant_rate [SIDES];
  int                grant_vn_next [SIDES];

  always @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      bit grant;
      int vn;
      grant = 0;
      vn = 0;
      if (rst_n && grant_on[s] && $urandom_range(99) < grant_rate[s])
        for (int k = 0; k < N_VN && !grant; k++) begin
          vn = (grant_vn_next[s] + k) % N_VN;
          if (requests[s][vn] > 0)
            grant = 1;
        end
      if (grant) begin
        requests[s][vn]--;
        grant_vn_next[s] = (vn + 1) % N_VN;
      end
      if (rst_n && sw_out_req_valid[s])
        requests[s][sw_out_req_vn[s]]++;
      if (!rst_n)
        for (int v = 0; v < N_VN; v++)
          requests[s][v] = 0;
      sw_grant_valid[s] <= grant;
      sw_grant_vn[s] <= VN_W'(vn);

      if (rst_n && sw_out_valid[s]) begin
        if (sw_out_flit[s][FLIT_W-1:OVERLAY_LO] != '0)
          fail($sformatf("side %0d overlay not zero on sw_out_flit", s));
        deliver(s, sw_out_flit[s]);
        if (bad_dup) begin
          bad_dup = 0;
          deliver(s, sw_out_flit[s]);
        end
      end
    end
  end

  // EVENT COUNTS AND MONITORS
  int n_crc_err [SIDES];
  int n_seq_err [SIDES];
  int n_nack [SIDES];
  int n_timeout [SIDES];
  int n_replay [SIDES];
  int n_discard [SIDES];
  int n_hold_full [SIDES];
  int max_unacked [SIDES];
  logic [STATE_W-1:0] state_prev [SIDES];
  logic [STATE_W-1:0] state_prev2 [SIDES];

  always @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      if (rst_n) begin
        n_crc_err[s] += int'(ev_crc_err[s]);
        n_seq_err[s] += int'(ev_seq_err[s]);
        n_nack[s] += int'(ev_nack[s]);
        n_timeout[s] += int'(ev_timeout[s]);
        n_replay[s] += int'(ev_replay[s]);
        n_discard[s] += int'(ev_discard[s]);
        if (state_prev2[s] == LINK_DOWN && state_prev[s] == LINK_DOWN && phy_tx_valid[s])
          fail($sformatf("side %0d transmits in DOWN", s));
        if (sw_up[s] != (ev_link_state[s] == LINK_UP))
          fail($sformatf("side %0d sw_up disagrees with link state", s));
        if (ev_link_state[s] != LINK_UP && !sw_hold[s] && state_prev[s] != LINK_UP)
          fail($sformatf("side %0d hold low while not up", s));
      end
      state_prev2[s] <= state_prev[s];
      state_prev[s] <= ev_link_state[s];
    end
  end

  // Unacknowledged count and full-buffer hold, read inside the unit.
  always @(posedge clk) begin
    int count;
    count = int'(g_side[0].u_port.u_replay_buf.count);
    if (count > max_unacked[0])
      max_unacked[0] = count;
    if (sw_hold[0] && count >= RPL_HOLD_AT)
      n_hold_full[0]++;
    count = int'(g_side[1].u_port.u_replay_buf.count);
    if (count > max_unacked[1])
      max_unacked[1] = count;
    if (sw_hold[1] && count >= RPL_HOLD_AT)
      n_hold_full[1]++;
  end

  // TEST STEPS
  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    for (int s = 0; s < SIDES; s++) begin
      cfg_enable[s] = 1'b0;
      cfg_err_inject[s] = 1'b0;
      src_on[s] = 0;
      src_rate[s] = 100;
      grant_on[s] = 1;
      grant_rate[s] = 100;
      drop_data[s] = 0;
      corrupt_data[s] = 0;
      corrupt_nack[s] = 0;
      for (int v = 0; v < N_VN; v++)
        expected[s][v].delete();
      src_flit[s] = make_flit(s, src_index[s]);
    end
    cycles(4);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic wait_up(input int limit, input string step);
    int n;
    n = 0;
    while (!(sw_up[0] && sw_up[1])) begin
      cycles(1);
      n++;
      if (n > limit)
        fail($sformatf("%s: links not up after %0d cycles (states %0d %0d)", step, limit,
                       ev_link_state[0], ev_link_state[1]));
    end
  endtask

  task automatic drain(input int limit, input string step);
    int n;
    src_on[0] = 0;
    src_on[1] = 0;
    n = 0;
    while (pending_flits() > 0 && n < limit) begin
      cycles(1);
      n++;
    end
    if (pending_flits() > 0 && !lossy)
      fail($sformatf("%s: %0d flits not delivered", step, pending_flits()));
    for (int s = 0; s < SIDES; s++)
      for (int v = 0; v < N_VN; v++) begin
        lost[s] += expected[s][v].size();
        expected[s][v].delete();
      end
    cycles(20);
  endtask

  task automatic inject(input int side);
    cfg_err_inject[side] = 1'b1;
    cycles(1);
    cfg_err_inject[side] = 1'b0;
  endtask

  task automatic stream(input int n);
    src_on[0] = 1;
    src_on[1] = 1;
    cycles(n);
  endtask

  task automatic report(input string step);
    $display("%s: sent %0d/%0d delivered %0d/%0d lost %0d/%0d crc %0d/%0d seq %0d/%0d nack %0d/%0d timeout %0d/%0d replay %0d/%0d discard %0d/%0d",
             step, sent[0], sent[1], delivered[0], delivered[1], lost[0], lost[1],
             n_crc_err[0], n_crc_err[1], n_seq_err[0], n_seq_err[1], n_nack[0], n_nack[1],
             n_timeout[0], n_timeout[1], n_replay[0], n_replay[1], n_discard[0], n_discard[1]);
  endtask

  task automatic clear_counts();
    for (int s = 0; s < SIDES; s++) begin
      sent[s] = 0;
      delivered[s] = 0;
      lost[s] = 0;
      n_crc_err[s] = 0;
      n_seq_err[s] = 0;
      n_nack[s] = 0;
      n_timeout[s] = 0;
      n_replay[s] = 0;
      n_discard[s] = 0;
      n_hold_full[s] = 0;
      max_unacked[s] = 0;
      dropped[s] = 0;
      corrupted[s] = 0;
    end
  endtask

  // CASES
  initial begin
    int start;
    int n;
    bad_hold = $test$plusargs("bad_hold");
    bad_dup = $test$plusargs("bad_dup");
    void'($value$plusargs("stall_late=%d", stall_late));
    cfg_retry_timeout = 16'd256;
    cfg_n_reinit = 4'd4;
    for (int s = 0; s < SIDES; s++) begin
      src_index[s] = 0;
      poke[s] = 0;
    end
    reset_all();
    clear_counts();

    // bring-up
    start = int'(cycle);
    cfg_enable[0] = 1'b1;
    cfg_enable[1] = 1'b1;
    wait_up(400, "bring-up");
    if (int'(cycle) - start < INIT_QUIET)
      fail("bring-up: up before the quiet time");
    if (n_crc_err[0] + n_crc_err[1] != 0)
      fail("bring-up: CRC errors");
    $display("bring-up: both up after %0d cycles", int'(cycle) - start);

    // steady stream both ways
    stream(3000);
    drain(2000, "stream");
    report("stream");
    if (delivered[0] < 2500 || delivered[1] < 2500)
      fail("stream: fewer than 2500 flits each way in 3000 cycles");
    if (n_crc_err[0] + n_crc_err[1] + n_nack[0] + n_nack[1] + n_replay[0] + n_replay[1]
        + n_timeout[0] + n_timeout[1] + lost[0] + lost[1] != 0)
      fail("stream: errors on a clean link");
    clear_counts();

    // slow receivers, credits run out
    grant_rate[0] = 30;
    grant_rate[1] = 60;
    stream(3000);
    drain(4000, "slow receivers");
    report("slow receivers");
    if (n_nack[0] + n_nack[1] + n_replay[0] + n_replay[1] + lost[0] + lost[1] != 0)
      fail("slow receivers: errors on a clean link");
    grant_rate[0] = 100;
    grant_rate[1] = 100;
    clear_counts();

    // error injection, NACK and replay
    src_on[0] = 1;
    src_on[1] = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(150);
      inject(0);
      if (i % 2 == 1)
        inject(1);
    end
    cycles(300);
    drain(2000, "error injection");
    report("error injection");
    if (n_crc_err[1] != 6 || n_crc_err[0] != 3)
      fail("error injection: CRC error count");
    if (n_replay[0] < 6 || n_replay[1] < 3 || n_nack[1] < 6 || n_nack[0] < 3)
      fail("error injection: too few NACKs or replays");
    if (lost[0] + lost[1] != 0)
      fail("error injection: flits lost");
    clear_counts();

    // corrupted data flits on the wire
    src_on[0] = 1;
    src_on[1] = 1;
    for (int i = 0; i < 4; i++) begin
      cycles(200);
      corrupt_data[0] = 1;
      corrupt_data[1] = 1;
    end
    cycles(300);
    drain(2000, "corrupted data");
    report("corrupted data");
    if (n_replay[0] < 4 || n_replay[1] < 4 || lost[0] + lost[1] != 0)
      fail("corrupted data: no replay or flits lost");
    clear_counts();

    // dropped NACK, recovered by timeout
    src_on[0] = 1;
    src_on[1] = 1;
    cycles(200);
    corrupt_nack[1] = 1;
    inject(0);
    cycles(600);
    drain(2000, "dropped NACK");
    report("dropped NACK");
    if (n_timeout[0] < 1 || lost[0] + lost[1] != 0)
      fail("dropped NACK: no timeout or flits lost");
    if (ev_link_state[0] != LINK_UP || ev_link_state[1] != LINK_UP)
      fail("dropped NACK: link left UP");
    clear_counts();

    // dropped data flits with nothing behind them, recovered by timeout
    drop_data[0] = 1;
    src_on[0] = 1;
    cycles(100);
    src_on[0] = 0;
    n = 0;
    while (n_timeout[0] == 0 && n < 1000) begin
      cycles(1);
      n++;
    end
    drop_data[0] = 0;
    drain(2000, "dropped data");
    report("dropped data");
    if (n_timeout[0] != 1 || dropped[0] == 0 || lost[0] + lost[1] != 0)
      fail("dropped data: expected one timeout and no loss");
    clear_counts();

    // N_REINIT timeouts without progress take the link through INIT
    lossy = 1;
    drop_data[0] = 1;
    src_on[0] = 1;
    src_on[1] = 1;
    n = 0;
    while (ev_link_state[0] == LINK_UP && n < 3000) begin
      cycles(1);
      n++;
    end
    if (ev_link_state[0] == LINK_UP)
      fail("reinit: still up after repeated timeouts");
    if (n_timeout[0] != int'(cfg_n_reinit))
      fail($sformatf("reinit: left UP after %0d timeouts", n_timeout[0]));
    drop_data[0] = 0;
    wait_up(1000, "reinit");
    stream(1000);
    drain(2000, "reinit");
    report("reinit");
    lossy = 0;
    clear_counts();

    // check that the link is clean again
    stream(500);
    drain(2000, "after reinit");
    if (lost[0] + lost[1] != 0 || delivered[0] < 400)
      fail("after reinit: flits lost");
    clear_counts();

    // disable and enable one side in mid-traffic
    lossy = 1;
    stream(300);
    cfg_enable[1] = 1'b0;
    cycles(300);
    if (ev_link_state[1] != LINK_DOWN || sw_up[1])
      fail("disable: side 1 not DOWN");
    cfg_enable[1] = 1'b1;
    wait_up(2000, "re-enable");
    stream(1000);
    drain(2000, "re-enable");
    report("disable and re-enable");
    lossy = 0;
    clear_counts();
    stream(500);
    drain(2000, "after re-enable");
    if (lost[0] + lost[1] != 0 || delivered[0] < 400 || delivered[1] < 400)
      fail("after re-enable: flits lost");
    clear_counts();

    // replay buffer at RPL_HOLD_AT on a long wire
    reset_all();
    lat = 60;
    ignore_credits = 1;
    cfg_enable[0] = 1'b1;
    cfg_enable[1] = 1'b1;
    wait_up(1000, "long wire");
    src_on[0] = 1;
    for (int i = 0; i < 4; i++) begin
      cycles(400);
      inject(0);
    end
    cycles(400);
    drain(3000, "long wire");
    report("long wire");
    $display("long wire: max unacknowledged %0d, hold cycles at full %0d",
             max_unacked[0], n_hold_full[0]);
    if (n_hold_full[0] == 0 || max_unacked[0] > RPL_DEPTH || n_replay[0] < 4)
      fail("long wire: hold at RPL_HOLD_AT not reached or replay missing");
    if (lost[0] != 0)
      fail("long wire: flits lost");
    ignore_credits = 0;
    clear_counts();

    // partner never comes up
    reset_all();
    lat = 8;
    cfg_enable[0] = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      cycles(1);
      if (sw_up[0] || ev_link_state[0] == LINK_UP || ev_link_state[0] == LINK_READY)
        fail("lonely port: left INIT");
      if (i > 4 && !(phy_tx_valid[0] && !phy_tx_flit[0][F_KIND]
                     && phy_tx_flit[0][STATE_W-1:0] == LINK_INIT))
        fail("lonely port: not sending INIT control flits");
      if (i == 700)
        poke[0] = 1;
    end
    if (ev_link_state[0] != LINK_INIT || n_discard[0] != 1)
      fail("lonely port: not in INIT or the offered flit not discarded");
    $display("lonely port: INIT with sw_up 0 after 1500 cycles, discard %0d", n_discard[0]);

    $display("BENCH PASS");
    $finish;
  end

endmodule
