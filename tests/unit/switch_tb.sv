// Directed testbench of the switch partition.
module switch_tb;
  import fls_pkg::*;

  localparam int WATCHDOG_CYCLES = 100000;
  localparam int DRAIN_CYCLES = 40;
  localparam int DRAIN_LIMIT = 20000;
  localparam int HISTORY = STALL_DELAY + 4;
  localparam int ENGINE_CREDITS = 16;        // local engine buffer per VN, announced after up
  localparam int NODE_ID = 9;
  localparam int WINDOW = 1000;
  localparam int TAG_SOURCE = 0;             // payload positions of the flit tag
  localparam int TAG_VN = 8;
  localparam int TAG_SERIAL = 16;
  localparam int TAG_END = TAG_SERIAL + 32;  // first payload bit above the tag
  localparam int HOLD_WAIT = 20;             // cycles for a held output to fill its holding entries

  // DUT SIGNALS
  logic                            clk;
  logic                            rst_n;
  logic [SCAN_SWITCH-1:0]          scan_out;
  logic [NODE_W-1:0]               cfg_node_id;
  logic [N_NODE*OUT_W-1:0]         cfg_route;
  logic [N_SW-1:0]                 req_valid;
  logic [N_SW-1:0][VN_W-1:0]       req_vn;
  logic [N_SW-1:0][NODE_W-1:0]     req_dst;
  logic [N_SW-1:0]                 grant_valid;
  logic [N_SW-1:0][VN_W-1:0]       grant_vn;
  logic [N_SW-1:0][FLIT_W-1:0]     in_flit;
  logic [N_SW-1:0]                 in_valid;
  logic [N_SW-1:0][FLIT_W-1:0]     out_flit;
  logic [N_SW-1:0]                 out_valid;
  logic [N_SW-1:0]                 hold;
  logic [N_SW-1:0]                 up;
  logic [N_SW-1:0][N_VN*CRD_W-1:0] crd_inc;
  logic [N_SW-1:0]                 discard;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  fls_switch dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .cfg_node_id (cfg_node_id),
    .cfg_route   (cfg_route),
    .in0_req_valid   (req_valid[0]),
    .in0_req_vn      (req_vn[0]),
    .in0_req_dst     (req_dst[0]),
    .in0_grant_valid (grant_valid[0]),
    .in0_grant_vn    (grant_vn[0]),
    .in0_flit        (in_flit[0]),
    .in0_valid       (in_valid[0]),
    .in1_req_valid   (req_valid[1]),
    .in1_req_vn      (req_vn[1]),
    .in1_req_dst     (req_dst[1]),
    .in1_grant_valid (grant_valid[1]),
    .in1_grant_vn    (grant_vn[1]),
    .in1_flit        (in_flit[1]),
    .in1_valid       (in_valid[1]),
    .in2_req_valid   (req_valid[2]),
    .in2_req_vn      (req_vn[2]),
    .in2_req_dst     (req_dst[2]),
    .in2_grant_valid (grant_valid[2]),
    .in2_grant_vn    (grant_vn[2]),
    .in2_flit        (in_flit[2]),
    .in2_valid       (in_valid[2]),
    .in3_req_valid   (req_valid[3]),
    .in3_req_vn      (req_vn[3]),
    .in3_req_dst     (req_dst[3]),
    .in3_grant_valid (grant_valid[3]),
    .in3_grant_vn    (grant_vn[3]),
    .in3_flit        (in_flit[3]),
    .in3_valid       (in_valid[3]),
    .in4_req_valid   (req_valid[4]),
    .in4_req_vn      (req_vn[4]),
    .in4_req_dst     (req_dst[4]),
    .in4_grant_valid (grant_valid[4]),
    .in4_grant_vn    (grant_vn[4]),
    .in4_flit        (in_flit[4]),
    .in4_valid       (in_valid[4]),
    .out0_flit       (out_flit[0]),
    .out0_valid      (out_valid[0]),
    .out0_hold       (hold[0]),
    .out0_up         (up[0]),
    .out0_crd_inc    (crd_inc[0]),
    .out0_discard    (discard[0]),
    .out1_flit       (out_flit[1]),
    .out1_valid      (out_valid[1]),
    .out1_hold       (hold[1]),
    .out1_up         (up[1]),
    .out1_crd_inc    (crd_inc[1]),
    .out1_discard    (discard[1]),
    .out2_flit       (out_flit[2]),
    .out2_valid      (out_valid[2]),
    .out2_hold       (hold[2]),
    .out2_up         (up[2]),
    .out2_crd_inc    (crd_inc[2]),
    .out2_discard    (discard[2]),
    .out3_flit       (out_flit[3]),
    .out3_valid      (out_valid[3]),
    .out3_hold       (hold[3]),
    .out3_up         (up[3]),
    .out3_crd_inc    (crd_inc[3]),
    .out3_discard    (discard[3]),
    .out4_flit       (out_flit[4]),
    .out4_valid      (out_valid[4]),
    .out4_hold       (hold[4]),
    .out4_up         (up[4]),
    .out4_crd_inc    (crd_inc[4]),
    .out4_discard    (discard[4])
  );

  // INSIDE VIEWS
  int holding_level [N_SW];

  for (genvar j = 0; j < N_SW; j++) begin : g_view
    assign holding_level[j] = int'(dut.g_output[j].u_output.count_q);
  end

  // MODEL STATE
  // Flits are kept in one store indexed by serial number, and the model's queues are fixed rings of
  // serials. Verilator 5.046 returns zero from pop_front on an element of an array of queues.
  localparam int MAX_FLITS = 32768;
  localparam int RING = 4096;
  localparam int Q_PENDING = 0;                          // [input][vn], not yet requested
  localparam int Q_BUFFERED = Q_PENDING + N_SW * N_VN;   // [input][vn], requested, not granted
  localparam int Q_DELIVERY = Q_BUFFERED + N_SW * N_VN;  // [input], granted, waiting for the read delay
  localparam int Q_EXPECT = Q_DELIVERY + N_SW;           // [input][vn][output]
  localparam int N_QUEUES = Q_EXPECT + N_SW * N_VN * N_SW;

  int unsigned       cycle;
  int                errors;
  int unsigned       serial;
  logic [FLIT_W-1:0] flit_store [MAX_FLITS];
  int unsigned       due [MAX_FLITS];
  int                ring [N_QUEUES][RING];
  int                ring_head [N_QUEUES];
  int                ring_size [N_QUEUES];
  int                source_rate [N_SW];              // percent of cycles with a request
  int                source_vn [N_SW];
  int                first_request [N_SW];
  int                first_grant [N_SW];
  int                first_output [N_SW];
  int                delivered [N_SW];
  int                discarded [N_SW];
  int                skipped [N_SW];
  int                from_input [N_SW][N_SW];          // [output][input], in the window
  int                credit_owed [N_SW][N_VN];
  bit                credit_return [N_SW];
  int                credit_rate [N_SW];
  int                credit_vn [N_SW];
  bit                hold_random [N_SW];
  int                hold_left [N_SW];
  logic [HISTORY-1:0] hold_history [N_SW];            // bit k: pin value driven k+1 edges ago
  logic [HISTORY-1:0] up_history [N_SW];
  int                max_holding;
  int                held_peak [N_SW];
  int                stall_cycles;
  bit                count_window;
  int                window_flits [N_SW];
  int                window_grants [N_SW];
  int                last_source [N_SW];
  int                fair_errors;
  logic [N_SW-1:0]                 req_valid_next;    // pin values for the next edge
  logic [N_SW-1:0][VN_W-1:0]       req_vn_next;
  logic [N_SW-1:0][NODE_W-1:0]     req_dst_next;
  logic [N_SW-1:0][FLIT_W-1:0]     in_flit_next;
  logic [N_SW-1:0]                 in_valid_next;
  logic [N_SW-1:0][N_VN*CRD_W-1:0] crd_inc_next;
  logic [N_SW-1:0]                 hold_next;

  // MODEL QUEUES AND FLITS
  function automatic int pending_of(int src, int vn);
    return Q_PENDING + src * N_VN + vn;
  endfunction

  function automatic int buffered_of(int src, int vn);
    return Q_BUFFERED + src * N_VN + vn;
  endfunction

  function automatic int expect_of(int src, int vn, int out);
    return Q_EXPECT + (src * N_VN + vn) * N_SW + out;
  endfunction

  task automatic ring_push(int queue, int id);
    if (ring_size[queue] == RING)
      $fatal(1, "BENCH FAIL model queue %0d full", queue);
    ring[queue][(ring_head[queue] + ring_size[queue]) % RING] = id;
    ring_size[queue] = ring_size[queue] + 1;
  endtask

  // entry k from the front
  function automatic int ring_peek(int queue, int k);
    return ring[queue][(ring_head[queue] + k) % RING];
  endfunction

  task automatic ring_drop(int queue, int count);
    ring_head[queue] = (ring_head[queue] + count) % RING;
    ring_size[queue] = ring_size[queue] - count;
  endtask

  function automatic int depth_of(int src);
    return (src == LOCAL) ? LCL_MIRROR_DEPTH : RXB_PER_VN;
  endfunction

  function automatic int read_delay(int src);
    return SW_LATE_GRANT[src] ? 1 : 2;
  endfunction

  function automatic int route_of(logic [NODE_W-1:0] dst);
    int entry;
    if (dst == cfg_node_id)
      return LOCAL;
    entry = int'(cfg_route[int'(dst)*OUT_W +: OUT_W]);
    if (entry >= N_SW)
      return LOCAL;
    return entry;
  endfunction

  // first destination node that routes to an output
  function automatic logic [NODE_W-1:0] node_for(int out);
    for (int n = 0; n < N_NODE; n++)
      if (route_of(NODE_W'(n)) == out)
        return NODE_W'(n);
    $fatal(1, "BENCH FAIL no node routes to output %0d", out);
    return '0;
  endfunction

  task automatic send(int src, int vn, logic [NODE_W-1:0] dst);
    logic [FLIT_W-1:0] flit;
    for (int w = 0; w < FLIT_W / 32; w++)
      flit[32*w +: 32] = $urandom;
    flit[TAG_SOURCE +: 8] = 8'(src);
    flit[TAG_VN +: 8] = 8'(vn);
    flit[TAG_SERIAL +: 32] = serial;
    flit[F_VN +: VN_W] = VN_W'(vn);
    flit[F_DST +: NODE_W] = dst;
    flit[FLIT_W-1:OVERLAY_LO] = '0;
    flit_store[serial] = flit;
    ring_push(pending_of(src, vn), int'(serial));
    serial = serial + 1;
  endtask

  // every payload bit above the tag set to fill
  task automatic send_filled(int src, int vn, logic [NODE_W-1:0] dst, logic fill);
    send(src, vn, dst);
    flit_store[serial - 1][PAYLOAD_W-1:TAG_END] = {(PAYLOAD_W - TAG_END){fill}};
  endtask

  task automatic fail(string what);
    errors = errors + 1;
    $display("BENCH FAIL cycle %0d: %s", cycle, what);
    if (errors > 10)
      $fatal(1, "BENCH FAIL too many errors");
  endtask

  // ENGINE: grants
  task automatic observe_grants();
    for (int i = 0; i < N_SW; i++) begin
      if (grant_valid[i]) begin
        int vn;
        int id;
        vn = int'(grant_vn[i]);
        if (first_grant[i] < 0)
          first_grant[i] = int'(cycle);
        if (ring_size[buffered_of(i, vn)] == 0) begin
          fail($sformatf("grant to input %0d vn %0d without a request", i, vn));
        end else begin
          id = ring_peek(buffered_of(i, vn), 0);
          ring_drop(buffered_of(i, vn), 1);
          due[id] = cycle + read_delay(i);
          ring_push(Q_DELIVERY + i, id);
        end
      end
    end
  endtask

  // ENGINE: outputs
  task automatic observe_outputs();
    for (int j = 0; j < N_SW; j++) begin
      if (discard[j])
        discarded[j] = discarded[j] + 1;
      if (hold_history[j][2 +: STALL_DELAY] == '1)
        stall_cycles = stall_cycles + 1;
      if (holding_level[j] > max_holding)
        max_holding = holding_level[j];
      if (holding_level[j] > held_peak[j])
        held_peak[j] = holding_level[j];
      if (out_valid[j]) begin
        logic [FLIT_W-1:0] flit;
        int src;
        int vn;
        int found;
        int queue;
        flit = out_flit[j];
        src = int'(flit[TAG_SOURCE +: 8]);
        vn = int'(flit[TAG_VN +: 8]);
        if (hold_history[j][2 +: STALL_DELAY] == '1)
          fail($sformatf("output %0d presented a flit while stalled", j));
        if (!up_history[j][2])
          fail($sformatf("output %0d presented a flit while not up", j));
        found = -1;
        if (src < N_SW && vn < N_VN) begin
          queue = expect_of(src, vn, j);
          for (int k = ring_size[queue] - 1; k >= 0; k--)
            if (flit_store[ring_peek(queue, k)] == flit)
              found = k;
        end
        if (found < 0) begin
          fail($sformatf("output %0d: flit not expected (input %0d vn %0d serial %0d)",
                         j, src, vn, flit[TAG_SERIAL +: 32]));
        end else begin
          skipped[j] = skipped[j] + found;
          ring_drop(queue, found + 1);
          delivered[j] = delivered[j] + 1;
          if (first_output[j] < 0)
            first_output[j] = int'(cycle);
          if (count_window) begin
            window_flits[j] = window_flits[j] + 1;
            from_input[j][src] = from_input[j][src] + 1;
            if (last_source[j] >= 0 && src == last_source[j])
              fair_errors = fair_errors + 1;
          end
          last_source[j] = src;
          if (up[j])
            credit_owed[j][vn] = credit_owed[j][vn] + 1;
        end
      end
      if (count_window && |dut.u_alloc.select[j])
        window_grants[j] = window_grants[j] + 1;
    end
  endtask

  // ENGINE: requests
  task automatic drive_requests();
    int                chosen;
    int                vn;
    int                id;
    logic [NODE_W-1:0] dst;
    for (int i = 0; i < N_SW; i++) begin
      req_valid_next[i] = 1'b0;
      chosen = -1;
      if (int'($urandom % 100) < source_rate[i])
        for (int k = N_VN - 1; k >= 0; k--) begin
          vn = (source_vn[i] + k) % N_VN;
          if (ring_size[pending_of(i, vn)] != 0 && ring_size[buffered_of(i, vn)] < depth_of(i))
            chosen = vn;
        end
      if (chosen >= 0) begin
        id = ring_peek(pending_of(i, chosen), 0);
        ring_drop(pending_of(i, chosen), 1);
        dst = flit_store[id][F_DST +: NODE_W];
        ring_push(buffered_of(i, chosen), id);
        ring_push(expect_of(i, chosen, route_of(dst)), id);
        req_valid_next[i] = 1'b1;
        req_vn_next[i] = VN_W'(chosen);
        req_dst_next[i] = dst;
        source_vn[i] = (chosen + 1) % N_VN;
        if (first_request[i] < 0)
          first_request[i] = int'(cycle);
      end
    end
  endtask

  // ENGINE: flits for grants
  task automatic drive_flits();
    int id;
    for (int i = 0; i < N_SW; i++) begin
      in_valid_next[i] = 1'b0;
      for (int w = 0; w < FLIT_W / 32; w++)
        in_flit_next[i][32*w +: 32] = $urandom;
      if (ring_size[Q_DELIVERY + i] != 0) begin
        id = ring_peek(Q_DELIVERY + i, 0);
        if (due[id] < cycle)
          fail($sformatf("input %0d delivery missed", i));
        if (due[id] == cycle) begin
          in_flit_next[i] = flit_store[id];
          in_valid_next[i] = 1'b1;
          ring_drop(Q_DELIVERY + i, 1);
        end
      end
    end
  endtask

  // ENGINE: credit returns, one VN a cycle per output
  task automatic drive_credits();
    int chosen;
    int vn;
    for (int j = 0; j < N_SW; j++) begin
      crd_inc_next[j] = '0;
      chosen = -1;
      if (!up[j]) begin
        for (int v = 0; v < N_VN; v++)
          credit_owed[j][v] = 0;
      end else if (credit_return[j] && int'($urandom % 100) < credit_rate[j]) begin
        for (int k = N_VN - 1; k >= 0; k--) begin
          vn = (credit_vn[j] + k) % N_VN;
          if (credit_owed[j][vn] != 0)
            chosen = vn;
        end
      end
      if (chosen >= 0) begin
        crd_inc_next[j][chosen*CRD_W +: CRD_W] = CRD_W'(credit_owed[j][chosen]);
        credit_owed[j][chosen] = 0;
        credit_vn[j] = (chosen + 1) % N_VN;
      end
    end
  endtask

  // ENGINE: random hold
  task automatic drive_hold();
    hold_next = hold;
    for (int j = 0; j < N_SW; j++) begin
      if (hold_random[j]) begin
        if (hold_left[j] > 0) begin
          hold_left[j] = hold_left[j] - 1;
        end else begin
          hold_next[j] = !hold[j];
          hold_left[j] = hold[j] ? int'($urandom % 20) : int'($urandom % 30);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      $fatal(1, "BENCH FAIL watchdog");
    for (int j = 0; j < N_SW; j++) begin
      hold_history[j] = {hold_history[j][HISTORY-2:0], hold[j]};
      up_history[j] = {up_history[j][HISTORY-2:0], up[j]};
    end
    if (rst_n) begin
      observe_grants();
      observe_outputs();
      drive_requests();
      drive_flits();
      drive_credits();
      drive_hold();
      req_valid <= req_valid_next;
      req_vn <= req_vn_next;
      req_dst <= req_dst_next;
      in_flit <= in_flit_next;
      in_valid <= in_valid_next;
      crd_inc <= crd_inc_next;
      hold <= hold_next;
    end
  end

  // SEQUENCE STEPS
  task automatic clear_model();
    for (int q = 0; q < N_QUEUES; q++) begin
      ring_head[q] = 0;
      ring_size[q] = 0;
    end
    serial = 0;
    max_holding = 0;
    stall_cycles = 0;
    count_window = 1'b0;
    fair_errors = 0;
    for (int i = 0; i < N_SW; i++) begin
      for (int v = 0; v < N_VN; v++)
        credit_owed[i][v] = 0;
      hold_history[i] = '0;                  // the switch's pin registers are reset with it
      up_history[i] = '0;
      source_rate[i] = 100;
      source_vn[i] = 0;
      first_request[i] = -1;
      first_grant[i] = -1;
      first_output[i] = -1;
      delivered[i] = 0;
      discarded[i] = 0;
      held_peak[i] = 0;
      skipped[i] = 0;
      credit_return[i] = 1'b1;
      credit_rate[i] = 100;
      credit_vn[i] = 0;
      hold_random[i] = 1'b0;
      hold_left[i] = 0;
      window_flits[i] = 0;
      window_grants[i] = 0;
      last_source[i] = -1;
      for (int k = 0; k < N_SW; k++)
        from_input[i][k] = 0;
    end
  endtask

  // Route table: node n to output n mod 8, so entries 5 to 7 name the local port. Own node to output 1.
  task automatic default_route();
    cfg_node_id = NODE_W'(NODE_ID);
    for (int n = 0; n < N_NODE; n++)
      cfg_route[n*OUT_W +: OUT_W] = OUT_W'(n % 8);
    cfg_route[NODE_ID*OUT_W +: OUT_W] = OUT_W'(1);
  endtask

  task automatic reset_switch();
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = '0;
    req_vn = '0;
    req_dst = '0;
    in_flit = '0;
    in_valid = '0;
    hold = '0;
    up = '0;
    crd_inc = '0;
    clear_model();
    default_route();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // A reset of exactly one edge, in mid-traffic. Every flit inside the switch is lost, so the model
  // starts empty. The up pins stay as they are, so outputs that were up come up again at the first
  // edge after the reset, and the engine announces its entries again as it does after a rise.
  task automatic reset_one_edge();
    @(negedge clk);
    rst_n = 1'b0;
    req_valid = '0;
    in_valid = '0;
    hold = '0;
    crd_inc = '0;
    clear_model();
    @(negedge clk);
    rst_n = 1'b1;
    if (up[LOCAL])
      for (int v = 0; v < N_VN; v++)
        credit_owed[LOCAL][v] = ENGINE_CREDITS;
  endtask

  task automatic bring_up(logic [N_SW-1:0] mask);
    up = up | mask;
    @(negedge clk);
    if (mask[LOCAL])
      for (int v = 0; v < N_VN; v++)
        credit_owed[LOCAL][v] = credit_owed[LOCAL][v] + ENGINE_CREDITS;
    repeat (N_VN + 4) @(negedge clk);
  endtask

  function automatic bit traffic_left();
    for (int q = Q_PENDING; q < Q_EXPECT; q++)
      if (ring_size[q] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drain();
    int waited;
    waited = 0;
    while (traffic_left() && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (traffic_left())
      fail("traffic did not drain");
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  // Every expected flit arrived, except on outputs in lossy, where each missing flit has a discard pulse.
  task automatic check_delivery(string name, logic [N_SW-1:0] lossy);
    for (int i = 0; i < N_SW; i++)
      for (int v = 0; v < N_VN; v++)
        for (int j = 0; j < N_SW; j++) begin
          skipped[j] = skipped[j] + ring_size[expect_of(i, v, j)];
          ring_drop(expect_of(i, v, j), ring_size[expect_of(i, v, j)]);
        end
    for (int j = 0; j < N_SW; j++) begin
      if (lossy[j] && skipped[j] != discarded[j])
        fail($sformatf("%s: output %0d lost %0d flits, %0d discards", name, j, skipped[j], discarded[j]));
      if (!lossy[j] && (skipped[j] != 0 || discarded[j] != 0))
        fail($sformatf("%s: output %0d lost %0d flits, %0d discards", name, j, skipped[j], discarded[j]));
      if (max_holding > N_HOLD)
        fail($sformatf("%s: holding reached %0d", name, max_holding));
    end
    $display("%-12s delivered %0d %0d %0d %0d %0d, discarded %0d %0d %0d %0d %0d, most held %0d, stall cycles %0d",
             name, delivered[0], delivered[1], delivered[2], delivered[3], delivered[4],
             discarded[0], discarded[1], discarded[2], discarded[3], discarded[4], max_holding, stall_cycles);
  endtask

  task automatic measure_window();
    for (int j = 0; j < N_SW; j++) begin
      window_flits[j] = 0;
      window_grants[j] = 0;
      for (int i = 0; i < N_SW; i++)
        from_input[j][i] = 0;
    end
    fair_errors = 0;
    @(negedge clk);
    count_window = 1'b1;
    repeat (WINDOW) @(negedge clk);
    count_window = 1'b0;
  endtask

  // TESTS
  task automatic test_alignment();
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      send(i, i % N_VN, node_for((i + 1) % N_SW));
    drain();
    for (int i = 0; i < N_SW; i++) begin
      int out;
      out = (i + 1) % N_SW;
      if (first_grant[i] - first_request[i] != 3 + int'(SW_LATE_GRANT[i]))
        fail($sformatf("alignment: input %0d grant %0d cycles after its request", i, first_grant[i] - first_request[i]));
      if (first_output[out] - first_request[i] != 3 + SW_OUTPUT_DELAY)
        fail($sformatf("alignment: output %0d flit %0d cycles after the request", out, first_output[out] - first_request[i]));
    end
    $display("alignment    request to grant seen %0d %0d %0d %0d %0d, request to output seen %0d %0d %0d %0d %0d",
             first_grant[0] - first_request[0], first_grant[1] - first_request[1], first_grant[2] - first_request[2],
             first_grant[3] - first_request[3], first_grant[4] - first_request[4],
             first_output[1] - first_request[0], first_output[2] - first_request[1], first_output[3] - first_request[2],
             first_output[4] - first_request[3], first_output[0] - first_request[4]);
    check_delivery("alignment", '0);
  endtask

  task automatic test_route();
    int expected [N_SW];
    reset_switch();
    cfg_node_id = NODE_W'(21);
    for (int n = 0; n < N_NODE; n++)
      cfg_route[n*OUT_W +: OUT_W] = OUT_W'($urandom % 8);
    cfg_route[21*OUT_W +: OUT_W] = OUT_W'(2);
    cfg_route[5*OUT_W +: OUT_W] = OUT_W'(5);
    cfg_route[6*OUT_W +: OUT_W] = OUT_W'(6);
    cfg_route[7*OUT_W +: OUT_W] = OUT_W'(7);
    cfg_route[8*OUT_W +: OUT_W] = OUT_W'(3);
    bring_up('1);
    for (int j = 0; j < N_SW; j++)
      expected[j] = 0;
    for (int n = 0; n < N_NODE; n++) begin
      send(n % N_SW, n % N_VN, NODE_W'(n));
      expected[route_of(NODE_W'(n))] = expected[route_of(NODE_W'(n))] + 1;
    end
    drain();
    for (int j = 0; j < N_SW; j++)
      if (delivered[j] != expected[j])
        fail($sformatf("route: output %0d got %0d flits, expected %0d", j, delivered[j], expected[j]));
    check_delivery("route", '0);
  endtask

  task automatic test_permutation(int shift);
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 3 * WINDOW; k++)
        send(i, k % N_VN, node_for((i + shift) % N_SW));
    repeat (50) @(negedge clk);
    measure_window();
    for (int j = 0; j < N_SW; j++)
      if (window_flits[j] != WINDOW || window_grants[j] != WINDOW)
        fail($sformatf("permutation: output %0d %0d grants and %0d flits in %0d cycles", j, window_grants[j], window_flits[j], WINDOW));
    $display("permutation  shift %0d, grants per output in %0d cycles: %0d %0d %0d %0d %0d", shift, WINDOW,
             window_grants[0], window_grants[1], window_grants[2], window_grants[3], window_grants[4]);
    drain();
    check_delivery("permutation", '0);
  endtask

  task automatic test_order();
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++) begin
      source_rate[i] = 80;
      credit_rate[i] = 50;
      for (int k = 0; k < 600; k++)
        send(i, int'($urandom % N_VN), NODE_W'($urandom % N_NODE));
    end
    drain();
    check_delivery("order", '0);
  endtask

  task automatic test_contention();
    int target;
    target = 2;
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 2 * WINDOW; k++)
        send(i, k % N_VN, node_for(target));
    repeat (50) @(negedge clk);
    measure_window();
    if (window_flits[target] != WINDOW)
      fail($sformatf("contention: output %0d sent %0d flits in %0d cycles", target, window_flits[target], WINDOW));
    for (int i = 0; i < N_SW; i++)
      if (from_input[target][i] != WINDOW / N_SW)
        fail($sformatf("contention: input %0d got %0d of %0d", i, from_input[target][i], WINDOW));
    if (fair_errors != 0)
      fail($sformatf("contention: %0d back-to-back grants to one input", fair_errors));
    $display("contention   output %0d in %0d cycles: from inputs %0d %0d %0d %0d %0d", target, WINDOW,
             from_input[target][0], from_input[target][1], from_input[target][2], from_input[target][3], from_input[target][4]);
    drain();
    check_delivery("contention", '0);
  endtask

  task automatic test_hold_directed();
    int out_during_stall;
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 400; k++)
        send(i, k % N_VN, node_for(k % 2 == 0 ? 0 : (i + 1) % N_SW));
    repeat (30) @(negedge clk);
    hold[0] = 1'b1;
    repeat (60) @(negedge clk);
    if (stall_cycles == 0)
      fail("hold: output 0 never stalled");
    out_during_stall = delivered[0];
    repeat (20) @(negedge clk);
    if (delivered[0] != out_during_stall)
      fail("hold: output 0 sent while held");
    if (max_holding != N_HOLD)
      fail($sformatf("hold: %0d flits held, expected %0d", max_holding, N_HOLD));
    hold[0] = 1'b0;
    drain();
    check_delivery("hold", '0);
  endtask

  task automatic test_hold_random();
    reset_switch();
    bring_up('1);
    for (int j = 0; j < N_FABRIC; j++)
      hold_random[j] = 1'b1;
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 800; k++)
        send(i, int'($urandom % N_VN), NODE_W'($urandom % N_NODE));
    while (traffic_left())
      @(negedge clk);
    for (int j = 0; j < N_FABRIC; j++)
      hold_random[j] = 1'b0;
    @(negedge clk);
    hold = '0;
    drain();
    check_delivery("hold random", '0);
  endtask

  // Outputs 1 and 4 stall while their only traffic is one stream each, so the held flits are
  // consecutive in that stream. The payload above the tag is all ones, so every bit of both
  // holding entries must carry a 1. The top ties out4_hold to 0, so only this bench stalls output 4.
  task automatic test_local_hold();
    reset_switch();
    bring_up('1);
    for (int k = 0; k < 200; k++) begin
      send_filled(0, 2, node_for(LOCAL), 1'b1);
      send_filled(3, 1, node_for(1), 1'b1);
    end
    repeat (30) @(negedge clk);
    hold[1] = 1'b1;
    hold[LOCAL] = 1'b1;
    repeat (HOLD_WAIT) @(negedge clk);
    if (held_peak[1] != N_HOLD || held_peak[LOCAL] != N_HOLD)
      fail($sformatf("local hold: outputs 1 and 4 held %0d and %0d flits, expected %0d",
                     held_peak[1], held_peak[LOCAL], N_HOLD));
    hold[1] = 1'b0;
    hold[LOCAL] = 1'b0;

    // random holds, with payloads of all zeros or all ones from every input
    hold_random[1] = 1'b1;
    hold_random[LOCAL] = 1'b1;
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 400; k++)
        send_filled(i, int'($urandom % N_VN), node_for((k % 2 == 0) ? LOCAL : 1), 1'($urandom));
    while (traffic_left())
      @(negedge clk);
    hold_random[1] = 1'b0;
    hold_random[LOCAL] = 1'b0;
    @(negedge clk);
    hold = '0;
    drain();
    check_delivery("local hold", '0);
  endtask

  // Outputs 1 and 4 hold flits and every output carries traffic when the switch is reset for exactly
  // one edge. The reset clears the holding counts at that edge and loses the held flits, so they
  // are neither sent nor flushed with discard pulses. Each input requests at the first edge after the
  // reset, and those flits are delivered.
  task automatic test_short_reset();
    int waited;
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 200; k++)
        send_filled(i, k % N_VN, node_for((i + 1) % N_SW), 1'b1);
    repeat (30) @(negedge clk);
    hold[1] = 1'b1;
    hold[LOCAL] = 1'b1;
    waited = 0;
    while ((holding_level[1] != N_HOLD || holding_level[LOCAL] != N_HOLD) && waited < HOLD_WAIT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (holding_level[1] != N_HOLD || holding_level[LOCAL] != N_HOLD)
      fail($sformatf("short reset: outputs 1 and 4 hold %0d and %0d flits before the reset, expected %0d",
                     holding_level[1], holding_level[LOCAL], N_HOLD));

    reset_one_edge();
    for (int j = 0; j < N_SW; j++)
      if (holding_level[j] != 0)
        fail($sformatf("short reset: output %0d counts %0d held flits after the reset edge", j, holding_level[j]));

    // requests at the first edge after the reset
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 100; k++)
        send_filled(i, k % N_VN, node_for((i + 1) % N_SW), 1'($urandom));
    drive_requests();
    req_valid = req_valid_next;
    req_vn = req_vn_next;
    req_dst = req_dst_next;
    if (req_valid != '1)
      fail("short reset: not every input requests at the first edge after the reset");
    drain();
    check_delivery("short reset", '0);
  endtask

  task automatic test_discard();
    int blocked_wait;
    logic [NODE_W-1:0] down_node;
    logic [NODE_W-1:0] up_node;
    reset_switch();
    bring_up(5'b11011);
    down_node = node_for(2);
    up_node = node_for(1);

    // a flit for the down output ahead of one for an up output, same input and VN
    send(0, 1, down_node);
    send(0, 1, up_node);
    blocked_wait = 0;
    while (delivered[1] == 0 && blocked_wait < 20) begin
      @(negedge clk);
      blocked_wait = blocked_wait + 1;
    end
    if (delivered[1] == 0)
      fail("discard: flit for an up output blocked behind one for a down output");

    // mixed stream, with other outputs at full rate
    for (int k = 0; k < 2 * WINDOW; k++) begin
      send(0, 1, (k % 2 == 0) ? down_node : up_node);
      send(1, k % N_VN, node_for(3));
      send(3, k % N_VN, node_for(4));
      send(4, k % N_VN, node_for(0));
    end
    repeat (50) @(negedge clk);
    measure_window();
    if (window_flits[0] != WINDOW || window_flits[3] != WINDOW || window_flits[4] != WINDOW)
      fail($sformatf("discard: other outputs sent %0d %0d %0d in %0d cycles",
                     window_flits[0], window_flits[3], window_flits[4], WINDOW));
    drain();
    if (delivered[2] != 0 || discarded[2] != WINDOW + 1)
      fail($sformatf("discard: output 2 sent %0d, discarded %0d", delivered[2], discarded[2]));
    check_delivery("discard", 5'b00100);
  endtask

  task automatic test_up_credits();
    reset_switch();
    for (int j = 0; j < N_SW; j++)
      for (int v = 0; v < N_VN; v++)
        if (dut.u_alloc.credit_q[j][v] != '0)
          fail("credits: not zero after reset");
    up = '1;
    @(negedge clk);
    @(negedge clk);
    for (int j = 0; j < N_SW; j++)
      for (int v = 0; v < N_VN; v++)
        if (int'(dut.u_alloc.credit_q[j][v]) != ((j == LOCAL) ? 0 : FABRIC_CREDITS))
          fail($sformatf("credits: output %0d vn %0d holds %0d after up", j, v, dut.u_alloc.credit_q[j][v]));
    up[1] = 1'b0;
    repeat (2) @(negedge clk);
    for (int v = 0; v < N_VN; v++)
      if (dut.u_alloc.credit_q[1][v] != '0)
        fail("credits: output 1 not cleared while down");
    up[1] = 1'b1;
    repeat (2) @(negedge clk);
    for (int v = 0; v < N_VN; v++)
      if (int'(dut.u_alloc.credit_q[1][v]) != FABRIC_CREDITS)
        fail("credits: output 1 not reloaded");
    check_delivery("up credits", '0);
  endtask

  task automatic test_exhaust();
    reset_switch();
    bring_up('1);
    credit_return[1] = 1'b0;
    for (int k = 0; k < 30; k++) begin
      send(0, 2, node_for(1));
      send(3, 0, node_for(1));
    end
    repeat (100) @(negedge clk);
    if (delivered[1] != 2 * FABRIC_CREDITS)
      fail($sformatf("exhaust: %0d flits sent without returned credits", delivered[1]));
    if (dut.u_alloc.credit_q[1][2] != '0 || dut.u_alloc.credit_q[1][0] != '0)
      fail("exhaust: credits left");
    credit_return[1] = 1'b1;
    drain();
    check_delivery("exhaust", '0);
  endtask

  task automatic test_link_down();
    reset_switch();
    bring_up('1);
    for (int i = 0; i < N_SW; i++)
      for (int k = 0; k < 800; k++)
        send(i, int'($urandom % N_VN), NODE_W'($urandom % N_NODE));
    repeat (200) @(negedge clk);
    up[3] = 1'b0;
    hold[3] = 1'b1;
    repeat (60) @(negedge clk);
    up[3] = 1'b1;
    hold[3] = 1'b0;
    repeat (150) @(negedge clk);
    up[1] = 1'b0;
    repeat (40) @(negedge clk);
    up[1] = 1'b1;

    // down while stalled, so held flits are flushed
    repeat (100) @(negedge clk);
    hold[0] = 1'b1;
    repeat (10) @(negedge clk);
    up[0] = 1'b0;
    repeat (30) @(negedge clk);
    up[0] = 1'b1;
    hold[0] = 1'b0;
    drain();
    if (discarded[0] == 0 || discarded[1] == 0 || discarded[3] == 0)
      fail("link down: no flit discarded");
    check_delivery("link down", 5'b01011);
  endtask

  initial begin
    rst_n = 1'b0;
    cycle = 0;
    errors = 0;
    test_alignment();
    test_route();
    test_permutation(1);
    test_permutation(2);
    test_order();
    test_contention();
    test_hold_directed();
    test_hold_random();
    test_local_hold();
    test_discard();
    test_up_credits();
    test_exhaust();
    test_link_down();
    test_short_reset();
    if (errors != 0)
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

endmodule
