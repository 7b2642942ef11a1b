`timescale 1ns/1ps
// Self-checking bench of fls_top with four link partners and a coherence engine.
module fls_tb;
  import fls_pkg::*;
  import fls_tb_pkg::*;

  localparam int RESET_CYCLES = 8;           // fab_rst_n low, at least 4
  localparam int RESET_MIN = 4;              // the shortest fab_rst_n pulse allowed
  localparam int RESET_SETTLE = 3;           // edges before every output shows the reset
  localparam real RESET_FALL = 0.25;         // periods from time 0 to the first fall of fab_rst_n, before edge 1 at 0.5
  localparam real PERIOD_DEFAULT_NS = 1.0;   // fab_clk period without +period_ns
  localparam int RELEASE_LIMIT = 6;          // edges from release to ahb_hreadyout
  localparam int RELEASE_EDGE = 3;           // the edge that releases the internal resets
  localparam int ENABLE_SETTLE = 4;          // edges for a PORT_ENABLE write to reach the PHY
  localparam int UP_LIMIT = 1500;            // cycles for links to come up
  localparam int DRAIN_LIMIT = 4000;
  localparam int SETTLE_CYCLES = 300;        // after the last flit that must arrive
  localparam int WATCHDOG_DEFAULT = 40000;
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;
  localparam logic [3:0] ALL_PORTS = 4'hF;
  localparam logic [3:0] ALL_VN = 4'hF;

  // DUT PINS
  logic fab_clk, fab_rst_n, scan_clk, scan_en, test_mode;
  logic [SCAN_ALL-1:0] scan_in, scan_out;
  logic [LINK_W-1:0] rx_flit [N_FABRIC];
  logic [LINK_W-1:0] tx_flit [N_FABRIC];
  logic [N_FABRIC-1:0] rx_valid, tx_valid;
  logic [FLIT_W-1:0] lcl_in_flit, lcl_out_flit;
  logic lcl_in_valid, lcl_out_valid, lcl_rdy, lcl_peer_rdy;
  logic [N_VN-1:0] lcl_in_crd, lcl_out_crd;
  logic ahb_hsel, ahb_hwrite, ahb_hready, ahb_hreadyout, ahb_hresp;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata, ahb_hrdata;

  // BENCH STATE
  longint cycle;
  int phy_latency;
  int watchdog;
  real period_ns;
  string test;
  logic model_rst_n;
  partner_cfg_t partner_cfg [N_FABRIC];
  partner_pulse_t partner_pulse [N_FABRIC];
  partner_stat_t partner_stat [N_FABRIC];
  engine_cfg_t engine_cfg;
  engine_stat_t engine_stat;
  logic [3:0] enable_shadow;                 // PORT_ENABLE as last written
  int enable_age [N_FABRIC];                 // edges since that bit or the reset changed
  bit reset_seen;
  int reset_low;
  int since_release;
  logic ready_was;                           // ahb_hreadyout at the previous edge
  bit local_was;                             // lcl_rdy and lcl_peer_rdy both high at the previous edge
  int quiet_left;                            // cycles of the local link's quiet time still to come
  bit measure;
  int measured;
  int rx_data [N_FABRIC];
  int tx_data [N_FABRIC];
  int lcl_in_count, lcl_out_count;
  int tx_data_total [N_FABRIC];              // data flits launched by each port
  int tx_bad_total [N_FABRIC];               // of those, launched with a bad CRC

  fls_top dut (
    .fab_clk, .fab_rst_n, .scan_clk, .scan_en, .test_mode, .scan_in, .scan_out,
    .phy0_rx_flit(rx_flit[0]), .phy0_rx_valid(rx_valid[0]), .phy0_tx_flit(tx_flit[0]), .phy0_tx_valid(tx_valid[0]),
    .phy1_rx_flit(rx_flit[1]), .phy1_rx_valid(rx_valid[1]), .phy1_tx_flit(tx_flit[1]), .phy1_tx_valid(tx_valid[1]),
    .phy2_rx_flit(rx_flit[2]), .phy2_rx_valid(rx_valid[2]), .phy2_tx_flit(tx_flit[2]), .phy2_tx_valid(tx_valid[2]),
    .phy3_rx_flit(rx_flit[3]), .phy3_rx_valid(rx_valid[3]), .phy3_tx_flit(tx_flit[3]), .phy3_tx_valid(tx_valid[3]),
    .lcl_in_flit, .lcl_in_valid, .lcl_in_crd, .lcl_out_flit, .lcl_out_valid, .lcl_out_crd,
    .lcl_rdy, .lcl_peer_rdy,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hrdata, .ahb_hreadyout, .ahb_hresp
  );

  for (genvar p = 0; p < N_FABRIC; p++) begin : g_partner
    fls_tb_partner #(.INDEX(p)) u_partner (
      .clk(fab_clk), .rst_n(model_rst_n), .cycle, .phy_latency, .cfg(partner_cfg[p]), .pulse(partner_pulse[p]),
      .stat(partner_stat[p]), .phy_rx_flit(rx_flit[p]), .phy_rx_valid(rx_valid[p]),
      .phy_tx_flit(tx_flit[p]), .phy_tx_valid(tx_valid[p])
    );
  end

  fls_tb_engine u_engine (
    .clk(fab_clk), .rst_n(model_rst_n), .cycle, .cfg(engine_cfg), .stat(engine_stat),
    .lcl_in_flit, .lcl_in_valid, .lcl_in_crd, .lcl_out_flit, .lcl_out_valid, .lcl_out_crd,
    .lcl_rdy, .lcl_peer_rdy
  );

  // CLOCK
  // the fab_clk period; the first reset reads it at time 0 too, before the clock's process may have run
  function automatic real period_arg();
    real value;
    if (!$value$plusargs("period_ns=%f", value))
      value = PERIOD_DEFAULT_NS;
    return value;
  endfunction

  initial begin
    period_ns = period_arg();
    fab_clk = 0;
    forever #(period_ns / 2.0) fab_clk = ~fab_clk;
  end

  // AHB MASTER
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_result [int];
  bit ahb_done [int];
  int ahb_next;
  int ahb_addr_op;
  int ahb_data_op;
  logic ahb_data_busy;                       // a data phase is open

  // one bus slave: hready follows our hreadyout only in our data phase
  assign ahb_hready = !ahb_data_busy || ahb_hreadyout;

  always @(posedge fab_clk) begin
    if (!model_rst_n) begin
      ahb_next = 0;
      ahb_addr_op = -1;
      ahb_data_op = -1;
      ahb_data_busy <= 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_haddr <= '0;
      ahb_hwrite <= 1'b0;
      ahb_hsize <= HSIZE_WORD;
      ahb_hwdata <= '0;
    end else if (ahb_hready) begin
      if (ahb_data_op >= 0) begin
        ahb_result[ahb_data_op] = ahb_ops[ahb_data_op].write ? 32'h0 : ahb_hrdata;
        ahb_done[ahb_data_op] = 1;
      end
      ahb_data_op = ahb_addr_op;
      ahb_data_busy <= ahb_data_op >= 0;
      if (ahb_data_op >= 0)
        ahb_hwdata <= ahb_ops[ahb_data_op].data;
      if (ahb_next < ahb_ops.size()) begin
        ahb_addr_op = ahb_next;
        ahb_next++;
        ahb_hsel <= 1'b1;
        ahb_htrans <= HTRANS_NONSEQ;
        ahb_haddr <= ahb_ops[ahb_addr_op].addr;
        ahb_hwrite <= ahb_ops[ahb_addr_op].write;
      end else begin
        ahb_addr_op = -1;
        ahb_hsel <= 1'b0;
        ahb_htrans <= HTRANS_IDLE;
      end
    end
  end

  // queue a transfer; returns its number
  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] data);
    ahb_op_t op;
    op.write = write;
    op.addr = addr;
    op.data = data;
    ahb_ops.push_back(op);
    return ahb_ops.size() - 1;
  endfunction

  // wait for a transfer to finish; returns read data
  task automatic ahb_wait(int op, output logic [31:0] data);
    while (!ahb_done.exists(op))
      @(negedge fab_clk);
    data = ahb_result[op];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    ahb_wait(ahb_push(1, addr, data), unused);
    if (addr == ADDR_PORT_ENABLE) begin
      for (int p = 0; p < N_FABRIC; p++)
        if (enable_shadow[p] != data[p])
          enable_age[p] = 0;
      enable_shadow = data[N_FABRIC-1:0];
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    ahb_wait(ahb_push(0, addr, '0), data);
  endtask

  // read and compare
  task automatic expect_reg(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    ahb_read(addr, got);
    if (got !== want)
      fail($sformatf("cycle %0d: %s at %h reads %h, expected %h", cycle, what, addr, got, want));
  endtask

  // CYCLE COUNT AND PIN CHECKS
  always @(posedge fab_clk) begin
    cycle <= cycle + 1;
    if (cycle > longint'(watchdog)) begin
      fail($sformatf("watchdog at cycle %0d", cycle));
      $fatal(1, "BENCH FAIL watchdog");
    end

    if (!fab_rst_n) begin
      reset_low++;
      since_release = 0;
    end else begin
      reset_low = 0;
      since_release++;
    end
    if (reset_low >= RESET_SETTLE)
      reset_seen = 1;
    for (int p = 0; p < N_FABRIC; p++) begin
      enable_age[p]++;
      tx_data_total[p] += int'(tx_valid[p] && tx_flit[p][F_KIND]);
      if (tx_valid[p] && tx_flit[p][F_KIND])
        tx_bad_total[p] += int'(link_crc(tx_flit[p][FLIT_W-1:0]) != tx_flit[p][F_CRC +: CRC_W]);
    end

    if (reset_seen) begin
      if (ahb_hresp !== 1'b0)
        fail($sformatf("cycle %0d: ahb_hresp is not OKAY", cycle));
      if (lcl_rdy !== (ahb_hreadyout && quiet_left == 0))
        fail($sformatf("cycle %0d: lcl_rdy %b with ahb_hreadyout %b and %0d cycles of the quiet time left", cycle,
                       lcl_rdy, ahb_hreadyout, quiet_left));
      if (reset_low >= RESET_SETTLE && (ahb_hreadyout || lcl_rdy || tx_valid != 0))
        fail($sformatf("cycle %0d: outputs active in reset", cycle));
      if (since_release > RELEASE_LIMIT && !ahb_hreadyout)
        fail($sformatf("cycle %0d: ahb_hreadyout still 0 after the reset", cycle));
      // fab_rst_n changes at the falling edge, half a cycle from any sampling edge, so the release
      // edge has no spread here. A value seen at an edge was set at the edge before.
      if (fab_rst_n && ahb_hreadyout && !ready_was && since_release != RELEASE_EDGE + 1)
        fail($sformatf("cycle %0d: ahb_hreadyout rose at edge %0d after fab_rst_n rose, expected %0d", cycle,
                       since_release - 1, RELEASE_EDGE));
      if (fab_rst_n && since_release == RELEASE_EDGE + 1 && !ahb_hreadyout)
        fail($sformatf("cycle %0d: ahb_hreadyout still 0 at edge %0d after fab_rst_n rose", cycle, RELEASE_EDGE));
      for (int p = 0; p < N_FABRIC; p++)
        if (!enable_shadow[p] && enable_age[p] > ENABLE_SETTLE && tx_valid[p])
          fail($sformatf("cycle %0d: port %0d sends while disabled", cycle, p));
    end

    ready_was = ahb_hreadyout;

    // LOCAL QUIET TIME
    // After lcl_peer_rdy falls from a cycle with both levels high, lcl_rdy is 0 for LOCAL_QUIET cycles and
    // otherwise equals ahb_hreadyout.
    if (ahb_hreadyout !== 1'b1)
      quiet_left = 0;
    else if (local_was && !(lcl_rdy && lcl_peer_rdy))
      quiet_left = LOCAL_QUIET;
    else if (quiet_left > 0)
      quiet_left--;
    local_was = lcl_rdy && lcl_peer_rdy;

    if (measure) begin
      measured++;
      for (int p = 0; p < N_FABRIC; p++) begin
        rx_data[p] += int'(rx_valid[p] && rx_flit[p][F_KIND]);
        tx_data[p] += int'(tx_valid[p] && tx_flit[p][F_KIND]);
      end
      lcl_in_count += int'(lcl_in_valid);
      lcl_out_count += int'(lcl_out_valid);
    end
  end

  // REPLAY MONITOR
  // A data flit numbered below the one before it starts a replay, which runs one flit a cycle up to
  // the highest number sent.
  logic [SEQ_W-1:0] tx_last_seq [N_FABRIC];
  logic [SEQ_W-1:0] tx_top_seq [N_FABRIC];
  longint replay_last [N_FABRIC];            // edge that will show the replay's last flit
  longint replay_first [N_FABRIC];           // edge that showed the latest replay's first flit
  longint rx_last [N_FABRIC];                // edge that last showed phyN_rx_valid

  always @(posedge fab_clk) begin
    logic [SEQ_W-1:0] seq;
    for (int p = 0; p < N_FABRIC; p++) begin
      if (rx_valid[p])
        rx_last[p] = cycle;
      if (tx_valid[p] && tx_flit[p][F_KIND]) begin
        seq = tx_flit[p][F_SEQ +: SEQ_W];
        if (seq != SEQ_W'(tx_last_seq[p] + 1'b1)) begin
          replay_last[p] = cycle + longint'(SEQ_W'(tx_top_seq[p] - seq));
          replay_first[p] = cycle;
        end
        if (SEQ_W'(seq - tx_top_seq[p]) < SEQ_W'(DUPLICATE_SPAN))
          tx_top_seq[p] = seq;
        tx_last_seq[p] = seq;
      end
    end
  end

  // phyN_tx_valid stays high from INIT until DOWN
  logic [N_FABRIC-1:0] tx_valid_was;
  always @(posedge fab_clk) begin
    for (int p = 0; p < N_FABRIC; p++)
      if (reset_seen && tx_valid_was[p] && !tx_valid[p] && enable_shadow[p] && enable_age[p] > ENABLE_SETTLE &&
          fab_rst_n && since_release > RELEASE_LIMIT)
        fail($sformatf("cycle %0d: port %0d stopped sending while enabled", cycle, p));
    tx_valid_was <= tx_valid;
  end

  // SETUP HELPERS

  // every partner enabled and idle, engine ready and idle, frees at full rate
  task automatic models_default();
    for (int p = 0; p < N_FABRIC; p++) begin
      partner_cfg[p] = '0;
      partner_cfg[p].enable = 1;
      partner_cfg[p].rate_pct = 7'(PERCENT);
      partner_cfg[p].vn_mask = ALL_VN;
      partner_cfg[p].free_pct = 7'(PERCENT);
      partner_cfg[p].retry_timeout = RETRY_TIMEOUT_RESET;
      partner_cfg[p].n_reinit = N_REINIT_RESET;
      partner_pulse[p] = '0;
    end
    engine_cfg = '0;
    engine_cfg.ready = 1;
    engine_cfg.rate_pct = 7'(PERCENT);
    engine_cfg.vn_mask = ALL_VN;
    engine_cfg.free_pct = 7'(PERCENT);
    engine_cfg.per_vn = 8'(ENGINE_PER_VN);
  endtask

  // destination nodes of a source
  task automatic send_to(int src, logic [31:0] nodes);
    if (src == LOCAL)
      engine_cfg.dst_mask = nodes;
    else
      partner_cfg[src].dst_mask = nodes;
  endtask

  // traffic on or off for every source
  task automatic traffic(bit on);
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].traffic = on;
    engine_cfg.traffic = on;
  endtask

  // every source to one output each, out[i] for input i
  task automatic permutation(int out0, int out1, int out2, int out3, int out4);
    send_to(0, nodes_to(out0));
    send_to(1, nodes_to(out1));
    send_to(2, nodes_to(out2));
    send_to(3, nodes_to(out3));
    send_to(LOCAL, nodes_to(out4));
  endtask

  // every source to every output, ports 0 to 3 only where up
  task automatic uniform(logic [N_PORT-1:0] outputs);
    logic [31:0] nodes;
    nodes = '0;
    for (int o = 0; o < N_PORT; o++)
      if (outputs[o])
        nodes |= nodes_to(o);
    for (int s = 0; s < N_PORT; s++)
      send_to(s, nodes);
  endtask

  task automatic pulse_partner(int p, partner_pulse_t value);
    partner_pulse[p] = value;
    @(negedge fab_clk);
    partner_pulse[p] = '0;
  endtask

  // the same pulse to every partner
  task automatic pulse_all(partner_pulse_t value);
    for (int p = 0; p < N_FABRIC; p++)
      partner_pulse[p] = value;
    @(negedge fab_clk);
    for (int p = 0; p < N_FABRIC; p++)
      partner_pulse[p] = '0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge fab_clk);
  endtask

  // DUT reset: fab_rst_n low for a number of cycles
  task automatic block_reset(int cycles);
    fab_rst_n = 0;
    wait_cycles(cycles);
    fab_rst_n = 1;
    for (int p = 0; p < N_FABRIC; p++)
      enable_age[p] = 0;
    enable_shadow = '0;
  endtask

  // wait until the registers answer
  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!ahb_hreadyout && waited < RELEASE_LIMIT * 2) begin
      @(negedge fab_clk);
      waited++;
    end
  endtask

  // node id, route table and the given port enables
  task automatic program_dut(logic [3:0] enables);
    int op;
    logic [31:0] unused;
    op = ahb_push(1, ADDR_NODE_ID, own_node);
    for (int n = 0; n < N_NODE; n++)
      op = ahb_push(1, ADDR_ROUTE + 12'(ADDR_WORD * n), route_plan(n));
    ahb_wait(op, unused);
    ahb_write(ADDR_PORT_ENABLE, 32'(enables));
    for (int p = 0; p < N_FABRIC; p++)
      enable_age[p] = 0;
  endtask

  // link state of a port over AHB
  task automatic link_state(int p, output int state);
    logic [31:0] value;
    ahb_read(port_reg(p, PR_LINK_STATE), value);
    state = int'(value[1:0]);
  endtask

  // both ends of the given ports UP, and the local link
  task automatic wait_up(logic [3:0] ports, string phase);
    longint start;
    int state;
    bit all_up;
    start = cycle;
    do begin
      all_up = engine_stat.link;
      for (int p = 0; p < N_FABRIC; p++)
        if (ports[p]) begin
          link_state(p, state);
          all_up &= partner_stat[p].state == LINK_UP && state == int'(LINK_UP);
        end
      if (cycle - start > longint'(UP_LIMIT)) begin
        fail($sformatf("%s: cycle %0d: links %b not up", phase, cycle, ports));
        return;
      end
    end while (!all_up);
  endtask

  // wait until nothing that must arrive is on its way, or a limit
  task automatic wait_delivered(int limit);
    int waited;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(negedge fab_clk);
      waited++;
    end
  endtask

  // stop traffic and wait until every flit that must arrive has
  task automatic drain(string phase);
    traffic(0);
    wait_delivered(DRAIN_LIMIT);
    if (outstanding() > 0)
      fail($sformatf("%s: %0d flits still on their way after %0d cycles", phase, outstanding(), DRAIN_LIMIT));
    wait_cycles(SETTLE_CYCLES);
    settle(cycle);
  endtask

  // measurement window
  task automatic measure_window(int cycles);
    for (int p = 0; p < N_FABRIC; p++) begin
      rx_data[p] = 0;
      tx_data[p] = 0;
    end
    lcl_in_count = 0;
    lcl_out_count = 0;
    measured = 0;
    measure = 1;
    wait_cycles(cycles);
    measure = 0;
  endtask

  // rate of a count over the window, percent of one flit a cycle
  function automatic real rate_pct(int count);
    return PERCENT * real'(count) / real'(measured);
  endfunction

  // lowest rate of the window over both directions of the ports in a mask
  function automatic real lowest_rate(logic [N_PORT-1:0] ports);
    real lowest;
    lowest = PERCENT;
    for (int p = 0; p < N_FABRIC; p++)
      if (ports[p]) begin
        lowest = rate_pct(rx_data[p]) < lowest ? rate_pct(rx_data[p]) : lowest;
        lowest = rate_pct(tx_data[p]) < lowest ? rate_pct(tx_data[p]) : lowest;
      end
    if (ports[LOCAL]) begin
      lowest = rate_pct(lcl_in_count) < lowest ? rate_pct(lcl_in_count) : lowest;
      lowest = rate_pct(lcl_out_count) < lowest ? rate_pct(lcl_out_count) : lowest;
    end
    return lowest;
  endfunction

  // window rates, one line
  task automatic show_rates(string phase);
    $display("%s: %0d cycles, data flits rx %0d %0d %0d %0d tx %0d %0d %0d %0d local in %0d out %0d", phase,
             measured, rx_data[0], rx_data[1], rx_data[2], rx_data[3], tx_data[0], tx_data[1], tx_data[2],
             tx_data[3], lcl_in_count, lcl_out_count);
  endtask

  // read the six counters of a port
  task automatic read_counters(int p, output int counts [N_COUNTER]);
    logic [31:0] value;
    for (int c = 0; c < N_COUNTER; c++) begin
      ahb_read(port_reg(p, COUNTER_OFFSET[c]), value);
      counts[c] = int'(value);
    end
  endtask

  // clear every counter
  task automatic clear_counters();
    int op;
    logic [31:0] unused;
    op = ahb_push(1, ADDR_LOCAL_DISCARD, '0);
    for (int p = 0; p < N_FABRIC; p++)
      for (int c = 0; c < N_COUNTER; c++)
        op = ahb_push(1, port_reg(p, COUNTER_OFFSET[c]), '0);
    ahb_wait(op, unused);
  endtask

  // counters of the ports in a mask must be zero; names the finding
  task automatic expect_quiet(logic [3:0] ports, string what);
    int counts [N_COUNTER];
    for (int p = 0; p < N_FABRIC; p++)
      if (ports[p]) begin
        read_counters(p, counts);
        if (counts[0] != 0 || counts[1] != 0 || counts[2] != 0 || counts[3] != 0 || counts[4] != 0)
          fail($sformatf("%s: port %0d counters crc %0d seq %0d nack %0d timeout %0d replay %0d", what, p,
                         counts[0], counts[1], counts[2], counts[3], counts[4]));
        if (partner_stat[p].crc_errors != 0 || partner_stat[p].nacks_seen != 0 || partner_stat[p].ahead != 0)
          fail($sformatf("%s: partner %0d saw crc %0d nack %0d ahead %0d", what, p, partner_stat[p].crc_errors,
                         partner_stat[p].nacks_seen, partner_stat[p].ahead));
      end
  endtask

  // credits all back, nothing unacknowledged, engine at its two entries a VN
  task automatic expect_idle(logic [3:0] ports, string phase);
    for (int p = 0; p < N_FABRIC; p++)
      if (ports[p]) begin
        if (partner_stat[p].unacked != 0)
          fail($sformatf("%s: partner %0d has %0d flits unacknowledged", phase, p, partner_stat[p].unacked));
        for (int v = 0; v < N_VN; v++)
          if (int'(partner_stat[p].credit[8*v +: 8]) != FABRIC_CREDITS)
            fail($sformatf("%s: partner %0d holds %0d credits on vn %0d", phase, p, partner_stat[p].credit[8*v +: 8], v));
      end
    for (int v = 0; v < N_VN; v++)
      if (int'(engine_stat.credit[8*v +: 8]) != LCL_IN_PER_VN)
        fail($sformatf("%s: engine holds %0d lcl_in credits on vn %0d", phase, engine_stat.credit[8*v +: 8], v));
  endtask

  // ERR_INJECT for the ports of a mask, then wait until each has sent its bad data flit
  task automatic inject_errors(logic [3:0] ports);
    int bad [N_FABRIC];
    longint start;
    bit waiting;
    for (int p = 0; p < N_FABRIC; p++)
      bad[p] = tx_bad_total[p];
    ahb_write(ADDR_ERR_INJECT, 32'(ports));
    start = cycle;
    do begin
      @(negedge fab_clk);
      waiting = 0;
      for (int p = 0; p < N_FABRIC; p++)
        waiting |= ports[p] && tx_bad_total[p] == bad[p];
    end while (waiting && cycle - start < longint'(DRAIN_LIMIT));
    if (waiting)
      fail($sformatf("cycle %0d: ERR_INJECT %b gave no bad data flit", cycle, ports));
  endtask

  // every partner probes a replay right behind a poisoned flit; the partner checks each
  task automatic poison_probes(string phase);
    int done [N_FABRIC];
    int waited;
    bit busy;
    for (int p = 0; p < N_FABRIC; p++)
      done[p] = partner_stat[p].probe_done;
    for (int p = 0; p < N_FABRIC; p++)
      partner_pulse[p] = '{poison_probe: 1, default: 0};
    wait_cycles(1);
    for (int p = 0; p < N_FABRIC; p++)
      partner_pulse[p] = '0;
    waited = 0;
    do begin
      wait_cycles(1);
      waited++;
      busy = 0;
      for (int p = 0; p < N_FABRIC; p++)
        busy |= partner_stat[p].probe_busy || partner_stat[p].probe_done == done[p];
    end while (busy && waited < PROBE_LIMIT);
    for (int p = 0; p < N_FABRIC; p++)
      if (partner_stat[p].probe_done != done[p] + 1)
        fail($sformatf("%s: poison probe of partner %0d finished %0d times in %0d cycles", phase, p,
                       partner_stat[p].probe_done - done[p], waited));
  endtask

  // one replay on port p, then PORT_ENABLE bit p cleared so that the switch sees the port leave UP
  // as the output sends its holding entries
  task automatic disable_at_replay_end(int p, int lead);
    longint start;
    start = cycle;
    replay_last[p] = 0;
    inject_errors(4'(1 << p));
    while (replay_last[p] < start && cycle - start < longint'(DRAIN_LIMIT))
      @(negedge fab_clk);
    if (replay_last[p] < start)
      fail($sformatf("cycle %0d: no replay on port %0d after ERR_INJECT", cycle, p));
    while (cycle < replay_last[p] - longint'(lead))
      @(negedge fab_clk);
    ahb_write(ADDR_PORT_ENABLE, 32'(ALL_PORTS & ~(1 << p)));
  endtask

  // open or close the loss window of one port, both directions
  task automatic disturb(int p, bit open);
    disturb_output(p, open);
    window_in[p] = open;
  endtask

  // name a finding that this run exercises
  task automatic finding(string id, string text);
    $display("finding %s: %s", id, text);
  endtask

  // RUN LENGTHS, cycles
  localparam int WARMUP = 200;
  localparam int WINDOW = 1000;
  localparam int MARGIN = 100;               // after a link is up again, before its loss window closes
  localparam int DROP_WINDOWS = 4;           // loss windows at most, until every port has met a loss each way
  localparam int RETRY_SHORT = 64;           // RETRY_TIMEOUT for runs that want timeouts
  localparam int REINIT_SHORT = 2;           // N_REINIT in partner_down
  localparam int REINIT_LONG = 13;           // then this, so that every bit of the field is both 0 and 1
  localparam int CONTENTION_MIN_PCT = 90;    // busy share of a contended output
  localparam int LATENCY_LIMIT = 16;         // PHY in to PHY out without contention, cycles
  localparam int ERR_WRITES = 4;             // ERR_INJECT writes a port in nack_load
  localparam logic [7:0] NACK_EVERY = 8'd6;  // forced NACK rate, one in-sequence flit in this many
  localparam logic [3:0] FORCED_PORTS = 4'b1011;  // partners that force NACKs in nack_load
  // A PORT_ENABLE write issued this many cycles before the last replayed flit shows at the pins
  // takes the port out of UP as the switch sends the first holding entry; one more for each entry.
  localparam int DISABLE_LEAD = 6;
  localparam int PROBE_LIMIT = 1000;         // cycles for the poison probes of every port
  localparam int CREDIT_BURSTS = 5;          // partner frees for 1 to 5 cycles at a time
  localparam int FREEZE_CYCLES = 200;        // acks frozen, under RETRY_TIMEOUT's reset value
  localparam int LOWER_PORT = 3;             // port whose RETRY_TIMEOUT is lowered under its running count
  localparam int RETRY_LONG = 300;           // RETRY_TIMEOUT while the count runs; bits 2, 3, 5 and 8 set
  localparam int RETRY_LOWERED = 100;        // then this, below the count; the replay must follow within it
  localparam int LOWER_AT = 200;             // cycles since the last flit from the muted partner at the write
  localparam int REINIT_MAX = 15;            // N_REINIT, so that no timeout here sends the port to INIT
  localparam int SHORT_DROP_MAX = 3;         // lcl_peer_rdy low 1 to this many cycles, under LOCAL_QUIET
  localparam int SHORT_DROP_OFFSETS = 8;     // drops of each length, 0 to 7 cycles after a flit reaches the engine
  localparam int SHORT_DROP_GAP = 40;        // cycles between drops, for the link to rise and the VNs to fill again
  localparam int SHORT_DROP_ENTRIES = 1;     // engine entries a VN, so that one stale flit shows

  // WORKLOAD: error-free permutations over all five ports
  task automatic run_workload();
    real lowest;
    real rate;
    real window_from;
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "workload");
    finding("DR-1", "local input at full rate, in the throughput figure");
    finding("DR-8", "inputs 1 and 2 granted a cycle later keep order and latency");
    finding("N-1", $sformatf("link partners at a PHY latency of %0d cycles each way", phy_latency));
    clear_counters();
    lowest = PERCENT;

    permutation(3, 2, 1, 0, LOCAL);
    traffic(1);
    wait_cycles(WARMUP);
    window_from = $realtime;
    latency_on = 1;
    measure_window(WINDOW);
    latency_on = 0;
    show_rates("permutation 0>3 1>2 2>1 3>0 4>4");
    rate = lowest_rate('1);
    lowest = rate < lowest ? rate : lowest;

    // empty the queues so that the next permutation starts uncontended
    traffic(0);
    wait_delivered(DRAIN_LIMIT);
    permutation(1, LOCAL, 0, 2, 3);
    traffic(1);
    wait_cycles(WARMUP);
    latency_on = 1;
    measure_window(WINDOW);
    show_rates("permutation 0>1 1>4 2>0 3>2 4>3");
    rate = lowest_rate('1);
    lowest = rate < lowest ? rate : lowest;
    latency_on = 0;
    $display("FIGURE window_from_ns %0d", int'(window_from));
    $display("FIGURE window_to_ns %0d", int'($realtime));
    $display("FIGURE throughput_pct %0.1f", lowest);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (lowest < PERCENT)
      fail($sformatf("workload: throughput %0.1f%%, below one flit a cycle", lowest));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("workload: latency %0d cycles, above %0d", latency_max, LATENCY_LIMIT));

    drain("workload");
    expect_quiet(ALL_PORTS, "workload");
    expect_reg(ADDR_LOCAL_DISCARD, 0, "LOCAL_DISCARD");
    for (int p = 0; p < N_FABRIC; p++) begin
      expect_reg(port_reg(p, PR_DISCARD), 0, "DISCARD");
      if (partner_stat[p].sent_new <= SEQ_SPAN || partner_stat[p].accepted <= SEQ_SPAN)
        fail($sformatf("workload: port %0d carried %0d and %0d flits, no sequence wrap", p, partner_stat[p].sent_new,
                       partner_stat[p].accepted));
    end
    expect_idle(ALL_PORTS, "workload");
  endtask

  // REGS: reset values, fields, read-only and unmapped words, counters
  task automatic run_regs();
    logic [11:0] unmapped [7];
    logic [31:0] value;
    int op;
    int counts [N_COUNTER];
    int crc_before;
    unmapped = '{12'h018, 12'h07C, 12'h11C, 12'h17C, 12'h180, 12'h200, 12'hFFC};
    finding("DR-4", "link state and discard counts readable over AHB");

    // reset values
    expect_reg(ADDR_NODE_ID, 0, "NODE_ID reset");
    expect_reg(ADDR_PORT_ENABLE, 0, "PORT_ENABLE reset");
    expect_reg(ADDR_RETRY_TIMEOUT, 32'(RETRY_TIMEOUT_RESET), "RETRY_TIMEOUT reset");
    expect_reg(ADDR_N_REINIT, 32'(N_REINIT_RESET), "N_REINIT reset");
    expect_reg(ADDR_ERR_INJECT, 0, "ERR_INJECT reset");
    expect_reg(ADDR_LOCAL_DISCARD, 0, "LOCAL_DISCARD reset");
    for (int n = 0; n < N_NODE; n++)
      expect_reg(ADDR_ROUTE + 12'(ADDR_WORD * n), 0, "ROUTE reset");
    for (int p = 0; p < N_FABRIC; p++)
      for (int c = 0; c <= N_COUNTER; c++)
        expect_reg(port_reg(p, 12'(ADDR_WORD * c)), 0, "port register reset");
    foreach (unmapped[u])
      expect_reg(unmapped[u], 0, "unmapped word");

    // fields, widths and undecoded address bits
    ahb_write(ADDR_NODE_ID, '1);
    expect_reg(ADDR_NODE_ID, 32'h1F, "NODE_ID field");
    ahb_write(ADDR_NODE_ID + 12'd2, 32'hFFFF_FFE6);
    expect_reg(ADDR_NODE_ID, 32'h06, "NODE_ID through a byte address");
    ahb_write(ADDR_RETRY_TIMEOUT, 32'hABCD_1234);
    expect_reg(ADDR_RETRY_TIMEOUT, 32'h1234, "RETRY_TIMEOUT field");
    ahb_write(ADDR_N_REINIT, 32'hFFFF_FFF9);
    expect_reg(ADDR_N_REINIT, 32'h9, "N_REINIT field");
    ahb_write(ADDR_PORT_ENABLE, 32'hFFFF_FFF0);
    expect_reg(ADDR_PORT_ENABLE, 32'h0, "PORT_ENABLE field");
    for (int n = 0; n < N_NODE; n++)
      op = ahb_push(1, ADDR_ROUTE + 12'(ADDR_WORD * n), 32'hFFFF_FFF8 | 32'((n * 5) % 8));
    ahb_wait(op, value);
    for (int n = 0; n < N_NODE; n++)
      expect_reg(ADDR_ROUTE + 12'(ADDR_WORD * n), 32'((n * 5) % 8), "ROUTE field");
    ahb_write(ADDR_ERR_INJECT, 32'h0);
    expect_reg(ADDR_ERR_INJECT, 0, "ERR_INJECT reads 0");

    // writes that must change nothing
    ahb_write(ADDR_LOCAL_DISCARD, '1);
    expect_reg(ADDR_LOCAL_DISCARD, 0, "LOCAL_DISCARD after a write");
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_write(port_reg(p, PR_LINK_STATE), '1);
      expect_reg(port_reg(p, PR_LINK_STATE), 0, "LINK_STATE after a write");
    end
    foreach (unmapped[u]) begin
      ahb_write(unmapped[u], '1);
      expect_reg(unmapped[u], 0, "unmapped word after a write");
    end
    expect_reg(ADDR_NODE_ID, 32'h06, "NODE_ID after unmapped writes");

    // a read right behind a write to the same register
    op = ahb_push(1, ADDR_ROUTE + 12'(ADDR_WORD * 5), 32'h3);
    op = ahb_push(0, ADDR_ROUTE + 12'(ADDR_WORD * 5), '0);
    ahb_wait(op, value);
    if (value != 32'h3)
      fail($sformatf("regs: read behind a write returns %h", value));
    ahb_write(ADDR_RETRY_TIMEOUT, 32'(RETRY_TIMEOUT_RESET));
    ahb_write(ADDR_N_REINIT, 32'(N_REINIT_RESET));

    // counters from known events
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "regs");
    clear_counters();
    uniform('1);
    traffic(1);
    wait_cycles(WARMUP);
    crc_before = partner_stat[1].crc_errors;
    inject_errors(4'h2);
    for (int k = 0; k < 3; k++) begin
      pulse_partner(2, '{bad_data: 1, default: 0});
      wait_cycles(MARGIN);
    end
    read_counters(2, counts);
    if (counts[0] != 3 || counts[2] != int'(partner_stat[2].nacks_seen) || counts[1] == 0)
      fail($sformatf("regs: port 2 counts crc %0d seq %0d nack %0d, partner sent 3 bad flits and saw %0d NACKs",
                     counts[0], counts[1], counts[2], partner_stat[2].nacks_seen));
    read_counters(1, counts);
    if (counts[4] == 0 || int'(partner_stat[1].crc_errors) != crc_before + 1)
      fail($sformatf("regs: port 1 replay count %0d, partner saw %0d bad flits after ERR_INJECT", counts[4],
                     int'(partner_stat[1].crc_errors) - crc_before));
    for (int c = 0; c < N_COUNTER; c++) begin
      ahb_write(port_reg(2, COUNTER_OFFSET[c]), 32'h5A5A_5A5A);
      expect_reg(port_reg(2, COUNTER_OFFSET[c]), 0, "counter after a write");
    end

    // a write and an event on one edge: the write wins, on every port's DISCARD
    for (int p = 0; p < N_FABRIC; p++)
      disturb(p, 1);
    uniform(5'b01111);
    ahb_write(ADDR_PORT_ENABLE, 32'h0);
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_read(port_reg(p, PR_DISCARD), value);
      if (value == 0)
        fail($sformatf("regs: DISCARD[%0d] does not count while port %0d is disabled", p, p));
      op = ahb_push(1, port_reg(p, PR_DISCARD), '0);
      op = ahb_push(0, port_reg(p, PR_DISCARD), '0);
      ahb_wait(op, value);
      if (value != 0)
        fail($sformatf("regs: DISCARD[%0d] reads %0d right after its clearing write", p, value));
      expect_reg(port_reg(p, PR_LINK_STATE), 32'(LINK_DOWN), "LINK_STATE of a disabled port");
    end
    wait_cycles(MARGIN / 2);
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_read(port_reg(p, PR_DISCARD), value);
      if (value == 0)
        fail($sformatf("regs: DISCARD[%0d] stops counting after its clearing write", p));
    end
    ahb_write(ADDR_PORT_ENABLE, 32'hF);
    wait_up(ALL_PORTS, "regs");
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++)
      disturb(p, 0);

    // LOCAL_DISCARD from the engine's ready
    disturb_output(LOCAL, 1);
    uniform('1);
    engine_cfg.ready = 0;
    wait_cycles(MARGIN);
    ahb_read(ADDR_LOCAL_DISCARD, value);
    if (value == 0)
      fail("regs: LOCAL_DISCARD does not count while the engine is not ready");
    ahb_write(ADDR_LOCAL_DISCARD, '0);
    engine_cfg.ready = 1;
    wait_cycles(MARGIN);
    disturb_output(LOCAL, 0);
    drain("regs");
    $display("regs: counter saturation at 0xFFFF needs 65535 events and is not reached in a short run");
    expect_idle(ALL_PORTS, "regs");
  endtask

  // CRC ERRORS: bad data and control flits both ways, directed cases
  task automatic run_crc_errors();
    int counts [N_COUNTER];
    int injected [N_FABRIC];
    int crc_before [N_FABRIC];
    finding("DR-3", "bad control then good data, bad data then good data, duplicate then expected");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "crc_errors");
    clear_counters();
    for (int p = 0; p < N_FABRIC; p++) begin
      crc_before[p] = partner_stat[p].crc_errors;
      injected[p] = 0;
      partner_cfg[p].rate_pct = 7'd70;
      partner_cfg[p].err_data_pm = 10'd15;
      partner_cfg[p].err_ctrl_pm = 10'd15;
    end
    engine_cfg.rate_pct = 7'd70;
    uniform('1);
    traffic(1);
    wait_cycles(WARMUP);
    for (int p = 0; p < N_FABRIC; p++) begin
      pulse_partner(p, '{bad_ctrl_then_data: 1, default: 0});
      wait_cycles(MARGIN / 2);
      pulse_partner(p, '{bad_data: 1, default: 0});
      wait_cycles(MARGIN / 2);
      pulse_partner(p, '{duplicate: 1, default: 0});
      wait_cycles(MARGIN / 2);
    end
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < N_FABRIC; p++) begin
        inject_errors(4'(1 << p));
        injected[p]++;
      end
    inject_errors(ALL_PORTS);
    for (int p = 0; p < N_FABRIC; p++) begin
      injected[p]++;
      partner_cfg[p].err_data_pm = 0;
      partner_cfg[p].err_ctrl_pm = 0;
    end
    wait_cycles(MARGIN);
    poison_probes("crc_errors");
    drain("crc_errors");
    for (int p = 0; p < N_FABRIC; p++) begin
      read_counters(p, counts);
      $display("crc_errors: port %0d crc %0d seq %0d nack %0d timeout %0d replay %0d, partner bad %0d",
               p, counts[0], counts[1], counts[2], counts[3], counts[4], partner_stat[p].bad_sent);
      if (counts[0] != int'(partner_stat[p].bad_sent))
        fail($sformatf("crc_errors: CRC_ERR[%0d] %0d, partner sent %0d bad flits", p, counts[0], partner_stat[p].bad_sent));
      // a NACK can ride on a data flit that ERR_INJECT corrupted
      if (counts[2] < int'(partner_stat[p].nacks_seen) || counts[2] > int'(partner_stat[p].nacks_seen + partner_stat[p].crc_errors))
        fail($sformatf("crc_errors: NACK[%0d] %0d, partner saw %0d and %0d bad flits", p, counts[2],
                       partner_stat[p].nacks_seen, partner_stat[p].crc_errors));
      if (int'(partner_stat[p].crc_errors) - crc_before[p] != injected[p])
        fail($sformatf("crc_errors: partner %0d saw %0d bad flits for %0d ERR_INJECT writes", p,
                       int'(partner_stat[p].crc_errors) - crc_before[p], injected[p]));
      if (counts[1] == 0 || counts[4] == 0 || partner_stat[p].dup_sent == 0)
        fail($sformatf("crc_errors: port %0d missed a case (seq %0d replay %0d duplicates sent %0d)", p, counts[1],
                       counts[4], partner_stat[p].dup_sent));
    end
    expect_idle(ALL_PORTS, "crc_errors");
  endtask

  // every port has replayed and sent a NACK, and ports 1 and 2, whose NACKs are lost, have timed out
  task automatic drops_seen(output bit seen);
    int counts [N_COUNTER];
    seen = 1;
    for (int p = 0; p < N_FABRIC; p++) begin
      read_counters(p, counts);
      if (counts[4] == 0 || counts[2] == 0 || ((p == 1 || p == 2) && counts[3] == 0))
        seen = 0;
    end
  endtask

  // DROPS: lost data flits both ways and lost NACKs, so both ends time out
  task automatic run_drops();
    int counts [N_COUNTER];
    int inits [N_FABRIC];
    bit seen;
    finding("DR-3", "back-to-back flits across replays after flits and NACKs are lost on the wire");
    program_dut(ALL_PORTS);
    ahb_write(ADDR_RETRY_TIMEOUT, RETRY_SHORT);
    wait_up(ALL_PORTS, "drops");
    clear_counters();
    for (int p = 0; p < N_FABRIC; p++) begin
      inits[p] = partner_stat[p].inits;
      partner_cfg[p].rate_pct = 7'd60;
      partner_cfg[p].retry_timeout = 16'(RETRY_SHORT);
      partner_cfg[p].drop_data_pm = 10'd10;
      partner_cfg[p].rx_drop_pm = 10'd10;
      partner_cfg[p].drop_nack = p == 1 || p == 2;
    end
    engine_cfg.rate_pct = 7'd60;
    uniform('1);
    traffic(1);
    wait_cycles(WINDOW + WARMUP);
    // Losses are random at 10 per mille, so one window can pass a port without a loss one way.
    for (int w = 1; w < DROP_WINDOWS; w++) begin
      drops_seen(seen);
      if (seen)
        break;
      wait_cycles(WINDOW);
    end
    traffic(0);
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++) begin
      partner_cfg[p].drop_data_pm = 0;
      partner_cfg[p].rx_drop_pm = 0;
      partner_cfg[p].drop_nack = 0;
    end
    drain("drops");
    for (int p = 0; p < N_FABRIC; p++) begin
      read_counters(p, counts);
      $display("drops: port %0d seq %0d nack %0d timeout %0d replay %0d, partner nacks %0d timeouts %0d", p,
               counts[1], counts[2], counts[3], counts[4], partner_stat[p].nacks_sent, partner_stat[p].timeouts);
      if (counts[4] == 0 || counts[2] == 0)
        fail($sformatf("drops: port %0d replayed %0d times and sent %0d NACKs", p, counts[4], counts[2]));
      if ((p == 1 || p == 2) && counts[3] == 0)
        fail($sformatf("drops: port %0d never timed out with its NACKs lost", p));
      if (partner_stat[p].inits != inits[p])
        fail($sformatf("drops: link %0d re-initialized", p));
    end
    expect_idle(ALL_PORTS, "drops");
  endtask

  // NACK LOAD: forced NACKs at full rate on outputs 0 and 3 under full load
  task automatic run_nack_load();
    int counts [N_COUNTER];
    int crc_before [N_FABRIC];
    int unseen_before [N_FABRIC];
    finding("DR-7", "hold registered at the switch pins, replays on the longest ports under full load");
    finding("N-4", "replayed flits keep their numbers and arrive in order");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "nack_load");
    clear_counters();
    for (int p = 0; p < N_FABRIC; p++)
      unseen_before[p] = unseen_out[p];
    permutation(3, 0, LOCAL, 1, 2);
    for (int p = 0; p < N_FABRIC; p++)
      if (FORCED_PORTS[p])
        partner_cfg[p].force_nack_every = NACK_EVERY;
    traffic(1);
    wait_cycles(WARMUP);
    for (int p = 0; p < N_FABRIC; p++)
      crc_before[p] = partner_stat[p].crc_errors;
    for (int k = 0; k < ERR_WRITES; k++)
      inject_errors(4'b1001);
    wait_cycles(WINDOW);
    for (int p = 0; p < N_FABRIC; p += N_FABRIC - 1)
      if (int'(partner_stat[p].crc_errors) - crc_before[p] != ERR_WRITES)
        fail($sformatf("nack_load: partner %0d saw %0d bad flits for %0d ERR_INJECT writes during replays", p,
                       int'(partner_stat[p].crc_errors) - crc_before[p], ERR_WRITES));

    // PORT_ENABLE bit p cleared at the end of a replay, so that the port leaves UP while its output
    // holds flits; no output here gets flits from its own input, so no input loss mixes in
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].force_nack_every = 0;
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++)
      for (int lead = DISABLE_LEAD; lead < DISABLE_LEAD + N_HOLD; lead++) begin
        disturb(p, 1);
        disable_at_replay_end(p, lead);
        wait_cycles(MARGIN / 2);
        ahb_write(ADDR_PORT_ENABLE, 32'(ALL_PORTS));
        wait_up(4'(1 << p), $sformatf("nack_load port %0d", p));
        wait_cycles(MARGIN);
        disturb(p, 0);
      end
    drain("nack_load");
    for (int p = 0; p < N_FABRIC; p++) begin
      read_counters(p, counts);
      $display("nack_load: port %0d replay %0d timeout %0d discard %0d, partner NACKs %0d, lost before the PHY %0d", p,
               counts[4], counts[3], counts[5], partner_stat[p].nacks_sent, unseen_out[p] - unseen_before[p]);
      if (FORCED_PORTS[p] && counts[4] < int'(partner_stat[p].nacks_sent) / 2)
        fail($sformatf("nack_load: port %0d replayed %0d times for %0d NACKs", p, counts[4], partner_stat[p].nacks_sent));
      if (counts[5] != unseen_out[p] - unseen_before[p])
        fail($sformatf("nack_load: DISCARD[%0d] %0d, flits for output %0d lost before its PHY %0d", p, counts[5], p,
                       unseen_out[p] - unseen_before[p]));
      if (counts[5] == 0)
        fail($sformatf("nack_load: nothing discarded for port %0d while it was disabled", p));
    end
    expect_idle(ALL_PORTS, "nack_load");
  endtask

  // CREDIT STARVE: a partner and the engine free nothing, then slowly
  task automatic run_credit_starve();
    int counts [N_COUNTER];
    int start_counts [N_FABRIC][N_COUNTER];
    finding("R-5", "partner 2 frees nothing: exactly 16 flits a VN reach it, never a 17th");
    finding("R-3", "engine withholds lcl_out_crd: exactly its 16 entries a VN are filled");
    finding("DR-3", "a flit sent without a credit into a full VN is refused and resent");
    program_dut(ALL_PORTS);
    partner_cfg[1].retry_timeout = 16'd300;
    partner_cfg[1].n_reinit = 4'd15;
    wait_up(ALL_PORTS, "credit_starve");
    clear_counters();

    partner_cfg[2].free_pct = 0;
    uniform(5'b01101);
    send_to(1, nodes_to(LOCAL));
    traffic(1);
    wait_cycles(WARMUP * 2);
    if (partner_stat[2].occupancy != N_VN * PARTNER_PER_VN)
      fail($sformatf("credit_starve: partner 2 holds %0d flits, its buffer has %0d", partner_stat[2].occupancy,
                     N_VN * PARTNER_PER_VN));

    engine_cfg.withhold = 1;
    wait_cycles(WARMUP * 2);
    for (int v = 0; v < N_VN; v++)
      if (int'(engine_stat.occupancy[8*v +: 8]) != ENGINE_PER_VN)
        fail($sformatf("credit_starve: engine holds %0d flits on vn %0d, it announced %0d", engine_stat.occupancy[8*v +: 8],
                       v, ENGINE_PER_VN));
    // every input full; partner p sends one flit without a credit on vn p
    for (int p = 0; p < N_FABRIC; p++) begin
      partner_cfg[p].n_reinit = 4'd15;
      partner_cfg[p].over_vn = 2'(p);
    end
    for (int s = 0; s < N_PORT; s++)
      send_to(s, nodes_to(LOCAL));
    wait_cycles(WARMUP * 2);
    for (int p = 0; p < N_FABRIC; p++) begin
      if (partner_stat[p].credit != 0)
        fail($sformatf("credit_starve: partner %0d still has credits %h", p, partner_stat[p].credit));
      read_counters(p, start_counts[p]);
    end
    pulse_all('{over_credit: 1, default: 0});
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++) begin
      read_counters(p, counts);
      if (counts[1] == start_counts[p][1] || counts[2] != start_counts[p][2] + 1)
        fail($sformatf("credit_starve: flit without credit on vn %0d of port %0d gave %0d sequence errors, %0d NACKs",
                       p, p, counts[1] - start_counts[p][1], counts[2] - start_counts[p][2]));
    end

    engine_cfg.withhold = 0;
    engine_cfg.free_pct = 7'd10;
    partner_cfg[2].free_pct = 7'd5;
    wait_cycles(WINDOW);

    // every input to one fabric output whose partner frees in bursts of 1 to 5 cycles; each burst's
    // credits must be used exactly, so the partner fills again and never overflows
    engine_cfg.free_pct = 7'(PERCENT);
    partner_cfg[2].free_pct = 7'(PERCENT);
    for (int q = 0; q < N_FABRIC; q++) begin
      partner_cfg[q].free_pct = 0;
      uniform(N_PORT'(1 << q));
      wait_full(q, DRAIN_LIMIT, 0, "credit_starve");
      for (int k = 1; k <= CREDIT_BURSTS; k++) begin
        partner_cfg[q].free_pct = 7'(PERCENT);
        wait_cycles(k);
        partner_cfg[q].free_pct = 0;
        wait_full(q, MARGIN * 2, k, "credit_starve");
      end
      wait_cycles(MARGIN);
      partner_cfg[q].free_pct = 7'(PERCENT);
    end
    drain("credit_starve");
    expect_idle(ALL_PORTS, "credit_starve");
  endtask

  // wait until every partner holds all its credits again, lossable flits included
  task automatic wait_credits(int limit, string phase);
    int waited;
    bit short;
    waited = 0;
    do begin
      short = 0;
      for (int p = 0; p < N_FABRIC; p++)
        short |= partner_stat[p].credit != {N_VN{8'(FABRIC_CREDITS)}};
      wait_cycles(1);
      waited++;
    end while (short && waited < limit);
    if (short)
      fail($sformatf("%s: partner credits still short after %0d cycles", phase, limit));
  endtask

  // wait until a partner that frees nothing holds its whole buffer
  task automatic wait_full(int p, int limit, int burst, string phase);
    int waited;
    waited = 0;
    while (partner_stat[p].occupancy != N_VN * PARTNER_PER_VN && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (partner_stat[p].occupancy != N_VN * PARTNER_PER_VN)
      fail($sformatf("%s: partner %0d holds %0d flits %0d cycles after a %0d-cycle burst, its buffer has %0d", phase,
                     p, partner_stat[p].occupancy, limit, burst, N_VN * PARTNER_PER_VN));
  endtask

  // CONTENTION: every input to one output
  task automatic run_contention();
    int granted_before [N_PORT];
    int share;
    finding("DR-2", "zero NACKs and sequence errors with every input on one output");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "contention");
    clear_counters();
    for (int target = 2; target <= LOCAL; target += LOCAL - 2) begin
      uniform(N_PORT'(1 << target));
      traffic(1);
      wait_cycles(WARMUP);
      for (int s = 0; s < N_PORT; s++)
        granted_before[s] = delivered_pair[s][target];
      measure_window(WINDOW / 2);
      show_rates($sformatf("all inputs to output %0d", target));
      for (int s = 0; s < N_PORT; s++) begin
        share = (delivered_pair[s][target] - granted_before[s]) * PERCENT / measured;
        if (share < PERCENT / N_PORT / 2)
          fail($sformatf("contention: input %0d got %0d%% of output %0d", s, share, target));
      end
      if (rate_pct(target == LOCAL ? lcl_out_count : tx_data[target]) < CONTENTION_MIN_PCT)
        fail($sformatf("contention: output %0d busy in only %0d of %0d cycles", target,
                       target == LOCAL ? lcl_out_count : tx_data[target], measured));
    end

    // acks held back at full load: every port holds at RPL_HOLD_AT unacknowledged flits, within its
    // RPL_DEPTH entries, and the freeze ends before a retry timeout
    traffic(0);
    wait_delivered(DRAIN_LIMIT);
    permutation(3, 2, 1, 0, LOCAL);
    traffic(1);
    wait_cycles(WARMUP);
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].freeze_ack = 1;
    wait_cycles(FREEZE_CYCLES);
    for (int p = 0; p < N_FABRIC; p++) begin
      partner_cfg[p].freeze_ack = 0;
      if (partner_stat[p].ack_gap_max < RPL_HOLD_AT)
        fail($sformatf("contention: port %0d sent only %0d flits past a frozen ack", p, partner_stat[p].ack_gap_max));
    end
    drain("contention");
    expect_quiet(ALL_PORTS, "contention");
    expect_idle(ALL_PORTS, "contention");
  endtask

  // IDLE: long idle periods with control flits only, then data, with sequence wrap
  task automatic run_idle();
    finding("DR-2", "idle control flits never move a tail: zero NACKs and sequence errors after idle periods");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "idle");
    clear_counters();
    wait_cycles(WINDOW / 3);
    uniform('1);
    traffic(1);
    wait_cycles(WINDOW / 3);
    traffic(0);
    wait_cycles(WINDOW / 3);
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].rate_pct = 7'd30;
    engine_cfg.rate_pct = 7'd30;
    traffic(1);
    wait_cycles(WINDOW / 2);
    traffic(0);
    wait_cycles(WINDOW / 5);
    drain("idle");
    expect_quiet(ALL_PORTS, "idle");
    for (int p = 0; p < N_FABRIC; p++)
      if (partner_stat[p].sent_new <= SEQ_SPAN || partner_stat[p].accepted <= SEQ_SPAN)
        fail($sformatf("idle: port %0d carried %0d and %0d flits, no sequence wrap", p, partner_stat[p].sent_new,
                       partner_stat[p].accepted));
    expect_idle(ALL_PORTS, "idle");
  endtask

  // LINK RESET: partner restart with committed flits held, PORT_ENABLE toggled, idle restarts
  task automatic run_link_reset();
    int state;
    int crc_before;
    logic [31:0] value;
    logic [31:0] nacks [N_FABRIC];
    finding("DR-4", "one side reset or disabled in mid-traffic; other ports keep delivering, no duplicates");
    finding("R-1", "committed flits of port 1 held across its re-initialization, new flits go to a new output");
    finding("R-4", "restarts of one side with the other side idle");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "link_reset");
    clear_counters();

    // partner 1 restarts while its committed flits of one VN wait for the engine
    for (int v = 0; v < N_VN; v++) begin
      engine_cfg.withhold = 1;
      uniform(5'b01101);
      send_to(1, nodes_to(LOCAL));
      partner_cfg[1].vn_mask = 4'(1 << v);
      traffic(1);
      wait_cycles(WARMUP);
      disturb(1, 1);
      pulse_partner(1, '{restart: 1, default: 0});
      wait_cycles(WARMUP);
      link_state(1, state);
      if (state != int'(LINK_INIT))
        fail($sformatf("link_reset: port 1 in state %0d with committed flits on vn %0d, expected INIT", state, v));
      send_to(1, nodes_to(3));
      engine_cfg.withhold = 0;
      wait_up(4'b0010, "link_reset port 1");
      wait_cycles(MARGIN);
      disturb(1, 0);
    end
    partner_cfg[1].vn_mask = ALL_VN;

    // PORT_ENABLE bit 2 off and on in mid-traffic, ERR_INJECT while down
    uniform('1);
    wait_cycles(WARMUP);
    disturb(2, 1);
    crc_before = partner_stat[2].crc_errors;
    ahb_write(ADDR_PORT_ENABLE, 32'hB);
    wait_cycles(ENABLE_SETTLE);
    link_state(2, state);
    if (state != int'(LINK_DOWN))
      fail($sformatf("link_reset: disabled port 2 in state %0d", state));
    ahb_write(ADDR_ERR_INJECT, 32'h4);
    wait_cycles(MARGIN);
    ahb_write(ADDR_PORT_ENABLE, 32'hF);
    wait_up(4'b0100, "link_reset port 2");
    wait_cycles(MARGIN);
    disturb(2, 0);
    wait_cycles(WARMUP);
    if (int'(partner_stat[2].crc_errors) - crc_before != 1)
      fail($sformatf("link_reset: ERR_INJECT while down gave %0d bad flits after UP",
                     int'(partner_stat[2].crc_errors) - crc_before));
    ahb_read(port_reg(2, PR_DISCARD), value);
    if (value == 0)
      fail("link_reset: nothing discarded for disabled port 2");
    drain("link_reset traffic");

    // restarts with the far side idle
    disturb(3, 1);
    ahb_write(ADDR_PORT_ENABLE, 32'h7);
    wait_cycles(ENABLE_SETTLE);
    ahb_write(ADDR_PORT_ENABLE, 32'hF);
    wait_up(4'b1000, "link_reset idle port 3");
    disturb(3, 0);
    disturb(0, 1);
    pulse_partner(0, '{restart: 1, default: 0});
    wait_cycles(ENABLE_SETTLE * 4);
    wait_up(4'b0001, "link_reset idle partner 0");
    disturb(0, 0);

    // a NACK outstanding when the partner restarts goes with the link, so the first failure after UP
    // gets a NACK of its own
    for (int p = 0; p < N_FABRIC; p++)
      disturb(p, 1);
    pulse_all('{bad_ctrl_then_data: 1, default: 0});
    pulse_all('{restart: 1, default: 0});
    wait_cycles(ENABLE_SETTLE * 4);
    wait_up(ALL_PORTS, "link_reset idle restart");
    for (int p = 0; p < N_FABRIC; p++)
      ahb_read(port_reg(p, PR_NACK), nacks[p]);
    pulse_all('{bad_ctrl_then_data: 1, default: 0});
    wait_cycles(MARGIN);
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_read(port_reg(p, PR_NACK), value);
      if (value != nacks[p] + 1)
        fail($sformatf("link_reset: port %0d sent %0d NACKs for a bad flit after a restart", p, value - nacks[p]));
      disturb(p, 0);
    end
    uniform('1);
    traffic(1);
    wait_cycles(WARMUP);
    drain("link_reset");
    expect_idle(ALL_PORTS, "link_reset");
  endtask

  // LINK STALE: the partner keeps streaming old flits after our restart
  task automatic run_link_stale();
    int state;
    int counts [N_COUNTER];
    finding("R-2", "old flits numbered from 0 after PORT_ENABLE toggles are never accepted");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "link_stale");
    clear_counters();
    uniform('1);
    traffic(1);
    wait_cycles(WARMUP);
    partner_cfg[3].stale_cycles = 16'(WARMUP * 2);
    disturb(3, 1);
    ahb_write(ADDR_PORT_ENABLE, 32'h7);
    wait_cycles(ENABLE_SETTLE * 3);
    ahb_write(ADDR_PORT_ENABLE, 32'hF);
    for (int k = 0; k < 3; k++) begin
      wait_cycles(WARMUP / 2);
      link_state(3, state);
      if (state != int'(LINK_INIT))
        fail($sformatf("link_stale: port 3 in state %0d during the old stream, expected INIT", state));
    end
    wait_up(4'b1000, "link_stale");
    wait_cycles(MARGIN);
    disturb(3, 0);
    partner_cfg[3].stale_cycles = 0;
    wait_cycles(WARMUP);
    drain("link_stale");
    read_counters(3, counts);
    if (counts[0] != 0)
      fail($sformatf("link_stale: CRC_ERR[3] %0d", counts[0]));
    expect_idle(ALL_PORTS, "link_stale");
  endtask

  // PARTNER DOWN: partner 2 never comes up, partner 1 goes silent for a while
  task automatic run_partner_down();
    int reinit [2] = '{REINIT_SHORT, REINIT_LONG};
    int state;
    longint silent_from;
    int silent_for;
    int counts [N_COUNTER];
    logic [31:0] value;
    finding("R-5", "flits for down output 2 are discarded and never block the other outputs");
    finding("DR-4", "a partner that never comes up, and one that goes silent in mid-traffic");
    partner_cfg[2].enable = 0;
    program_dut(ALL_PORTS);
    ahb_write(ADDR_RETRY_TIMEOUT, RETRY_SHORT);
    ahb_write(ADDR_N_REINIT, REINIT_SHORT);
    disturb(2, 1);
    wait_up(4'b1011, "partner_down");
    link_state(2, state);
    if (state != int'(LINK_INIT))
      fail($sformatf("partner_down: port 2 in state %0d, expected INIT", state));
    clear_counters();

    permutation(2, 3, 2, 0, 1);
    traffic(1);
    wait_cycles(WARMUP);
    measure_window(WINDOW / 2);
    show_rates("partner 2 down, 0>2 1>3 3>0 4>1");
    if (lowest_rate(5'b01011) < PERCENT || lcl_in_count < measured)
      fail($sformatf("partner_down: healthy ports below full rate (%0.1f%%, local in %0d of %0d)",
                     lowest_rate(5'b01011), lcl_in_count, measured));

    // port 1 leaves UP after N_REINIT timeouts of RETRY_TIMEOUT, counted from the last ack
    foreach (reinit[k]) begin
      ahb_write(ADDR_N_REINIT, reinit[k]);
      ahb_write(port_reg(1, PR_TIMEOUT), '0);
      disturb(1, 1);
      partner_cfg[1].enable = 0;
      silent_from = cycle;
      do
        link_state(1, state);
      while (state == int'(LINK_UP) && cycle - silent_from < longint'(reinit[k] * RETRY_SHORT + WARMUP));
      silent_for = int'(cycle - silent_from);
      read_counters(1, counts);
      $display("partner_down: port 1 left UP %0d cycles after its partner fell silent, %0d timeouts", silent_for,
               counts[3]);
      if (state != int'(LINK_INIT) || counts[3] != reinit[k] || silent_for < reinit[k] * RETRY_SHORT ||
          silent_for > reinit[k] * RETRY_SHORT + 2 * phy_latency + MARGIN / 2)
        fail($sformatf("partner_down: port 1 in state %0d after %0d cycles and %0d timeouts, expected INIT after %0d",
                       state, silent_for, counts[3], reinit[k]));
      partner_cfg[1].enable = 1;
      wait_up(4'b1011, "partner_down partner 1 back");
      wait_cycles(MARGIN);
      disturb(1, 0);
    end
    wait_cycles(WARMUP);
    drain("partner_down");
    ahb_read(port_reg(2, PR_DISCARD), value);
    if (int'(value) != lost_out[2])
      fail($sformatf("partner_down: DISCARD[2] %0d, flits lost for output 2 %0d", value, lost_out[2]));

    // partner 2 comes up freeing nothing while every input sends to it; flits granted in discard mode
    // just before its up edge are dropped, so exactly its 16 credits a VN are used
    partner_cfg[2].free_pct = 0;
    uniform(N_PORT'(1 << 2));
    traffic(1);
    wait_cycles(WARMUP);
    partner_cfg[2].enable = 1;
    wait_up(4'b0100, "partner_down partner 2 up");
    wait_full(2, DRAIN_LIMIT, 0, "partner_down");
    wait_cycles(MARGIN);
    partner_cfg[2].free_pct = 7'(PERCENT);
    traffic(0);
    wait_credits(DRAIN_LIMIT, "partner_down");
    disturb(2, 0);
    drain("partner_down partner 2 up");
    lower_timeout(LOWER_PORT);
    expect_idle(ALL_PORTS, "partner_down");
  endtask

  // the edge of port p's first replay at the PHY after an edge, or 0 after a limit
  task automatic wait_replay(int p, longint after, int limit, output longint at);
    while (replay_first[p] <= after && cycle - after < longint'(limit))
      @(negedge fab_clk);
    at = replay_first[p] > after ? replay_first[p] : 0;
  endtask

  // RETRY TIMEOUT LOWERED: every flit from partner p is lost while port p sends, so the port sees no ack
  // progress. Timeouts in a row come RETRY_TIMEOUT apart. RETRY_TIMEOUT written below the cycles already
  // counted must give a replay at once, where a timer that waits for an equal count would wait for its
  // 16-bit wrap.
  task automatic lower_timeout(int p);
    longint muted_at;
    longint written;
    longint first;
    longint second;
    int waited;
    int counts [N_COUNTER];
    ahb_write(ADDR_RETRY_TIMEOUT, RETRY_LONG);
    ahb_write(ADDR_N_REINIT, REINIT_MAX);
    uniform(N_PORT'(1 << p));
    traffic(1);
    partner_cfg[p].traffic = 0;
    wait_cycles(WARMUP);

    // two timeouts in a row
    ahb_write(port_reg(p, PR_TIMEOUT), '0);
    ahb_write(port_reg(p, PR_REPLAY), '0);
    partner_cfg[p].mute = 1;
    muted_at = cycle;
    wait_replay(p, muted_at, RETRY_LONG + MARGIN, first);
    wait_replay(p, first, RETRY_LONG + MARGIN, second);
    $display("partner_down: port %0d replays at the PHY %0d and %0d cycles after its partner fell silent", p,
             first - muted_at, second - muted_at);
    if (first == 0 || second == 0 || second - first != longint'(RETRY_LONG))
      fail($sformatf("partner_down: port %0d replays at cycles %0d and %0d without ack progress, RETRY_TIMEOUT %0d", p,
                     first, second, RETRY_LONG));
    partner_cfg[p].mute = 0;
    wait_cycles(MARGIN);
    read_counters(p, counts);
    if (counts[3] != 2 || counts[4] != 2)
      fail($sformatf("partner_down: port %0d counted %0d timeouts and %0d replays for two", p, counts[3], counts[4]));

    // RETRY_TIMEOUT lowered under the count
    ahb_write(port_reg(p, PR_TIMEOUT), '0);
    ahb_write(port_reg(p, PR_REPLAY), '0);
    partner_cfg[p].mute = 1;
    muted_at = cycle;
    while (cycle - rx_last[p] < longint'(LOWER_AT) && cycle - muted_at < longint'(LOWER_AT + 2 * PHY_LATENCY_MAX))
      @(negedge fab_clk);
    waited = int'(cycle - rx_last[p]);
    if (replay_first[p] > muted_at)
      fail($sformatf("partner_down: port %0d replayed %0d cycles after its partner fell silent, RETRY_TIMEOUT %0d", p,
                     replay_first[p] - muted_at, RETRY_LONG));
    ahb_write(ADDR_RETRY_TIMEOUT, RETRY_LOWERED);
    written = cycle;
    while (replay_first[p] <= written && cycle - written < longint'(2 * RETRY_LOWERED))
      @(negedge fab_clk);
    if (replay_first[p] <= written)
      fail($sformatf("partner_down: no replay on port %0d in %0d cycles after RETRY_TIMEOUT %0d was written %s",
                     p, 2 * RETRY_LOWERED, RETRY_LOWERED,
                     $sformatf("%0d cycles after the last flit from its partner", waited)));
    else begin
      $display("partner_down: RETRY_TIMEOUT %0d written %0d cycles after the last flit from partner %0d, %s %0d cycles",
               RETRY_LOWERED, waited, p, "replay at the PHY after", replay_first[p] - written);
      if (replay_first[p] - written > longint'(RETRY_LOWERED))
        fail($sformatf("partner_down: port %0d replayed %0d cycles after RETRY_TIMEOUT %0d was written below %s", p,
                       replay_first[p] - written, RETRY_LOWERED, "its count"));
    end
    partner_cfg[p].mute = 0;
    wait_cycles(MARGIN);
    read_counters(p, counts);
    if (counts[3] != 1 || counts[4] != 1)
      fail($sformatf("partner_down: port %0d counted %0d timeouts and %0d replays for one lowered RETRY_TIMEOUT", p,
                     counts[3], counts[4]));
    drain("partner_down lowered timeout");
  endtask

  // BLOCK RESET: fab_rst_n alone in mid-traffic, then the engine's ready
  task automatic run_block_reset();
    int op [4];
    logic [31:0] value [4];
    int discard_op [N_FABRIC];
    logic [31:0] discard [N_FABRIC];
    longint release_cycle;
    int lost_before;
    finding("DR-5", "fab_rst_n in mid-traffic, local credits announced again");
    finding("R-3", "ready levels: no local credit lost or doubled across a reset of either side");
    program_dut(ALL_PORTS);
    wait_up(ALL_PORTS, "block_reset");
    uniform('1);
    // forced NACKs keep replays going, so outputs hold flits when the reset comes
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].force_nack_every = NACK_EVERY;
    traffic(1);
    wait_cycles(WARMUP * 2);

    for (int p = 0; p < N_PORT; p++) begin
      disturb_input_all(p, 1);
      disturb_output(p, 1);
      if (p < N_FABRIC)
        window_in[p] = 1;
    end
    fab_rst_n = 0;
    wait_cycles(RESET_CYCLES - 1);
    op[0] = ahb_push(1, ADDR_NODE_ID, 32'h15);
    op[1] = ahb_push(0, ADDR_NODE_ID, '0);
    op[2] = ahb_push(1, ADDR_NODE_ID, OWN_NODE);
    op[3] = ahb_push(0, ADDR_NODE_ID, '0);
    for (int p = 0; p < N_FABRIC; p++)
      discard_op[p] = ahb_push(0, port_reg(p, PR_DISCARD), '0);
    wait_cycles(1);
    fab_rst_n = 1;
    release_cycle = cycle;
    enable_shadow = '0;
    for (int p = 0; p < N_FABRIC; p++)
      partner_cfg[p].force_nack_every = 0;
    for (int k = 0; k < 4; k++)
      ahb_wait(op[k], value[k]);
    if (value[1] != 0 || value[3] != OWN_NODE)
      fail($sformatf("block_reset: NODE_ID reads %0d after a write in reset and %0d after a write behind it",
                     value[1], value[3]));

    // the first flit the engine sends after the reset cannot reach an output before these reads
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_wait(discard_op[p], discard[p]);
      if (discard[p] != 0)
        fail($sformatf("block_reset: DISCARD[%0d] reads %0d just after the reset", p, discard[p]));
    end

    program_dut(ALL_PORTS);
    // every flit that reached our pins before the release is lost, and none may come out later
    purge(release_cycle);
    wait_up(ALL_PORTS, "block_reset");
    wait_cycles(MARGIN);
    for (int p = 0; p < N_PORT; p++) begin
      disturb_input_all(p, 0);
      disturb_output(p, 0);
      if (p < N_FABRIC)
        window_in[p] = 0;
    end
    wait_cycles(WARMUP);
    drain("block_reset");
    expect_idle(ALL_PORTS, "block_reset");

    // the engine sends only to fabric outputs here, so every flit lost for output 4 is a drop at the egress
    lost_before = lost_out[LOCAL];
    ahb_write(ADDR_LOCAL_DISCARD, '0);
    send_to(LOCAL, nodes_to(0) | nodes_to(1) | nodes_to(2) | nodes_to(3));
    traffic(1);
    wait_cycles(WARMUP);
    // the engine is full when its ready rises again, so a flit granted in discard mode before the
    // rise and let through after it would arrive without a credit
    engine_cfg.withhold = 1;
    wait_cycles(WARMUP);
    disturb_output(LOCAL, 1);
    engine_cfg.ready = 0;
    wait_cycles(MARGIN / 2);
    engine_cfg.ready = 1;
    wait_cycles(MARGIN);
    engine_cfg.withhold = 0;
    disturb_output(LOCAL, 0);
    wait_cycles(WARMUP);
    drain("block_reset engine");
    ahb_read(ADDR_LOCAL_DISCARD, value[0]);
    if (int'(value[0]) != lost_out[LOCAL] - lost_before)
      fail($sformatf("block_reset: LOCAL_DISCARD %0d, flits lost for the engine %0d", value[0],
                     lost_out[LOCAL] - lost_before));
    expect_idle(ALL_PORTS, "block_reset");
    short_drops();

    // the shortest reset after a long run released; the pin checks time the release
    block_reset(RESET_MIN);
    wait_ready();
    wait_cycles(RELEASE_LIMIT);
    expect_reg(ADDR_PORT_ENABLE, 0, "PORT_ENABLE after a short reset");
  endtask

  // the local link up as the engine sees it, or a limit
  task automatic wait_local_up(string phase);
    int waited;
    waited = 0;
    while (!engine_stat.link && waited < UP_LIMIT) begin
      @(negedge fab_clk);
      waited++;
    end
    if (!engine_stat.link)
      fail($sformatf("%s: cycle %0d: local link not up", phase, cycle));
  endtask

  // wait until a flit reaches the engine, or a limit
  task automatic wait_local_flit(int limit, string phase);
    int waited;
    waited = 0;
    while (!lcl_out_valid && waited < limit) begin
      @(negedge fab_clk);
      waited++;
    end
    if (!lcl_out_valid)
      fail($sformatf("%s: cycle %0d: no flit for output 4 in %0d cycles", phase, cycle, limit));
  endtask

  // SHORT DROPS: lcl_peer_rdy low for 1 to 3 cycles while every fabric input sends to output 4 on all VNs.
  // With 1 engine entry a VN, a flit granted before a drop and delivered after the rise takes a credit of
  // the next link, and the engine finds it received without a credit. Every flit lost across a drop must
  // be in LOCAL_DISCARD.
  task automatic short_drops();
    int lost_before;
    int delivered_before;
    int drops;
    logic [31:0] discarded;
    lost_before = lost_out[LOCAL];
    delivered_before = delivered_out[LOCAL];
    ahb_write(ADDR_LOCAL_DISCARD, '0);
    disturb_output(LOCAL, 1);

    // the engine announces its smaller buffer at the next rise
    engine_cfg.ready = 0;
    wait_cycles(LOCAL_QUIET * 2);
    engine_cfg.per_vn = 8'(SHORT_DROP_ENTRIES);
    engine_cfg.free_next = 1;
    engine_cfg.ready = 1;
    wait_local_up("block_reset short drops");
    for (int p = 0; p < N_FABRIC; p++)
      send_to(p, nodes_to(LOCAL));
    send_to(LOCAL, nodes_to(0) | nodes_to(1) | nodes_to(2) | nodes_to(3));
    traffic(1);
    wait_cycles(WARMUP);

    drops = 0;
    for (int length = 1; length <= SHORT_DROP_MAX; length++)
      for (int offset = 0; offset < SHORT_DROP_OFFSETS; offset++) begin
        wait_cycles(SHORT_DROP_GAP);
        wait_local_flit(MARGIN, "block_reset short drops");
        wait_cycles(offset);
        engine_cfg.ready = 0;
        wait_cycles(length);
        engine_cfg.ready = 1;
        drops++;
      end
    // the inputs' backlog for output 4 drains at the engine's slow rate before the window closes
    traffic(0);
    wait_credits(DRAIN_LIMIT, "block_reset short drops");
    wait_cycles(MARGIN);
    disturb_output(LOCAL, 0);
    drain("block_reset short drops");
    ahb_read(ADDR_LOCAL_DISCARD, discarded);
    $display("block_reset: %0d drops of lcl_peer_rdy for 1 to %0d cycles, output 4 delivered %0d, lost %0d, %s %0d",
             drops, SHORT_DROP_MAX, delivered_out[LOCAL] - delivered_before, lost_out[LOCAL] - lost_before,
             "LOCAL_DISCARD", discarded);
    if (int'(discarded) != lost_out[LOCAL] - lost_before)
      fail($sformatf("block_reset: LOCAL_DISCARD %0d after short drops, flits lost for the engine %0d", discarded,
                     lost_out[LOCAL] - lost_before));
    if (discarded == 0)
      fail("block_reset: no flit for output 4 was in flight at any short drop");

    // the engine's own buffer back, announced at the next rise
    engine_cfg.ready = 0;
    wait_cycles(LOCAL_QUIET * 2);
    engine_cfg.per_vn = 8'(ENGINE_PER_VN);
    engine_cfg.free_next = 0;
    engine_cfg.ready = 1;
    wait_local_up("block_reset engine buffer back");
    wait_cycles(MARGIN);
    expect_idle(ALL_PORTS, "block_reset short drops");
  endtask

  // SEQUENCE
  initial begin
    // The design's assertions judge its state, which is undefined until the
    // reset has reached every register: the partitions get their reset through
    // a pipeline of plain flops, so for the first cycles their rst_n is as
    // random as the rest (a gate-level run from all ones failed an assertion
    // of fls_sw_output at the first edge). They are off until then.
    $assertoff;
    scoreboard_reset();
    crc_self_check();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    route_flip = test == "contention";
    own_node = route_flip ? OWN_NODE_FLIPPED : OWN_NODE;
    for (int n = 0; n < N_NODE; n++)
      route_table[n] = route_plan(n);
    if (!$value$plusargs("phy_latency=%d", phy_latency))
      phy_latency = PHY_LATENCY_DEFAULT;
    if (phy_latency > PHY_LATENCY_MAX)
      phy_latency = PHY_LATENCY_MAX;
    if (!$value$plusargs("watchdog=%d", watchdog))
      watchdog = WATCHDOG_DEFAULT;
    cycle = 0;
    reset_seen = 0;
    reset_low = 0;
    since_release = 0;
    ready_was = 0;
    local_was = 0;
    quiet_left = 0;
    measure = 0;
    measured = 0;
    enable_shadow = '0;
    tx_valid_was = '0;
    for (int p = 0; p < N_FABRIC; p++) begin
      tx_last_seq[p] = '0;
      tx_top_seq[p] = '0;
      replay_last[p] = 0;
      replay_first[p] = 0;
      rx_last[p] = 0;
      enable_age[p] = 0;
      tx_data_total[p] = 0;
      tx_bad_total[p] = 0;
    end
    models_default();
    scan_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    lcl_in_flit = '0;
    model_rst_n = 0;
    // The first reset is asserted as an event, as the specification's asynchronous assertion has it:
    // from a start value of 0 a plain low level gives the synchronizer's clear no falling edge, so
    // the reset would act only at the first fab_clk edge and reach the partitions one edge late.
    fab_rst_n = 1;
    $display("test %s, PHY latency %0d cycles each way", test, phy_latency);
    #(period_arg() * RESET_FALL) fab_rst_n = 0;

    wait_cycles(RESET_CYCLES);
    $asserton;
    fab_rst_n = 1;
    wait_cycles(1);
    model_rst_n = 1;
    wait_ready();

    case (test)
      "workload":      run_workload();
      "regs":          run_regs();
      "crc_errors":    run_crc_errors();
      "drops":         run_drops();
      "nack_load":     run_nack_load();
      "credit_starve": run_credit_starve();
      "contention":    run_contention();
      "idle":          run_idle();
      "link_reset":    run_link_reset();
      "link_stale":    run_link_stale();
      "partner_down":  run_partner_down();
      "block_reset":   run_block_reset();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    $display("delivered to outputs 0..4: %0d %0d %0d %0d %0d, lost %0d %0d %0d %0d %0d", delivered_out[0],
             delivered_out[1], delivered_out[2], delivered_out[3], delivered_out[4], lost_out[0], lost_out[1],
             lost_out[2], lost_out[3], lost_out[4]);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "BENCH FAIL");
    end
    $finish;
  end

endmodule
