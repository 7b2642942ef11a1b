// Unit bench for the clock and reset block, the register block and the local port adapter.
module top_tb;
  import fls_pkg::*;

  localparam int FAB_HALF = 5;
  localparam int SCAN_HALF = 50;
  localparam int WATCHDOG = 5_000_000;
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;
  localparam int N_TRAFFIC = 3000;

  logic fab_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic fab_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic clk;
  logic [N_FABRIC-1:0] rst_port_n;
  logic rst_switch_n;
  logic rst_top_n;
  logic rst_done;

  logic ahb_hsel = 1'b0;
  logic [AHB_ADDR_W-1:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [AHB_DATA_W-1:0] ahb_hwdata = '0;
  logic [AHB_DATA_W-1:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [NODE_W-1:0] cfg_node_id;
  logic [N_NODE*OUT_W-1:0] cfg_route;
  logic [N_FABRIC-1:0] cfg_enable;
  logic [COUNT_W-1:0] cfg_retry_timeout;
  logic [3:0] cfg_n_reinit;
  logic [N_FABRIC-1:0] cfg_err_inject;
  logic [N_FABRIC*2-1:0] ev_link_state = '0;
  logic [N_FABRIC-1:0] ev_crc_err = '0;
  logic [N_FABRIC-1:0] ev_seq_err = '0;
  logic [N_FABRIC-1:0] ev_nack = '0;
  logic [N_FABRIC-1:0] ev_timeout = '0;
  logic [N_FABRIC-1:0] ev_replay = '0;
  logic [N_FABRIC-1:0] ev_discard = '0;
  logic [N_FABRIC-1:0] sw_discard = '0;
  logic local_discard = 1'b0;
  logic local_drop = 1'b0;

  logic [FLIT_W-1:0] lcl_in_flit = '0;
  logic lcl_in_valid = 1'b0;
  logic [N_VN-1:0] lcl_in_crd;
  logic [FLIT_W-1:0] lcl_out_flit;
  logic lcl_out_valid;
  logic [N_VN-1:0] lcl_out_crd = '0;
  logic lcl_rdy;
  logic lcl_peer_rdy = 1'b0;
  logic sw_req_valid;
  logic [VN_W-1:0] sw_req_vn;
  logic [NODE_W-1:0] sw_req_dst;
  logic sw_grant_valid = 1'b0;
  logic [VN_W-1:0] sw_grant_vn = '0;
  logic [FLIT_W-1:0] sw_out_flit;
  logic sw_out_valid;
  logic [FLIT_W-1:0] sw_in_flit = '0;
  logic sw_in_valid = 1'b0;
  logic sw_up;
  logic [N_VN*CRD_W-1:0] sw_crd_inc;

  int errors = 0;

  always #FAB_HALF fab_clk = ~fab_clk;
  always #SCAN_HALF scan_clk = ~scan_clk;

  // UNITS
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
    .ahb_hready        (ahb_hreadyout),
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
    .sw_discard        (sw_discard),
    .local_discard     (local_discard),
    .local_drop        (local_drop)
  );

  fls_local u_local (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .scan_en        (1'b0),
    .rst_done       (rst_done),
    .lcl_in_flit    (lcl_in_flit),
    .lcl_in_valid   (lcl_in_valid),
    .lcl_in_crd     (lcl_in_crd),
    .lcl_out_flit   (lcl_out_flit),
    .lcl_out_valid  (lcl_out_valid),
    .lcl_out_crd    (lcl_out_crd),
    .lcl_rdy        (lcl_rdy),
    .lcl_peer_rdy   (lcl_peer_rdy),
    .sw_req_valid   (sw_req_valid),
    .sw_req_vn      (sw_req_vn),
    .sw_req_dst     (sw_req_dst),
    .sw_grant_valid (sw_grant_valid),
    .sw_grant_vn    (sw_grant_vn),
    .sw_out_flit    (sw_out_flit),
    .sw_out_valid   (sw_out_valid),
    .sw_in_flit     (sw_in_flit),
    .sw_in_valid    (sw_in_valid),
    .sw_up          (sw_up),
    .sw_crd_inc     (sw_crd_inc)
  );

  // HELPERS
  function automatic void fail(input string what);
    errors++;
    $display("BENCH FAIL %0t %s", $time, what);
  endfunction

  function automatic void expect_eq(input string what, input int got, input int want);
    if (got != want)
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(negedge fab_clk);
  endtask

  // AHB TRANSFERS
  // Transfers go back to back: the address phase of one overlaps the data
  // phase of the one before, and read data is taken mid data phase.
  logic [AHB_ADDR_W-1:0] xfer_addr [$];
  logic xfer_write [$];
  logic [AHB_DATA_W-1:0] xfer_wdata [$];
  logic [AHB_DATA_W-1:0] xfer_rdata [$];

  task automatic ahb_queue(input int addr, input logic write, input int data);
    xfer_addr.push_back(AHB_ADDR_W'(addr));
    xfer_write.push_back(write);
    xfer_wdata.push_back(AHB_DATA_W'(data));
  endtask

  task automatic ahb_run();
    int n;
    n = xfer_addr.size();
    xfer_rdata.delete();
    for (int k = 0; k <= n; k++) begin
      if (k > 0) begin
        if (ahb_hreadyout !== 1'b1)
          fail("hreadyout low in a data phase");
        if (ahb_hresp !== 1'b0)
          fail("hresp not OKAY");
        xfer_rdata.push_back(ahb_hrdata);
        ahb_hwdata = xfer_wdata[k - 1];
      end
      if (k < n) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = xfer_addr[k];
        ahb_hwrite = xfer_write[k];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      @(negedge fab_clk);
    end
    xfer_addr.delete();
    xfer_write.delete();
    xfer_wdata.delete();
  endtask

  task automatic ahb_write(input int addr, input int data);
    ahb_queue(addr, 1'b1, data);
    ahb_run();
  endtask

  task automatic ahb_read(input int addr, output logic [AHB_DATA_W-1:0] data);
    ahb_queue(addr, 1'b0, 0);
    ahb_run();
    data = xfer_rdata[0];
  endtask

  task automatic check_read(input int addr, input int want);
    logic [AHB_DATA_W-1:0] data;
    ahb_read(addr, data);
    expect_eq($sformatf("read 0x%03h", addr), int'(data), int'(want));
  endtask

  function automatic int port_reg(input int p, input int r);
    return REG_PORT + p * PORT_STRIDE + 4 * r;
  endfunction

  // CLOCK AND RESET TESTS
  task automatic test_reset();
    int edges;
    cycles(4);
    expect_eq("hreadyout in reset", int'(ahb_hreadyout), 0);
    expect_eq("lcl_rdy in reset", int'(lcl_rdy), 0);
    expect_eq("rst_n in reset", int'({rst_port_n, rst_switch_n, rst_top_n}), 0);

    // release mid cycle, count rising edges until every copy is out of reset
    #2 fab_rst_n = 1'b1;
    edges = 0;
    while (rst_top_n !== 1'b1) begin
      @(posedge fab_clk);
      #1 edges++;
    end
    // two synchronizer edges, then one distribution edge
    expect_eq("edges from reset release to rst_n", edges, 3);
    expect_eq("every rst_n copy released together", int'(&{rst_port_n, rst_switch_n, rst_done}), 1);
    expect_eq("hreadyout after reset", int'(ahb_hreadyout), 1);

    // first cycle after reset ends takes an access
    @(negedge fab_clk);
    ahb_queue(REG_NODE_ID, 1'b1, 'h15);
    ahb_queue(REG_NODE_ID, 1'b0, 0);
    ahb_run();
    expect_eq("access in the first cycle after reset", int'(xfer_rdata[1]), 'h15);

    // asynchronous assert: the synchronizer clears before any clock edge
    @(posedge fab_clk);
    #2 fab_rst_n = 1'b0;
    #1 expect_eq("synchronizer cleared at once", int'(u_clkrst.sync_rst_n), 0);
    @(posedge fab_clk);
    #1 expect_eq("rst_n asserted at the next edge", int'({rst_top_n, rst_done, rst_port_n, rst_switch_n}), 0);
    cycles(3);
    fab_rst_n = 1'b1;
    wait (rst_done === 1'b1);
    @(negedge fab_clk);
    check_read(REG_NODE_ID, 0);
  endtask

  task automatic test_test_mode();
    // reset pin held low: test mode still releases every copy, on scan_clk
    fab_rst_n = 1'b0;
    cycles(3);
    @(negedge scan_clk);
    test_mode = 1'b1;
    #1 expect_eq("reset held released", int'(u_clkrst.release_n), 1);
    repeat (8) begin
      #6 expect_eq("clk follows scan_clk", int'(clk), int'(scan_clk));
      if (fab_clk != scan_clk)
        expect_eq("clk ignores fab_clk", int'(clk), int'(scan_clk));
    end
    @(posedge scan_clk);
    #1 expect_eq("rst_n released in test mode", int'(&{rst_top_n, rst_done, rst_port_n, rst_switch_n}), 1);
    @(negedge scan_clk);
    test_mode = 1'b0;
    #1 expect_eq("clk follows fab_clk", int'(clk), int'(fab_clk));
    @(posedge fab_clk);
    #1 expect_eq("reset again after test mode", int'(rst_top_n), 0);
    cycles(2);
    fab_rst_n = 1'b1;
    wait (rst_done === 1'b1);
    @(negedge fab_clk);
  endtask

  // REGISTER TESTS
  task automatic test_register_map();
    int route_value [N_NODE];
    int unmapped [] = '{'h018, 'h01C, 'h07C, 'h11C, 'h13C, 'h180, 'h200, 'hFFC};
    logic [AHB_DATA_W-1:0] data;

    // reset values
    check_read(REG_NODE_ID, 0);
    check_read(REG_PORT_ENABLE, 0);
    check_read(REG_RETRY_TIMEOUT, int'(RETRY_TIMEOUT_RESET));
    check_read(REG_N_REINIT, int'(N_REINIT_RESET));
    check_read(REG_ERR_INJECT, 0);
    check_read(REG_LOCAL_DISCARD, 0);
    for (int n = 0; n < N_NODE; n++)
      check_read(REG_ROUTE + 4 * n, 0);
    for (int p = 0; p < N_FABRIC; p++)
      for (int r = 0; r < N_PORT_REGS; r++)
        check_read(port_reg(p, r), 0);

    // read-write registers, all-ones then a pattern, masked to their fields
    ahb_queue(REG_NODE_ID, 1'b1, -1);
    ahb_queue(REG_PORT_ENABLE, 1'b1, -1);
    ahb_queue(REG_RETRY_TIMEOUT, 1'b1, -1);
    ahb_queue(REG_N_REINIT, 1'b1, -1);
    ahb_queue(REG_NODE_ID, 1'b0, 0);
    ahb_queue(REG_PORT_ENABLE, 1'b0, 0);
    ahb_queue(REG_RETRY_TIMEOUT, 1'b0, 0);
    ahb_queue(REG_N_REINIT, 1'b0, 0);
    ahb_run();
    expect_eq("NODE_ID all ones", int'(xfer_rdata[4]), 'h1F);
    expect_eq("PORT_ENABLE all ones", int'(xfer_rdata[5]), 'hF);
    expect_eq("RETRY_TIMEOUT all ones", int'(xfer_rdata[6]), 'hFFFF);
    expect_eq("N_REINIT all ones", int'(xfer_rdata[7]), 'hF);

    ahb_queue(REG_NODE_ID, 1'b1, 'h0A);
    ahb_queue(REG_NODE_ID, 1'b0, 0);
    ahb_queue(REG_PORT_ENABLE, 1'b1, 'h5);
    ahb_queue(REG_PORT_ENABLE, 1'b0, 0);
    ahb_queue(REG_RETRY_TIMEOUT, 1'b1, 'h1234);
    ahb_queue(REG_RETRY_TIMEOUT, 1'b0, 0);
    ahb_queue(REG_N_REINIT, 1'b1, 'h9);
    ahb_queue(REG_N_REINIT, 1'b0, 0);
    ahb_run();
    expect_eq("NODE_ID write then read", int'(xfer_rdata[1]), 'h0A);
    expect_eq("PORT_ENABLE write then read", int'(xfer_rdata[3]), 'h5);
    expect_eq("RETRY_TIMEOUT write then read", int'(xfer_rdata[5]), 'h1234);
    expect_eq("N_REINIT write then read", int'(xfer_rdata[7]), 'h9);
    expect_eq("cfg_node_id", int'(cfg_node_id), 'h0A);
    expect_eq("cfg_enable", int'(cfg_enable), 'h5);
    expect_eq("cfg_retry_timeout", int'(cfg_retry_timeout), 'h1234);
    expect_eq("cfg_n_reinit", int'(cfg_n_reinit), 'h9);

    // route table, every entry distinct, written back to back then read back to back
    for (int n = 0; n < N_NODE; n++) begin
      route_value[n] = (n * 5 + 3) % 8;
      ahb_queue(REG_ROUTE + 4 * n, 1'b1, route_value[n] | 'hFFF8);
    end
    for (int n = 0; n < N_NODE; n++)
      ahb_queue(REG_ROUTE + 4 * n, 1'b0, 0);
    ahb_run();
    for (int n = 0; n < N_NODE; n++) begin
      expect_eq($sformatf("ROUTE[%0d]", n), int'(xfer_rdata[N_NODE + n]), route_value[n]);
      expect_eq($sformatf("cfg_route[%0d]", n), int'(cfg_route[n * OUT_W +: OUT_W]), route_value[n]);
    end

    // link state per port, read only
    ev_link_state = 8'b11_10_01_00;
    cycles(2);
    for (int p = 0; p < N_FABRIC; p++) begin
      ahb_write(port_reg(p, PREG_LINK_STATE), 0);
      check_read(port_reg(p, PREG_LINK_STATE), p);
    end
    ev_link_state = '0;

    // unmapped words read 0 and change nothing
    foreach (unmapped[i])
      ahb_queue(unmapped[i], 1'b1, -1);
    foreach (unmapped[i])
      ahb_queue(unmapped[i], 1'b0, 0);
    ahb_run();
    foreach (unmapped[i])
      expect_eq($sformatf("unmapped 0x%03h", unmapped[i]), int'(xfer_rdata[unmapped.size() + i]), 0);
    check_read(REG_NODE_ID, 'h0A);
    check_read(REG_PORT_ENABLE, 'h5);
    check_read(REG_RETRY_TIMEOUT, 'h1234);
    check_read(REG_N_REINIT, 'h9);
    for (int n = 0; n < N_NODE; n++)
      check_read(REG_ROUTE + 4 * n, route_value[n]);
    for (int p = 0; p < N_FABRIC; p++)
      for (int r = 0; r < N_PORT_REGS; r++)
        check_read(port_reg(p, r), 0);

    // a read never writes
    ahb_read(REG_NODE_ID, data);
    expect_eq("cfg_node_id after read", int'(cfg_node_id), 'h0A);
  endtask

  task automatic test_err_inject();
    int seen [N_FABRIC];
    seen = '{default: 0};
    fork
      ahb_write(REG_ERR_INJECT, 'h5);
      repeat (6) begin
        @(posedge fab_clk);
        #1 for (int p = 0; p < N_FABRIC; p++)
          seen[p] += int'(cfg_err_inject[p]);
      end
    join
    for (int p = 0; p < N_FABRIC; p++)
      expect_eq($sformatf("ERR_INJECT pulses on port %0d", p), seen[p], (p == 0 || p == 2) ? 1 : 0);
    check_read(REG_ERR_INJECT, 0);
  endtask

  // Drives one event source of port p for n cycles.
  task automatic pulse_event(input int r, input int p, input int n, input logic with_switch);
    for (int k = 0; k < n; k++) begin
      case (r)
        PREG_CRC_ERR: ev_crc_err[p] = 1'b1;
        PREG_SEQ_ERR: ev_seq_err[p] = 1'b1;
        PREG_NACK: ev_nack[p] = 1'b1;
        PREG_TIMEOUT: ev_timeout[p] = 1'b1;
        PREG_REPLAY: ev_replay[p] = 1'b1;
        PREG_DISCARD: ev_discard[p] = 1'b1;
        default: local_discard = 1'b1;
      endcase
      sw_discard[p] = with_switch;
      @(negedge fab_clk);
      {ev_crc_err, ev_seq_err, ev_nack, ev_timeout, ev_replay, ev_discard, sw_discard} = '0;
      local_discard = 1'b0;
      if (k % 3 == 2)
        @(negedge fab_clk);
    end
    cycles(2);
  endtask

  task automatic test_counters();
    int addr;
    // every counter of every port counts its own event only
    for (int p = 0; p < N_FABRIC; p++)
      for (int r = PREG_CRC_ERR; r <= PREG_DISCARD; r++)
        pulse_event(r, p, 1 + p + 2 * r, 1'b0);
    for (int p = 0; p < N_FABRIC; p++)
      for (int r = PREG_CRC_ERR; r <= PREG_DISCARD; r++)
        check_read(port_reg(p, r), 1 + p + 2 * r);
    pulse_event(-1, 0, 7, 1'b0);
    check_read(REG_LOCAL_DISCARD, 7);

    // DISCARD takes two when the port and the switch report together
    ahb_write(port_reg(1, PREG_DISCARD), 0);
    check_read(port_reg(1, PREG_DISCARD), 0);
    pulse_event(PREG_DISCARD, 1, 5, 1'b1);
    sw_discard[1] = 1'b1;
    @(negedge fab_clk);
    sw_discard[1] = 1'b0;
    cycles(2);
    check_read(port_reg(1, PREG_DISCARD), 11);

    // write clears, and wins over an event that reaches the counter in the
    // same cycle (events are registered once at the block's pins)
    addr = port_reg(2, PREG_NACK);
    ahb_queue(addr, 1'b1, 'hFFFF);
    ev_nack[2] = 1'b1;
    fork
      ahb_run();
      begin
        @(negedge fab_clk);
        ev_nack[2] = 1'b0;
      end
    join
    cycles(2);
    check_read(addr, 0);
    ahb_queue(addr, 1'b1, 0);
    ahb_run();
    ev_nack[2] = 1'b1;
    @(negedge fab_clk);
    ev_nack[2] = 1'b0;
    cycles(2);
    check_read(addr, 1);
    ahb_write(REG_LOCAL_DISCARD, 0);
    check_read(REG_LOCAL_DISCARD, 0);
    expect_eq("other counters untouched by clears", int'(u_regs.count_q[3][PREG_TIMEOUT - 1]), 1 + 3 + 2 * PREG_TIMEOUT);

    // saturation: a long run, then +2 from 0xFFFE
    addr = port_reg(3, PREG_CRC_ERR);
    ev_crc_err[3] = 1'b1;
    cycles(COUNT_MAX + 10);
    ev_crc_err[3] = 1'b0;
    cycles(2);
    check_read(addr, COUNT_MAX);
    addr = port_reg(0, PREG_DISCARD);
    ahb_write(addr, 0);
    ev_discard[0] = 1'b1;
    sw_discard[0] = 1'b1;
    cycles(COUNT_MAX / 2);
    ev_discard[0] = 1'b0;
    sw_discard[0] = 1'b0;
    cycles(2);
    check_read(addr, COUNT_MAX - 1);
    pulse_event(PREG_DISCARD, 0, 1, 1'b1);
    check_read(addr, COUNT_MAX);
    pulse_event(PREG_DISCARD, 0, 1, 1'b1);
    check_read(addr, COUNT_MAX);
    pulse_event(-1, 0, COUNT_MAX + 2, 1'b0);
    check_read(REG_LOCAL_DISCARD, COUNT_MAX);
  endtask

  // LOCAL PORT MODELS
  // Engine: sends only with a credit, and uses a credit seen in one cycle
  // two cycles later (it samples at an edge and sends from its register at
  // the next). It forgets every credit when it drops its ready.
  int engine_credit [N_VN];
  int credit_ready_at [N_VN][$];
  bit engine_send = 1'b0;
  int cycle = 0;
  logic [FLIT_W-1:0] sent [N_VN][$];        // captured, not yet granted
  logic [FLIT_W-1:0] granted [$];           // granted, waiting for the read
  int grant_cycle [$];
  int switch_pending [N_VN];
  bit switch_grant = 1'b0;
  int grant_percent = 50;
  int grants_seen = 0;
  int flits_sent = 0;
  int credit_pulses [N_VN];
  bit previous_link = 1'b0;
  bit previous_link_now = 1'b0;
  bit previous_grant = 1'b0;
  logic [VN_W-1:0] previous_grant_vn;
  bit previous_send = 1'b0;
  logic [FLIT_W-1:0] previous_flit;
  bit egress_sent = 1'b0;
  logic [FLIT_W-1:0] egress_flit;
  logic [N_VN-1:0] previous_out_crd = '0;
  bit random_egress = 1'b0;

  function automatic logic [FLIT_W-1:0] random_flit(input int vn);
    logic [FLIT_W-1:0] flit;
    flit = '0;
    for (int w = 0; w < PAYLOAD_W / 32; w++)
      flit[32 * w +: 32] = $urandom;
    flit[F_VN +: VN_W] = VN_W'(vn);
    flit[F_DST +: NODE_W] = NODE_W'($urandom);
    return flit;
  endfunction

  // One step a cycle at the falling edge: check what the last rising edge
  // produced, then drive the next cycle.
  always @(negedge fab_clk) begin
    bit link_now;
    cycle++;
    if (rst_top_n) begin
      // requests follow the capture edge
      expect_eq("sw_req_valid", int'(sw_req_valid), int'(previous_send));
      if (previous_send) begin
        expect_eq("sw_req_vn", int'(sw_req_vn), int'(previous_flit[F_VN +: VN_W]));
        expect_eq("sw_req_dst", int'(sw_req_dst), int'(previous_flit[F_DST +: NODE_W]));
        switch_pending[previous_flit[F_VN +: VN_W]]++;
      end

      // credit pulse at grant + 1, and none while the link was down
      for (int v = 0; v < N_VN; v++) begin
        if (previous_grant && previous_link && previous_grant_vn == VN_W'(v) && !lcl_in_crd[v])
          fail($sformatf("no credit pulse at grant + 1 on VN %0d", v));
        if (lcl_in_crd[v] && !previous_link)
          fail($sformatf("credit pulse on VN %0d with the link down", v));
        if (lcl_in_crd[v]) begin
          credit_pulses[v]++;
          if (lcl_peer_rdy)
            credit_ready_at[v].push_back(cycle + 2);
        end
      end

      // data at grant + 3
      if (grant_cycle.size() > 0 && grant_cycle[0] == cycle) begin
        void'(grant_cycle.pop_front());
        if (!sw_out_valid)
          fail("no data at grant + 3");
        else
          expect_eq("sw_out_flit", int'(sw_out_flit != granted[0]), 0);
        void'(granted.pop_front());
      end else if (sw_out_valid) begin
        fail("data without a grant");
      end

      // egress flit and credit, one cycle
      expect_eq("lcl_out_valid", int'(lcl_out_valid), int'(egress_sent && previous_link_now));
      if (lcl_out_valid)
        expect_eq("lcl_out_flit", int'(lcl_out_flit != {{(FLIT_W - OVERLAY_LO){1'b0}}, egress_flit[OVERLAY_LO-1:0]}), 0);
      for (int v = 0; v < N_VN; v++)
        expect_eq($sformatf("sw_crd_inc VN %0d", v), int'(sw_crd_inc[CRD_W * v +: CRD_W]),
                  int'(previous_out_crd[v] && previous_link_now));
      expect_eq("sw_up", int'(sw_up), int'(previous_link_now));

      // no credit is ever given twice
      for (int v = 0; v < N_VN; v++) begin
        if (lcl_peer_rdy && engine_credit[v] + credit_ready_at[v].size() + sent[v].size() > LCL_IN_PER_VN)
          fail($sformatf("engine holds more than %0d credits on VN %0d", LCL_IN_PER_VN, v));
      end
    end

    // engine ready drop forgets credits
    if (!lcl_peer_rdy) begin
      for (int v = 0; v < N_VN; v++) begin
        engine_credit[v] = 0;
        credit_ready_at[v].delete();
      end
    end
    for (int v = 0; v < N_VN; v++)
      while (credit_ready_at[v].size() > 0 && credit_ready_at[v][0] <= cycle) begin
        void'(credit_ready_at[v].pop_front());
        engine_credit[v]++;
      end

    link_now = lcl_peer_rdy && lcl_rdy;
    previous_link = link_now;
    previous_link_now = link_now;

    // engine sends
    previous_send = 1'b0;
    lcl_in_valid = 1'b0;
    if (engine_send && link_now) begin
      int start;
      start = $urandom_range(N_VN - 1);
      for (int k = 0; k < N_VN; k++) begin
        int v;
        v = (start + k) % N_VN;
        if (!previous_send && engine_credit[v] > 0 && $urandom_range(99) < 80) begin
          engine_credit[v]--;
          previous_flit = random_flit(v);
          lcl_in_flit = previous_flit;
          lcl_in_valid = 1'b1;
          previous_send = 1'b1;
          sent[v].push_back(previous_flit);
          flits_sent++;
        end
      end
    end
    if (!previous_send)
      lcl_in_flit = random_flit($urandom_range(N_VN - 1));

    // switch grants the oldest request of a VN that has one
    previous_grant = 1'b0;
    sw_grant_valid = 1'b0;
    if (switch_grant && $urandom_range(99) < grant_percent) begin
      int start;
      start = $urandom_range(N_VN - 1);
      for (int k = 0; k < N_VN; k++) begin
        int v;
        v = (start + k) % N_VN;
        if (!previous_grant && switch_pending[v] > 0) begin
          switch_pending[v]--;
          sw_grant_valid = 1'b1;
          sw_grant_vn = VN_W'(v);
          previous_grant = 1'b1;
          previous_grant_vn = VN_W'(v);
          granted.push_back(sent[v].pop_front());
          grant_cycle.push_back(cycle + 3);
          grants_seen++;
        end
      end
    end

    // egress from the switch and credits from the engine
    egress_sent = random_egress && ($urandom_range(99) < 50);
    egress_flit = random_flit($urandom_range(N_VN - 1));
    egress_flit[FLIT_W-1:OVERLAY_LO] = '1;
    sw_in_flit = egress_flit;
    sw_in_valid = egress_sent;
    previous_out_crd = random_egress ? N_VN'($urandom) : '0;
    lcl_out_crd = previous_out_crd;
  end

  task automatic quiesce();
    engine_send = 1'b0;
    switch_grant = 1'b1;
    grant_percent = 100;
    wait (switch_pending.sum() == 0 && grant_cycle.size() == 0 && !lcl_in_valid);
    cycles(8);
  endtask

  task automatic expect_full_credit(input string when);
    for (int v = 0; v < N_VN; v++)
      expect_eq($sformatf("engine credits on VN %0d %s", v, when),
                engine_credit[v] + credit_ready_at[v].size(), LCL_IN_PER_VN);
  endtask

  task automatic test_local();
    int pulses_before [N_VN];
    // nothing before the engine is ready
    cycles(10);
    expect_eq("no credits before peer ready", int'(credit_pulses.sum()), 0);
    expect_eq("lcl_rdy after reset", int'(lcl_rdy), 1);

    // announcement: two pulses per VN, one a cycle
    lcl_peer_rdy = 1'b1;
    cycles(1);
    expect_eq("first announcement pulses", int'(lcl_in_crd), (1 << N_VN) - 1);
    cycles(1);
    expect_eq("second announcement pulses", int'(lcl_in_crd), (1 << N_VN) - 1);
    cycles(1);
    expect_eq("no third pulse", int'(lcl_in_crd), 0);
    cycles(5);
    for (int v = 0; v < N_VN; v++)
      expect_eq($sformatf("announced credits VN %0d", v), credit_pulses[v], LCL_IN_PER_VN);
    expect_full_credit("after announcement");

    // a single flit: request, then grant, credit and data
    engine_send = 1'b1;
    cycles(1);
    engine_send = 1'b0;
    cycles(3);
    switch_grant = 1'b1;
    grant_percent = 100;
    cycles(6);
    switch_grant = 1'b0;
    expect_eq("one flit granted", grants_seen, 1);

    // random traffic both ways
    random_egress = 1'b1;
    engine_send = 1'b1;
    switch_grant = 1'b1;
    grant_percent = 60;
    wait (flits_sent >= N_TRAFFIC / 2);
    grant_percent = 100;
    wait (flits_sent >= N_TRAFFIC);
    quiesce();
    expect_full_credit("after traffic");

    // peer ready falls in mid traffic, entries still drain without credits
    engine_send = 1'b1;
    grant_percent = 0;
    cycles(40);
    lcl_peer_rdy = 1'b0;
    pulses_before = credit_pulses;
    grant_percent = 100;
    cycles(30);
    for (int v = 0; v < N_VN; v++)
      expect_eq($sformatf("no credits while down VN %0d", v), credit_pulses[v] - pulses_before[v], 0);

    // a grant arrives as the link comes back
    engine_send = 1'b0;
    grant_percent = 0;
    cycles(4);
    lcl_peer_rdy = 1'b1;
    engine_send = 1'b1;
    grant_percent = 30;
    cycles(300);
    quiesce();
    expect_full_credit("after ready fell and rose");

    // drop again with requests waiting in the switch, rise before they drain
    engine_send = 1'b1;
    grant_percent = 0;
    cycles(30);
    lcl_peer_rdy = 1'b0;
    cycles(2);
    lcl_peer_rdy = 1'b1;
    grant_percent = 50;
    cycles(200);
    quiesce();
    expect_full_credit("after a short drop");

    // drop while idle with every credit at the engine
    lcl_peer_rdy = 1'b0;
    cycles(5);
    lcl_peer_rdy = 1'b1;
    cycles(10);
    expect_full_credit("after an idle drop");

    // drops of every short length in busy traffic, credits in flight
    for (int length = 1; length <= 6; length++) begin
      engine_send = 1'b1;
      grant_percent = 50;
      cycles(50 + length);
      lcl_peer_rdy = 1'b0;
      cycles(length);
      lcl_peer_rdy = 1'b1;
      cycles(100);
      quiesce();
      expect_full_credit($sformatf("after a busy drop of %0d cycles", length));
    end
    random_egress = 1'b0;
    cycles(4);
  endtask

  // MAIN
  initial begin
    for (int v = 0; v < N_VN; v++) begin
      engine_credit[v] = 0;
      switch_pending[v] = 0;
      credit_pulses[v] = 0;
    end
    test_reset();
    test_test_mode();
    test_register_map();
    test_err_inject();
    test_counters();
    test_local();
    $display("grants %0d, flits sent %0d", grants_seen, flits_sent);
    if (errors != 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #WATCHDOG;
    $fatal(1, "BENCH FAIL watchdog");
  end

endmodule
