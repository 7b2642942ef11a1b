// Link partner model: the far end of one fabric link with its PHY latency.
module fls_tb_partner
  import fls_pkg::*;
  import fls_tb_pkg::*;
#(
  parameter int INDEX = 0                    // port number, also the source and sink number
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  longint               cycle,
  input  int                   phy_latency,
  input  partner_cfg_t         cfg,
  input  partner_pulse_t       pulse,
  output partner_stat_t        stat,
  output logic [LINK_W-1:0]    phy_rx_flit,  // towards the DUT
  output logic                 phy_rx_valid,
  input  logic [LINK_W-1:0]    phy_tx_flit,  // from the DUT
  input  logic                 phy_tx_valid
);

  localparam int RESTART_DOWN = 16;          // cycles silent before a restart's INIT
  localparam int STALE_TRIGGER = 8;          // silent cycles that look like a DUT restart
  localparam int PROBE_PAIR = 2;             // bad data flits launched just ahead of the probe's NACK
  localparam int PROBE_SLACK = 40;           // cycles beyond two round trips for the probe's replay
  // A good NACK reaches the DUT's input register P+1 cycles after launch and is used 3 edges later.
  // The first replay read comes REPLAY_DELAY edges after that, and its flit reaches the PHY 2 edges
  // later and this end P+1 cycles after that.
  localparam int NACK_USE = 3;
  localparam int READ_TO_PHY = 2;
  localparam int REPLAY_SLACK = 16;          // cycles beyond that before a NACK counts as ignored
  localparam logic [FLIT_W-1:0] OVERLAY_MASK = {{(FLIT_W - OVERLAY_LO){1'b1}}, {OVERLAY_LO{1'b0}}};

  typedef struct packed {
    logic              valid;
    logic [LINK_W-1:0] flit;
    logic [31:0]       stamp;                // edge that launched it at the DUT's pins
  } line_t;

  // PHY LINES
  line_t tx_line [PHY_LATENCY_MAX+1];
  line_t rx_line [PHY_LATENCY_MAX+1];

  // LINK STATE
  link_state_e state;
  int quiet;
  bit peer_seen;
  int down_left;

  // TRANSMIT
  logic [FLIT_W-1:0] replay_mem [RPL_DEPTH];
  logic [7:0] next_seq;
  logic [7:0] oldest;
  int unacked;
  bit replaying;
  logic [7:0] replay_ptr;
  int credit [N_VN];
  logic [CRD_W-1:0] last_seen [N_VN];
  logic [1:0] crd_rotation;
  logic [1:0] vn_rotation;
  int timer;
  int consecutive_timeouts;
  bit nack_pending;
  bit pending_bad_ctrl;
  bit force_data;
  bit pending_bad_data;
  bit pending_duplicate;
  bit pending_over_credit;
  logic [FLIT_W-1:0] history [STALE_HISTORY];
  int history_count;
  bit stale_armed;
  int stale_left;
  logic [7:0] stale_seq;

  // RECEIVE
  bit last_valid;
  logic [1:0] last_crd_vn;
  logic [7:0] expected;
  bit nack_outstanding;
  int occupancy [N_VN];
  logic [CRD_W-1:0] freed [N_VN];
  int force_count;

  // ACK FREEZE
  // The DUT holds at most RPL_DEPTH - 1 flits past the last ack it has seen.
  logic [7:0] frozen_ack;
  int ack_gap_max;

  // COUNTS
  int sent_new, accepted, crc_errors, bad_sent, dup_sent, nacks_seen, nacks_sent, replays, timeouts;
  int duplicates, ahead, inits, idle_run;

  // NACK WATCH
  // After a good NACK for a flit that the DUT has sent, that flit must come again within the
  // replay time, whatever its CRC; a NACK that is ignored shows only as a later retry timeout.
  bit watch_armed;
  bit evidence;                              // a data flit at or past the expected number arrived
  logic [7:0] watch_seq;
  longint watch_from;

  // POISON PROBE
  // A bad control flit draws a NACK whose ack is the expected number. The probe times that NACK
  // once, gets one flit accepted to clear it, then launches the next two new flits with bad CRCs
  // so that they arrive just ahead of the next such NACK. The replay's first flit then reaches the
  // DUT right behind a poisoned flit, and must be accepted.
  typedef enum int {PROBE_IDLE, PROBE_TIME, PROBE_TIME_WAIT, PROBE_CLEAR, PROBE_CLEAR_WAIT, PROBE_SEND,
                    PROBE_SEND_WAIT, PROBE_RECOVER} probe_e;
  probe_e probe_step;
  bit probe_force;                           // the probe sends a new flit this cycle
  longint probe_launch;
  longint probe_nack;
  int probe_round_trip;
  int probe_done;

  // window check: seq lies in [oldest, next_seq)
  function automatic bit in_window(logic [7:0] seq);
    return int'(8'(seq - oldest)) < unacked;
  endfunction

  // total entries held in the own receive buffer
  function automatic int held();
    return occupancy[0] + occupancy[1] + occupancy[2] + occupancy[3];
  endfunction

  // clear the link and let unacknowledged flits go
  task automatic enter_init();
    logic [7:0] seq;
    seq = oldest;
    for (int n = 0; n < unacked; n++) begin
      forget(INDEX, replay_mem[seq[6:0]][P_ID +: 32], cycle);
      seq++;
    end
    state = LINK_INIT;
    quiet = 0;
    peer_seen = 0;
    next_seq = 0;
    oldest = 0;
    unacked = 0;
    replaying = 0;
    expected = 0;
    nack_outstanding = 0;
    nack_pending = 0;
    timer = 0;
    consecutive_timeouts = 0;
    if (probe_step != PROBE_IDLE)
      fail($sformatf("partner %0d cycle %0d: link re-initialized during the poison probe", INDEX, cycle));
    watch_armed = 0;
    evidence = 0;
    probe_step = PROBE_IDLE;
    for (int v = 0; v < N_VN; v++) begin
      credit[v] = 0;
      last_seen[v] = 0;
      freed[v] = 0;
    end
    inits++;
  endtask

  // bench reset; gate-level runs start the bench from random values too
  task automatic clear_all();
    state = LINK_DOWN;
    quiet = 0;
    peer_seen = 0;
    down_left = 0;
    next_seq = 0;
    oldest = 0;
    unacked = 0;
    replaying = 0;
    replay_ptr = 0;
    crd_rotation = 0;
    vn_rotation = 0;
    timer = 0;
    consecutive_timeouts = 0;
    nack_pending = 0;
    pending_bad_ctrl = 0;
    force_data = 0;
    pending_bad_data = 0;
    pending_duplicate = 0;
    pending_over_credit = 0;
    history_count = 0;
    frozen_ack = ACK_AFTER_INIT;
    ack_gap_max = 0;
    watch_armed = 0;
    evidence = 0;
    watch_seq = 0;
    watch_from = 0;
    probe_step = PROBE_IDLE;
    probe_force = 0;
    probe_launch = 0;
    probe_nack = 0;
    probe_round_trip = 0;
    probe_done = 0;
    stale_armed = 0;
    stale_left = 0;
    stale_seq = 0;
    expected = 0;
    nack_outstanding = 0;
    force_count = 0;
    last_valid = 0;
    last_crd_vn = 0;
    for (int v = 0; v < N_VN; v++) begin
      credit[v] = 0;
      last_seen[v] = 0;
      occupancy[v] = 0;
      freed[v] = 0;
    end
    for (int i = 0; i <= PHY_LATENCY_MAX; i++) begin
      tx_line[i] = '0;
      rx_line[i] = '0;
    end
    sent_new = 0;
    accepted = 0;
    crc_errors = 0;
    bad_sent = 0;
    dup_sent = 0;
    nacks_seen = 0;
    nacks_sent = 0;
    replays = 0;
    timeouts = 0;
    duplicates = 0;
    ahead = 0;
    inits = 0;
    idle_run = 0;
  endtask

  // ask for one NACK unless one is outstanding
  task automatic request_nack();
    if (!nack_outstanding) begin
      nack_outstanding = 1;
      nack_pending = 1;
    end
  endtask

  // go-back-N from a sequence number
  task automatic start_replay(logic [7:0] from);
    replaying = 1;
    replay_ptr = from;
    replays++;
  endtask

  // ack, nack and credit fields of a good flit received in UP
  task automatic take_fields(logic [FLIT_W-1:0] flit);
    logic [7:0] ack;
    logic [1:0] vn;
    logic [CRD_W-1:0] delta;
    ack = flit[F_ACK +: SEQ_W];
    if (in_window(ack)) begin
      unacked -= int'(8'(ack - oldest)) + 1;
      oldest = ack + 1;
      timer = 0;
      consecutive_timeouts = 0;
      if (replaying && unacked == 0)
        replaying = 0;
      else if (replaying && !in_window(replay_ptr))
        replay_ptr = oldest;
    end else if (ack != 8'(oldest - 1))
      fail($sformatf("partner %0d cycle %0d: ack %0d outside the window %0d..%0d", INDEX, cycle, ack,
                     oldest, next_seq));
    if (flit[F_NACK]) begin
      nacks_seen++;
      probe_nack_seen();
      if (in_window(ack + 1))
        start_replay(ack + 1);
      else if (8'(ack + 1) != next_seq)
        fail($sformatf("partner %0d cycle %0d: NACK for %0d outside the window", INDEX, cycle, ack + 1));
    end
    vn = flit[F_CRD_VN +: 2];
    delta = flit[F_CRD_CNT +: CRD_W] - last_seen[vn];
    last_seen[vn] = flit[F_CRD_CNT +: CRD_W];
    credit[vn] += int'(delta);
    if (credit[vn] > FABRIC_CREDITS)
      fail($sformatf("partner %0d cycle %0d: vn %0d holds %0d credits for a buffer of %0d", INDEX, cycle,
                     vn, credit[vn], FABRIC_CREDITS));
  endtask

  // a good control flit: link state exchange
  task automatic take_control(logic [FLIT_W-1:0] flit);
    link_state_e peer;
    peer = link_state_e'(flit[STATE_W-1:0]);
    if (flit[PAYLOAD_W-1:STATE_W] != 0 || flit[F_VN +: VN_W] != 0 || flit[F_DST +: NODE_W] != 0 ||
        flit[F_SEQ +: SEQ_W] != 0)
      fail($sformatf("partner %0d cycle %0d: control flit with stray bits %h", INDEX, cycle, flit));
    if ((peer == LINK_INIT || peer == LINK_READY) &&
        (flit[F_ACK +: SEQ_W] != ACK_AFTER_INIT || flit[F_NACK] || flit[F_CRD_CNT +: CRD_W] != 0))
      fail($sformatf("partner %0d cycle %0d: %s control flit with ack %0d nack %0d crd_cnt %0d", INDEX, cycle,
                     peer.name(), flit[F_ACK +: SEQ_W], flit[F_NACK], flit[F_CRD_CNT +: CRD_W]));
    case (state)
      LINK_INIT:
        if (quiet >= INIT_QUIET && (peer == LINK_INIT || peer == LINK_READY))
          peer_seen = 1;
      LINK_READY:
        if (peer == LINK_READY || peer == LINK_UP)
          go_up();
      LINK_UP:
        if (peer == LINK_INIT || peer == LINK_DOWN)
          enter_init();
      default: ;
    endcase
  endtask

  // READY to UP: the DUT's buffer is empty
  task automatic go_up();
    state = LINK_UP;
    for (int v = 0; v < N_VN; v++)
      credit[v] = FABRIC_CREDITS;
  endtask

  // a good data flit in UP: sequence check and accept
  task automatic take_data(logic [FLIT_W-1:0] flit, logic [31:0] stamp);
    logic [7:0] seq;
    int vn;
    seq = flit[F_SEQ +: SEQ_W];
    vn = int'(flit[F_VN +: VN_W]);
    if (seq == expected) begin
      if (cfg.force_nack_every != 0 && force_count + 1 >= int'(cfg.force_nack_every)) begin
        force_count = 0;
        request_nack();
      end else if (occupancy[vn] >= PARTNER_PER_VN) begin
        if (!cfg.overflow_ok)
          fail($sformatf("partner %0d cycle %0d: data flit on vn %0d without a credit", INDEX, cycle, vn));
        ahead++;
        request_nack();
      end else begin
        if (cfg.freeze_ack && int'(8'(seq - frozen_ack)) > ack_gap_max)
          ack_gap_max = int'(8'(seq - frozen_ack));
        if (cfg.freeze_ack && int'(8'(seq - frozen_ack)) > RPL_DEPTH)
          fail($sformatf("partner %0d cycle %0d: data flit %0d with the ack frozen at %0d", INDEX, cycle, seq,
                         frozen_ack));
        force_count++;
        occupancy[vn]++;
        expected++;
        evidence = 0;
        nack_outstanding = 0;
        accepted++;
        deliver(INDEX, flit & ~OVERLAY_MASK, longint'(stamp));
      end
    end else if (int'(8'(expected - seq)) >= 1 && int'(8'(expected - seq)) <= DUPLICATE_SPAN)
      duplicates++;
    else begin
      ahead++;
      request_nack();
    end
  endtask

  // a DUT flit reaches this end, before any loss on the wire; the seq of a bad flit is only a hint
  // here, and the bench's bad flits differ from good ones in CRC bit 0 alone
  task automatic watch_arrival(logic [FLIT_W-1:0] flit);
    logic [7:0] seq;
    seq = flit[F_SEQ +: SEQ_W];
    if (!flit[F_KIND]) begin
      if (flit[STATE_W-1:0] != LINK_UP)
        watch_armed = 0;
      return;
    end
    if (int'(8'(seq - expected)) < DUPLICATE_SPAN)
      evidence = 1;
    if (watch_armed && seq == watch_seq)
      watch_armed = 0;
  endtask

  // a NACK leaves this end
  function automatic void watch_nack(bit lost);
    if (lost || !evidence || state != LINK_UP || watch_armed)
      return;
    watch_armed = 1;
    watch_seq = expected;
    watch_from = cycle;
  endfunction

  // the DUT has had its time to replay
  task automatic watch_step();
    if (state != LINK_UP)
      watch_armed = 0;
    if (watch_armed &&
        cycle - watch_from > longint'(2 * (phy_latency + 1) + NACK_USE + REPLAY_DELAY + READ_TO_PHY + REPLAY_SLACK)) begin
      fail($sformatf("partner %0d cycle %0d: NACK for %0d sent at cycle %0d, no replay of it yet", INDEX, cycle,
                     watch_seq, watch_from));
      watch_armed = 0;
    end
  endtask

  // one flit out of the receive line
  task automatic receive(line_t line);
    logic [FLIT_W-1:0] flit;
    bit was_up;
    if (!line.valid) begin
      idle_run++;
      watch_armed = 0;
      return;
    end
    idle_run = 0;
    flit = line.flit[FLIT_W-1:0];
    watch_arrival(flit);
    if (flit[F_KIND] && $urandom_range(PERMILLE - 1) < int'(cfg.rx_drop_pm))
      return;
    if (state == LINK_DOWN)
      return;
    if (link_crc(flit) != line.flit[F_CRC +: CRC_W]) begin
      crc_errors++;
      if (state == LINK_UP)
        request_nack();
      return;
    end
    was_up = state == LINK_UP;
    if (!flit[F_KIND])
      take_control(flit);
    else if (state == LINK_READY)
      go_up();
    else if (was_up)
      take_data(flit, line.stamp);
    if (was_up && state == LINK_UP)
      take_fields(flit);
  endtask

  // crd_vn of the DUT steps by one on every flit it sends
  task automatic check_rotation(logic valid, logic [LINK_W-1:0] flit);
    logic [1:0] vn;
    vn = flit[F_CRD_VN +: 2];
    if (valid && last_valid && link_crc(flit[FLIT_W-1:0]) == flit[F_CRC +: CRC_W] && vn != 2'(last_crd_vn + 1))
      fail($sformatf("partner %0d cycle %0d: crd_vn %0d follows %0d", INDEX, cycle, vn, last_crd_vn));
    last_valid = valid;
    if (valid)
      last_crd_vn = vn;
  endtask

  // stale stream: the DUT restarted and this end has not noticed
  function automatic bit stale_trigger(line_t line);
    logic [FLIT_W-1:0] flit;
    if (!stale_armed || state != LINK_UP)
      return 0;
    if (idle_run >= STALE_TRIGGER)
      return 1;
    if (!line.valid || line.flit[F_KIND])
      return 0;
    flit = line.flit[FLIT_W-1:0];
    return link_crc(flit) == line.flit[F_CRC +: CRC_W] &&
           (flit[STATE_W-1:0] == LINK_INIT || flit[STATE_W-1:0] == LINK_DOWN);
  endfunction

  // free own receive entries at the set rate
  task automatic free_entries();
    for (int v = 0; v < N_VN; v++)
      if (occupancy[v] > 0 && $urandom_range(PERCENT - 1) < int'(cfg.free_pct)) begin
        occupancy[v]--;
        if (state == LINK_UP)
          freed[v]++;
      end
  endtask

  // link state changes that need no flit
  task automatic link_step();
    if (!cfg.enable) begin
      state = LINK_DOWN;
      return;
    end
    if (down_left > 0) begin
      down_left--;
      if (down_left == 0)
        enter_init();
      return;
    end
    if (stale_left > 0)
      return;
    case (state)
      LINK_DOWN:
        enter_init();
      LINK_INIT: begin
        quiet++;
        if (quiet >= INIT_QUIET && peer_seen && held() == 0)
          state = LINK_READY;
      end
      LINK_UP:
        if (unacked == 0)
          timer = 0;
        else begin
          timer++;
          if (timer >= int'(cfg.retry_timeout)) begin
            timer = 0;
            timeouts++;
            if (probe_step == PROBE_RECOVER)
              fail($sformatf("partner %0d cycle %0d: the replay behind a poisoned flit was lost, retry timeout",
                             INDEX, cycle));
            consecutive_timeouts++;
            if (consecutive_timeouts >= int'(cfg.n_reinit))
              enter_init();
            else
              start_replay(oldest);
          end
        end
      default: ;
    endcase
  endtask

  // next VN with a credit, round robin; -1 for none
  function automatic int pick_vn();
    int vn;
    for (int k = 1; k <= N_VN; k++) begin
      vn = (int'(vn_rotation) + k) % N_VN;
      if (cfg.vn_mask[vn] && credit[vn] > 0) begin
        vn_rotation = 2'(vn);
        return vn;
      end
    end
    return -1;
  endfunction

  // data flit for this cycle, if any: replay, duplicate or new
  function automatic bit next_data(output logic [FLIT_W-1:0] flit);
    int vn;
    logic [7:0] seq;
    if (replaying) begin
      flit = replay_mem[replay_ptr[6:0]];
      replay_ptr++;
      if (replay_ptr == next_seq)
        replaying = 0;
      return 1;
    end
    if (pending_duplicate && unacked > 0) begin
      pending_duplicate = 0;
      dup_sent++;
      seq = next_seq - 1;
      flit = replay_mem[seq[6:0]];
      return 1;
    end
    if (probe_step != PROBE_IDLE && !probe_force)
      return 0;
    if (!probe_force && (!cfg.traffic || unacked >= PARTNER_WINDOW))
      return 0;
    if (!force_data && !probe_force && $urandom_range(PERCENT - 1) >= int'(cfg.rate_pct))
      return 0;
    vn = pending_over_credit ? int'(cfg.over_vn) : pick_vn();
    if (vn < 0)
      return 0;
    pending_over_credit = 0;
    credit[vn]--;
    flit = make_flit(INDEX, pick_node(cfg.dst_mask), vn, cycle + longint'(phy_latency));
    inject(INDEX, flit);
    history[history_count % STALE_HISTORY] = flit;
    history_count++;
    flit[F_KIND] = 1'b1;
    flit[F_SEQ +: SEQ_W] = next_seq;
    replay_mem[next_seq[6:0]] = flit;
    next_seq++;
    unacked++;
    sent_new++;
    return 1;
  endfunction

  // old flit numbered as if the link had restarted
  function automatic logic [FLIT_W-1:0] stale_flit();
    logic [FLIT_W-1:0] flit;
    int count;
    count = history_count < STALE_HISTORY ? history_count : STALE_HISTORY;
    flit = count == 0 ? '0 : history[int'(stale_seq) % count];
    flit[F_KIND] = 1'b1;
    flit[F_SEQ +: SEQ_W] = stale_seq;
    stale_seq++;
    return flit;
  endfunction

  // a NACK from the DUT during the probe
  task automatic probe_nack_seen();
    case (probe_step)
      PROBE_TIME_WAIT: begin
        probe_round_trip = int'(cycle - probe_launch);
        probe_step = PROBE_CLEAR;
      end
      PROBE_SEND_WAIT: begin
        if (int'(cycle - probe_launch) != probe_round_trip)
          fail($sformatf("partner %0d cycle %0d: probe NACK after %0d cycles, %0d when timed", INDEX, cycle,
                         cycle - probe_launch, probe_round_trip));
        probe_nack = cycle;
        probe_step = PROBE_RECOVER;
      end
      default: ;
    endcase
  endtask

  // probe steps that need no flit
  task automatic probe_step_on();
    case (probe_step)
      PROBE_CLEAR_WAIT:
        if (unacked == 0)
          probe_step = PROBE_SEND;
      PROBE_RECOVER:
        if (unacked == 0) begin
          if (cycle - probe_nack > longint'(4 * phy_latency + PROBE_SLACK))
            fail($sformatf("partner %0d cycle %0d: replay behind a poisoned flit acknowledged %0d cycles after the NACK",
                           INDEX, cycle, cycle - probe_nack));
          probe_done++;
          probe_step = PROBE_IDLE;
        end
      default: ;
    endcase
  endtask

  // the flit launched this cycle
  function automatic line_t transmit();
    line_t line;
    logic [FLIT_W-1:0] flit;
    bit data;
    bit bad;
    line = '0;
    if (state == LINK_DOWN || down_left > 0)
      return line;
    data = 0;
    flit = '0;
    if (stale_left > 0) begin
      stale_left--;
      if (stale_left[0]) begin
        flit = stale_flit();
        data = 1;
      end
    end else if (state == LINK_UP && !pending_bad_ctrl) begin
      probe_force = probe_step == PROBE_CLEAR || (probe_step == PROBE_SEND_WAIT && !replaying &&
                    cycle - probe_launch >= longint'(probe_round_trip - PROBE_PAIR) &&
                    cycle - probe_launch < longint'(probe_round_trip));
      data = next_data(flit);
      if (data && probe_step == PROBE_CLEAR)
        probe_step = PROBE_CLEAR_WAIT;
      else if (data && probe_force)
        pending_bad_data = 1;
      probe_force = 0;
    end
    force_data = 0;
    if (!data) begin
      flit = '0;
      flit[STATE_W-1:0] = state;
    end
    if (!cfg.freeze_ack || state != LINK_UP)
      frozen_ack = expected - 1;
    flit[F_ACK +: SEQ_W] = frozen_ack;
    flit[F_NACK] = nack_pending;
    flit[F_CRD_VN +: 2] = crd_rotation;
    flit[F_CRD_CNT +: CRD_W] = state == LINK_UP ? freed[crd_rotation] : '0;
    crd_rotation++;
    if (nack_pending) begin
      nack_pending = 0;
      nacks_sent++;
    end
    bad = 0;
    if (data) begin
      if (pending_bad_data || $urandom_range(PERMILLE - 1) < int'(cfg.err_data_pm)) begin
        pending_bad_data = 0;
        bad = 1;
      end
    end else if (state == LINK_UP && unacked == 0 && !replaying && !nack_pending &&
                 (probe_step == PROBE_TIME || probe_step == PROBE_SEND)) begin
      bad = 1;
      probe_launch = cycle;
      probe_step = probe_step == PROBE_TIME ? PROBE_TIME_WAIT : PROBE_SEND_WAIT;
    end else if (pending_bad_ctrl || $urandom_range(PERMILLE - 1) < int'(cfg.err_ctrl_pm)) begin
      bad = 1;
      if (pending_bad_ctrl)
        force_data = 1;
      pending_bad_ctrl = 0;
    end
    line.flit = {link_crc(flit), flit};
    if (bad)
      line.flit[F_CRC] = ~line.flit[F_CRC];
    line.valid = 1;
    if (data && $urandom_range(PERMILLE - 1) < int'(cfg.drop_data_pm))
      line.valid = 0;
    if (flit[F_NACK] && cfg.drop_nack)
      line.valid = 0;
    if (cfg.mute)
      line.valid = 0;
    if (bad && line.valid)
      bad_sent++;
    if (flit[F_NACK])
      watch_nack(bad || !line.valid);
    line.stamp = 32'(cycle + longint'(phy_latency));
    return line;
  endfunction

  // CYCLE
  always @(posedge clk) begin
    line_t arriving;
    if (!rst_n) begin
      clear_all();
      phy_rx_valid <= 1'b0;
      phy_rx_flit <= '0;
    end else begin
      for (int i = PHY_LATENCY_MAX; i > 0; i--)
        rx_line[i] = rx_line[i-1];
      rx_line[0].valid = phy_tx_valid;
      rx_line[0].flit = phy_tx_flit;
      rx_line[0].stamp = 32'(cycle - 1);
      if (phy_tx_valid && phy_tx_flit[F_KIND])
        seen_on_wire(phy_tx_flit[FLIT_W-1:0] & ~OVERLAY_MASK);
      check_rotation(phy_tx_valid, phy_tx_flit);
      arriving = rx_line[phy_latency];

      if (pulse.restart) begin
        state = LINK_DOWN;
        down_left = RESTART_DOWN;
      end
      if (pulse.bad_ctrl_then_data)
        pending_bad_ctrl = 1;
      if (pulse.bad_data)
        pending_bad_data = 1;
      if (pulse.duplicate)
        pending_duplicate = 1;
      if (pulse.over_credit)
        pending_over_credit = 1;
      if (pulse.poison_probe && probe_step == PROBE_IDLE)
        probe_step = PROBE_TIME;
      if (cfg.stale_cycles == 0)
        stale_armed = 1;
      if (stale_trigger(arriving)) begin
        stale_armed = 0;
        stale_left = int'(cfg.stale_cycles);
        stale_seq = 0;
      end

      if (stale_left == 0)
        receive(arriving);
      free_entries();
      link_step();
      probe_step_on();
      watch_step();

      for (int i = PHY_LATENCY_MAX; i > 0; i--)
        tx_line[i] = tx_line[i-1];
      tx_line[0] = transmit();
      phy_rx_valid <= tx_line[phy_latency].valid;
      phy_rx_flit <= tx_line[phy_latency].flit;
    end

    stat.state <= state;
    stat.sent_new <= sent_new;
    stat.accepted <= accepted;
    stat.crc_errors <= crc_errors;
    stat.bad_sent <= bad_sent;
    stat.dup_sent <= dup_sent;
    stat.nacks_seen <= nacks_seen;
    stat.nacks_sent <= nacks_sent;
    stat.probe_busy <= probe_step != PROBE_IDLE;
    stat.probe_done <= probe_done;
    stat.ack_gap_max <= ack_gap_max;
    stat.replays <= replays;
    stat.timeouts <= timeouts;
    stat.duplicates <= duplicates;
    stat.ahead <= ahead;
    stat.inits <= inits;
    stat.unacked <= unacked;
    stat.occupancy <= held();
    stat.idle_run <= idle_run;
    for (int v = 0; v < N_VN; v++)
      stat.credit[8*v +: 8] <= 8'(credit[v]);
  end

endmodule
