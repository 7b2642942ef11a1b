`timescale 1ns/1ps
// Two link partner models joined back to back, to check the models before the DUT exists.
module partner_pair_tb;
  import fls_pkg::*;
  import fls_tb_pkg::*;

  localparam int A = 0;
  localparam int B = 1;
  localparam int WATCHDOG = 60000;
  localparam int SETTLE = 400;
  localparam logic [31:0] NODES_A = 32'h5555_5555;   // even nodes route to A
  localparam logic [31:0] NODES_B = 32'h2AAA_AAAA;   // odd nodes route to B, node 31 is own

  logic clk;
  logic rst_n;
  longint cycle;
  int phy_latency;
  real period_ns;
  partner_cfg_t cfg [2];
  partner_pulse_t pulse [2];
  partner_stat_t stat [2];
  logic [LINK_W-1:0] a_to_b_flit, b_to_a_flit;
  logic a_to_b_valid, b_to_a_valid;
  int data_a_to_b, data_b_to_a;
  bit measure;

  fls_tb_partner #(.INDEX(A)) u_a (
    .clk, .rst_n, .cycle, .phy_latency, .cfg(cfg[A]), .pulse(pulse[A]), .stat(stat[A]),
    .phy_rx_flit(a_to_b_flit), .phy_rx_valid(a_to_b_valid),
    .phy_tx_flit(b_to_a_flit), .phy_tx_valid(b_to_a_valid)
  );

  fls_tb_partner #(.INDEX(B)) u_b (
    .clk, .rst_n, .cycle, .phy_latency, .cfg(cfg[B]), .pulse(pulse[B]), .stat(stat[B]),
    .phy_rx_flit(b_to_a_flit), .phy_rx_valid(b_to_a_valid),
    .phy_tx_flit(a_to_b_flit), .phy_tx_valid(a_to_b_valid)
  );

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (measure) begin
      data_a_to_b += int'(a_to_b_valid && a_to_b_flit[F_KIND]);
      data_b_to_a += int'(b_to_a_valid && b_to_a_flit[F_KIND]);
    end
    if (cycle > longint'(WATCHDOG)) begin
      fail("watchdog");
      $fatal(1, "watchdog");
    end
  end

  // partner defaults: enabled, idle, frees at full rate
  function automatic partner_cfg_t base_cfg(logic [31:0] nodes);
    partner_cfg_t c;
    c = '0;
    c.enable = 1;
    c.rate_pct = 7'(PERCENT);
    c.dst_mask = nodes;
    c.vn_mask = 4'hF;
    c.free_pct = 7'(PERCENT);
    c.retry_timeout = 16'd128;
    c.n_reinit = 4'd4;
    return c;
  endfunction

  // wait for both ends UP
  task automatic wait_up(int limit);
    int waited;
    waited = 0;
    while (!(stat[A].state == LINK_UP && stat[B].state == LINK_UP)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("cycle %0d: link not up, states %0d %0d", cycle, stat[A].state, stat[B].state));
        return;
      end
    end
  endtask

  // stop traffic and wait until every flit that must arrive has
  task automatic drain(int limit);
    int waited;
    cfg[A].traffic = 0;
    cfg[B].traffic = 0;
    waited = 0;
    while (outstanding() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    repeat (SETTLE) @(negedge clk);
  endtask

  // one-cycle pulse to a partner
  task automatic fire(int side, partner_pulse_t p);
    pulse[side] = p;
    @(negedge clk);
    pulse[side] = '0;
  endtask

  // credits all back and nothing unacknowledged
  task automatic check_idle(string phase);
    for (int s = 0; s < 2; s++) begin
      if (stat[s].unacked != 0)
        fail($sformatf("%s: partner %0d has %0d unacknowledged", phase, s, stat[s].unacked));
      for (int v = 0; v < N_VN; v++)
        if (stat[s].credit[8*v +: 8] != FABRIC_CREDITS)
          fail($sformatf("%s: partner %0d vn %0d credit %0d", phase, s, v, stat[s].credit[8*v +: 8]));
    end
  endtask

  // SEQUENCE
  initial begin
    partner_pulse_t p;
    int inits_before;
    scoreboard_reset();
    crc_self_check();
    own_node = N_NODE - 1;
    for (int n = 0; n < N_NODE; n++)
      route_table[n] = n % 2;
    // each partner adds its own line, so half the latency gives P each way
    if (!$value$plusargs("phy_latency=%d", phy_latency))
      phy_latency = PHY_LATENCY_DEFAULT / 2;
    cycle = 0;
    measure = 0;
    data_a_to_b = 0;
    data_b_to_a = 0;
    pulse[A] = '0;
    pulse[B] = '0;
    cfg[A] = base_cfg(NODES_B);
    cfg[B] = base_cfg(NODES_A);
    rst_n = 0;
    repeat (4) @(negedge clk);
    rst_n = 1;
    wait_up(400);
    $display("cycle %0d: link up", cycle);

    // FULL RATE
    cfg[A].traffic = 1;
    cfg[B].traffic = 1;
    repeat (200) @(negedge clk);
    measure = 1;
    repeat (1000) @(negedge clk);
    measure = 0;
    $display("full rate: %0d and %0d data flits in 1000 cycles", data_a_to_b, data_b_to_a);
    if (data_a_to_b < 1000 || data_b_to_a < 1000)
      fail("full rate below one flit a cycle");
    drain(2000);
    check_idle("full rate");

    // ERRORS, DROPS, FORCED NACKS, SLOW FREE
    inits_before = stat[A].inits + stat[B].inits;
    cfg[A].traffic = 1;
    cfg[B].traffic = 1;
    cfg[A].err_data_pm = 10'd20;
    cfg[A].err_ctrl_pm = 10'd20;
    cfg[B].drop_data_pm = 10'd10;
    cfg[B].rx_drop_pm = 10'd10;
    cfg[A].force_nack_every = 8'd10;
    cfg[B].free_pct = 7'd20;
    repeat (1500) @(negedge clk);
    cfg[B].drop_nack = 1;
    repeat (500) @(negedge clk);
    cfg[A] = base_cfg(NODES_B);
    cfg[B] = base_cfg(NODES_A);
    drain(4000);
    check_idle("errors");
    $display("errors: crc %0d %0d, nacks seen %0d %0d, replays %0d %0d, timeouts %0d %0d",
             stat[A].crc_errors, stat[B].crc_errors, stat[A].nacks_seen, stat[B].nacks_seen,
             stat[A].replays, stat[B].replays, stat[A].timeouts, stat[B].timeouts);
    if (stat[B].crc_errors == 0 || stat[A].nacks_seen == 0 || stat[B].replays == 0 || stat[A].timeouts == 0)
      fail("error phase did not reach every path");
    if (stat[A].inits + stat[B].inits != inits_before)
      fail("error phase re-initialized the link");

    // DIRECTED CASES
    cfg[A].traffic = 1;
    cfg[A].rate_pct = 7'd50;
    repeat (100) @(negedge clk);
    p = '0;
    p.bad_ctrl_then_data = 1;
    fire(A, p);
    repeat (60) @(negedge clk);
    p = '0;
    p.bad_data = 1;
    fire(A, p);
    repeat (60) @(negedge clk);
    p = '0;
    p.duplicate = 1;
    fire(A, p);
    repeat (60) @(negedge clk);
    cfg[B].free_pct = 0;
    cfg[B].overflow_ok = 1;
    cfg[A].rate_pct = 7'(PERCENT);
    repeat (300) @(negedge clk);
    p = '0;
    p.over_credit = 1;
    fire(A, p);
    repeat (100) @(negedge clk);
    cfg[B].free_pct = 7'(PERCENT);
    drain(3000);
    check_idle("directed");
    $display("directed: duplicates %0d, ahead %0d, crc %0d", stat[B].duplicates, stat[B].ahead,
             stat[B].crc_errors);

    // RESTART IN MID-TRAFFIC
    cfg[A].traffic = 1;
    cfg[B].traffic = 1;
    repeat (300) @(negedge clk);
    window_in[A] = 1;
    window_in[B] = 1;
    p = '0;
    p.restart = 1;
    fire(A, p);
    wait_up(1000);
    repeat (200) @(negedge clk);
    window_in[A] = 0;
    window_in[B] = 0;
    drain(3000);
    check_idle("restart");

    // STALE PARTNER
    cfg[B].stale_cycles = 16'd200;
    cfg[A].traffic = 1;
    cfg[B].traffic = 1;
    repeat (300) @(negedge clk);
    window_in[A] = 1;
    window_in[B] = 1;
    p = '0;
    p.restart = 1;
    fire(A, p);
    repeat (100) @(negedge clk);
    if (stat[A].state != LINK_INIT)
      fail("stale partner: the restarted end left INIT on old flits");
    wait_up(1000);
    repeat (200) @(negedge clk);
    window_in[A] = 0;
    window_in[B] = 0;
    cfg[B].stale_cycles = 0;
    drain(3000);
    check_idle("stale");

    // RESTART OF AN IDLE LINK
    window_in[A] = 1;
    window_in[B] = 1;
    p = '0;
    p.restart = 1;
    fire(B, p);
    wait_up(1000);
    window_in[A] = 0;
    window_in[B] = 0;

    settle(cycle);
    check_idle("end");
    $display("delivered %0d and %0d, lost %0d and %0d, cycles %0d", delivered_out[B], delivered_out[A],
             lost_out[B], lost_out[A], cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
