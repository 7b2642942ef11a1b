// Bench types, link CRC, route model and scoreboard.
package fls_tb_pkg;
  import fls_pkg::*;

  // BENCH SIZES
  localparam int N_PORT = N_SW;              // sources and sinks, the local port is index LOCAL
  localparam int PHY_LATENCY_DEFAULT = 20;   // P each way, the largest PHY latency assumed
  localparam int PHY_LATENCY_MAX = 32;
  localparam int PARTNER_PER_VN = FABRIC_CREDITS;  // the switch loads this many credits for a partner
  localparam int ENGINE_PER_VN = 16;         // engine receive buffer, local output credits
  localparam int PARTNER_WINDOW = RPL_HOLD_AT;     // partner stops new flits at this many unacknowledged
  localparam int STALE_HISTORY = 64;         // flits a partner keeps for its stale stream
  localparam int PERMILLE = 1000;
  localparam int PERCENT = 100;
  localparam int SEQ_SPAN = 256;
  localparam int DUPLICATE_SPAN = 128;       // (expected - seq) mod 256 in 1..128 is a duplicate
  localparam int LOCAL_QUIET = 8;            // cycles lcl_rdy stays 0 after the local link falls
  // The egress credit loop (specification, Local adapter, Egress): a lcl_out_crd pulse launched at an
  // edge lets a flit reach the engine no earlier than this many edges later.
  localparam int EGRESS_LOOP = 10;

  // LINK CRC, generator from "A Prefetching Scheme for Automatic Repeat-reQuest Fault-Tolerant
  // On-Chip Network", section 2.3
  localparam logic [31:0] LINK_CRC_GENERATOR = 32'h04C1_1DB7;
  localparam logic [31:0] LINK_CRC_START = 32'hFFFF_FFFF;
  localparam int FLIT_BYTES = FLIT_W / 8;

  // PAYLOAD OF A BENCH FLIT
  localparam int P_ID = 0;                   // id[31:0], unique over the run
  localparam int P_SRC = 32;                 // source port[2:0]
  localparam int P_OUT = 36;                 // expected output[2:0]
  localparam int P_FLOW = 40;                // sequence within (source, output, vn), 24 bits
  localparam int P_STAMP = 64;               // cycle the flit was launched at our pins, 32 bits
  localparam int P_FILL = 96;                // random fill up to bit 255
  localparam int ID_SRC_SHIFT = 28;          // id = {source, count}

  // CONTROL FLIT PAYLOAD
  localparam int STATE_W = 2;
  localparam logic [7:0] ACK_AFTER_INIT = 8'd255;

  // REGISTER MAP
  localparam logic [11:0] ADDR_NODE_ID = 12'h000;
  localparam logic [11:0] ADDR_PORT_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_RETRY_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_N_REINIT = 12'h00C;
  localparam logic [11:0] ADDR_ERR_INJECT = 12'h010;
  localparam logic [11:0] ADDR_LOCAL_DISCARD = 12'h014;
  localparam logic [11:0] ADDR_ROUTE = 12'h080;
  localparam logic [11:0] ADDR_PORT = 12'h100;
  localparam int ADDR_PORT_STRIDE = 'h20;
  localparam int ADDR_WORD = 4;
  localparam logic [11:0] PR_LINK_STATE = 12'h00;
  localparam logic [11:0] PR_CRC_ERR = 12'h04;
  localparam logic [11:0] PR_SEQ_ERR = 12'h08;
  localparam logic [11:0] PR_NACK = 12'h0C;
  localparam logic [11:0] PR_TIMEOUT = 12'h10;
  localparam logic [11:0] PR_REPLAY = 12'h14;
  localparam logic [11:0] PR_DISCARD = 12'h18;
  localparam int N_COUNTER = 6;              // CRC_ERR to DISCARD
  localparam logic [11:0] COUNTER_OFFSET [N_COUNTER] = '{PR_CRC_ERR, PR_SEQ_ERR, PR_NACK, PR_TIMEOUT, PR_REPLAY,
                                                         PR_DISCARD};
  localparam int ROUTE_LOCAL_FIRST = 5;      // ROUTE values 5 to 7 mean the local output

  // NODE PLAN
  localparam int OWN_NODE = 9;
  localparam int NODE_ROUTE_LOCAL = 24;      // nodes 24 to 27 have ROUTE 4
  localparam int NODE_ROUTE_HIGH = 28;       // nodes 28 to 31 have ROUTE 5 to 7

  // address of a per-port register
  function automatic logic [11:0] port_reg(int port, logic [11:0] offset);
    return ADDR_PORT + 12'(port * ADDR_PORT_STRIDE) + offset;
  endfunction

  // The contention run turns the fabric routes round (3 - node % 4) and takes
  // another own node, so that each bit of the fabric routes, ROUTE[OWN_NODE]
  // among them, is seen at both values over the runs.
  bit route_flip;
  int own_node;
  localparam int OWN_NODE_FLIPPED = 27;     // routed to the local output either way

  // ROUTE value the bench writes for a node
  function automatic int route_plan(int node);
    if (node == own_node)
      return 2;
    if (node >= NODE_ROUTE_HIGH)
      return ROUTE_LOCAL_FIRST + node % 3;
    if (node >= NODE_ROUTE_LOCAL)
      return LOCAL;
    return route_flip ? N_FABRIC - 1 - node % N_FABRIC : node % N_FABRIC;
  endfunction

  // SOURCE AND SINK CONTROL
  typedef struct packed {
    logic        enable;           // link enable (DOWN while 0)
    logic        traffic;          // new data flits wanted
    logic [6:0]  rate_pct;         // chance of a new flit in a cycle
    logic [31:0] dst_mask;         // destination nodes, one picked at random
    logic [3:0]  vn_mask;
    logic [6:0]  free_pct;         // chance per VN per cycle of freeing a receive entry
    logic [9:0]  err_data_pm;      // CRC errors on data flits sent, per mille
    logic [9:0]  err_ctrl_pm;      // CRC errors on control flits sent
    logic [9:0]  drop_data_pm;     // data flits lost on the way to the DUT
    logic        drop_nack;        // every flit carrying a NACK is lost
    logic [9:0]  rx_drop_pm;       // DUT data flits lost on the way to the partner
    logic [7:0]  force_nack_every; // refuse every Nth in-sequence data flit, 0 never
    logic [15:0] retry_timeout;
    logic [3:0]  n_reinit;
    logic [15:0] stale_cycles;     // on the DUT's restart keep streaming old flits, 0 never
    logic        overflow_ok;      // refuse a flit without a credit quietly (partner against partner)
    logic [1:0]  over_vn;          // VN of the flit sent without a credit
    logic        freeze_ack;       // keep sending the ack field of the moment this was set
    logic        mute;             // every flit launched is lost on the way to the DUT
  } partner_cfg_t;

  typedef struct packed {
    logic restart;                 // go DOWN for a moment, then INIT
    logic bad_ctrl_then_data;      // corrupt a control flit that is followed by a data flit
    logic bad_data;                // corrupt the next data flit
    logic duplicate;               // resend the last data flit before the next new one
    logic over_credit;             // send one data flit without a credit
    logic poison_probe;            // replay right behind a poisoned flit, see the partner
  } partner_pulse_t;

  typedef struct packed {
    logic [1:0]  state;
    logic [31:0] sent_new;         // new data flits sent
    logic [31:0] accepted;         // data flits accepted in sequence
    logic [31:0] crc_errors;       // flits from the DUT with a bad CRC
    logic [31:0] bad_sent;         // flits launched with a bad CRC
    logic [31:0] dup_sent;         // duplicates launched on request
    logic [31:0] nacks_seen;       // good flits from the DUT with nack set, in UP
    logic [31:0] nacks_sent;       // flits sent with nack set
    logic [31:0] replays;          // go-back-N starts of our own
    logic [31:0] timeouts;
    logic [31:0] duplicates;       // DUT data flits behind the expected number
    logic [31:0] ahead;            // DUT data flits ahead of the expected number
    logic [31:0] inits;            // entries into INIT
    logic [31:0] unacked;
    logic [31:0] occupancy;        // own receive buffer, all VNs
    logic [31:0] idle_run;         // cycles since the last DUT flit
    logic        probe_busy;       // poison probe still running
    logic [31:0] probe_done;       // poison probes completed
    logic [31:0] ack_gap_max;      // most DUT flits past the frozen ack
    logic [4*8-1:0] credit;        // credits for the DUT's receive buffer, 8 bits per VN
  } partner_stat_t;

  typedef struct packed {
    logic        ready;            // lcl_peer_rdy
    logic        traffic;
    logic [6:0]  rate_pct;
    logic [31:0] dst_mask;
    logic [3:0]  vn_mask;
    logic [6:0]  free_pct;
    logic        withhold;         // no lcl_out_crd at all
    logic [7:0]  per_vn;           // receive entries a VN that it announces, at most 31
    logic        free_next;        // an entry is freed at the earliest one edge after the one that took it
  } engine_cfg_t;

  typedef struct packed {
    logic        link;             // lcl_rdy and lcl_peer_rdy as the engine sees them
    logic [31:0] sent;
    logic [31:0] received;
    logic [4*8-1:0] credit;        // lcl_in credits held, 8 bits per VN
    logic [4*8-1:0] occupancy;     // own receive buffer, 8 bits per VN
  } engine_stat_t;

  // RUN STATE SHARED BY THE MODELS
  int errors;
  int unsigned next_count [N_PORT];

  // report a failed check
  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %s", text);
  endfunction

  // CRC
  logic [31:0] crc_table [256];
  bit crc_table_ready;

  // table for one byte, most significant bit first
  function automatic void crc_build();
    logic [31:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 32'(b) << 24;
      for (int i = 0; i < 8; i++)
        value = value[31] ? ((value << 1) ^ LINK_CRC_GENERATOR) : (value << 1);
      crc_table[b] = value;
    end
    crc_table_ready = 1;
  endfunction

  // CRC-32 over a fabric flit, bit 287 first, no final inversion
  function automatic logic [31:0] link_crc(logic [FLIT_W-1:0] flit);
    logic [31:0] crc;
    logic [7:0] data;
    if (!crc_table_ready)
      crc_build();
    crc = LINK_CRC_START;
    for (int b = FLIT_BYTES - 1; b >= 0; b--) begin
      data = flit[8*b +: 8];
      crc = (crc << 8) ^ crc_table[crc[31:24] ^ data];
    end
    return crc;
  endfunction

  // CRC VECTORS FROM THE REFERENCE MODEL
  localparam string CRC_VECTORS = "tests/cases/crc_vectors.txt";     // flit[287:0] crc, hex
  localparam string LINK_VECTORS = "tests/cases/link_flits.txt";     // link flit, 1 good or 0 bad
  localparam int VECTOR_MIN = 100;           // fewer lines than this means a broken file

  // compare the bench CRC with the model's vectors; a missing file fails
  function automatic void crc_self_check();
    int fd;
    int fields;
    int lines;
    int good;
    string line;
    logic [FLIT_W-1:0] flit;
    logic [LINK_W-1:0] word;
    logic [31:0] crc;
    fd = $fopen(CRC_VECTORS, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", CRC_VECTORS));
      return;
    end
    lines = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%h %h", flit, crc);
      if (fields != 2)
        continue;
      lines++;
      if (link_crc(flit) != crc)
        fail($sformatf("bench CRC of %h is %h, the model gives %h", flit, link_crc(flit), crc));
    end
    $fclose(fd);
    fd = $fopen(LINK_VECTORS, "r");
    if (fd == 0) begin
      fail($sformatf("cannot read %s", LINK_VECTORS));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 0) == "#")
        continue;
      fields = $sscanf(line, "%h %d", word, good);
      if (fields != 2)
        continue;
      lines++;
      if ((link_crc(word[FLIT_W-1:0]) == word[F_CRC +: CRC_W]) != (good != 0))
        fail($sformatf("bench CRC check of link flit %h disagrees with the model", word));
    end
    $fclose(fd);
    if (lines < VECTOR_MIN)
      fail($sformatf("only %0d CRC vectors read", lines));
    else
      $display("bench CRC agrees with %0d model vectors", lines);
  endfunction

  // ROUTE MODEL
  int route_table [N_NODE];

  // output that the DUT must pick for a node
  function automatic int route_output(int node);
    if (node == own_node)
      return LOCAL;
    if (route_table[node] >= LOCAL)
      return LOCAL;
    return route_table[node];
  endfunction

  // nodes that the DUT routes to an output
  function automatic logic [31:0] nodes_to(int out);
    logic [31:0] mask;
    mask = '0;
    for (int n = 0; n < N_NODE; n++)
      mask[n] = route_output(n) == out;
    return mask;
  endfunction

  // pick one node of a mask at random
  function automatic int pick_node(logic [31:0] mask);
    int count;
    int choice;
    count = $countones(mask);
    if (count == 0)
      return own_node;
    choice = $urandom_range(count - 1);
    for (int n = 0; n < N_NODE; n++)
      if (mask[n]) begin
        if (choice == 0)
          return n;
        choice--;
      end
    return own_node;
  endfunction

  // SCOREBOARD
  typedef struct {
    logic [FLIT_W-1:0] flit;
    int src;
    int out;
    bit lossable;
    bit on_wire;                         // seen on the output's phy_tx_flit
    bit forgotten;                       // its partner re-initialized before an ack
  } pending_t;

  pending_t pending [int unsigned];
  int unsigned flow_queue [int][$];     // keyed by flow_index; a large fixed array of queues misbehaves in Verilator 5.046
  int unsigned flow_count [N_PORT*N_PORT*N_VN];
  bit window_out [N_PORT];               // flits for this output may be lost
  bit window_in [N_PORT];                // unacknowledged flits of this input may be lost
  bit window_src [N_PORT];               // every flit of this input may be lost (block reset)
  int lost_out [N_PORT];
  int unseen_out [N_PORT];               // lost without reaching the PHY, nor forgotten by the sender
  int lost_in [N_PORT];
  int delivered_out [N_PORT];
  int delivered_pair [N_PORT][N_PORT];
  int injected_in [N_PORT];
  int latency_max;                       // PHY in to PHY out, fabric flows only
  bit latency_on;

  // index of a flow
  function automatic int flow_index(int src, int out, int vn);
    return (src * N_PORT + out) * N_VN + vn;
  endfunction

  // new bench flit from a source; the caller launches it at our pins at stamp
  function automatic logic [FLIT_W-1:0] make_flit(int src, int node, int vn, longint stamp);
    logic [FLIT_W-1:0] flit;
    int out;
    int flow;
    int unsigned id;
    out = route_output(node);
    flow = flow_index(src, out, vn);
    id = (32'(src) << ID_SRC_SHIFT) | next_count[src];
    next_count[src]++;
    flit = '0;
    for (int w = P_FILL / 32; w < PAYLOAD_W / 32; w++)
      flit[32*w +: 32] = $urandom();
    flit[P_ID +: 32] = id;
    flit[P_SRC +: 3] = 3'(src);
    flit[P_OUT +: 3] = 3'(out);
    flit[P_FLOW +: 24] = 24'(flow_count[flow]);
    flit[P_STAMP +: 32] = 32'(stamp);
    flit[F_VN +: VN_W] = VN_W'(vn);
    flit[F_DST +: NODE_W] = NODE_W'(node);
    return flit;
  endfunction

  // a source has launched a new flit
  function automatic void inject(int src, logic [FLIT_W-1:0] flit);
    pending_t entry;
    int unsigned id;
    int out;
    int flow;
    id = flit[P_ID +: 32];
    out = int'(flit[P_OUT +: 3]);
    flow = flow_index(src, out, int'(flit[F_VN +: VN_W]));
    entry.flit = flit;
    entry.src = src;
    entry.out = out;
    entry.lossable = window_out[out] || window_src[src];
    entry.on_wire = 0;
    entry.forgotten = 0;
    pending[id] = entry;
    flow_queue[flow].push_back(id);
    flow_count[flow]++;
    injected_in[src]++;
  endfunction

  // a sink has taken a flit; checks identity, output and order
  function automatic void deliver(int out, logic [FLIT_W-1:0] flit, longint now);
    int unsigned id;
    int unsigned head;
    int flow;
    pending_t entry;
    id = flit[P_ID +: 32];
    if (!pending.exists(id)) begin
      fail($sformatf("output %0d cycle %0d: flit id %h delivered twice or never sent", out, now, id));
      return;
    end
    entry = pending[id];
    if (entry.flit !== flit)
      fail($sformatf("output %0d cycle %0d: flit id %h changed, sent %h got %h", out, now, id,
                     entry.flit, flit));
    if (entry.out != out) begin
      fail($sformatf("output %0d cycle %0d: flit id %h from input %0d belongs to output %0d", out, now,
                     id, entry.src, entry.out));
      return;
    end
    flow = flow_index(entry.src, out, int'(entry.flit[F_VN +: VN_W]));
    while (flow_queue[flow].size() > 0 && flow_queue[flow][0] != id) begin
      head = flow_queue[flow].pop_front();
      if (!pending[head].lossable)
        fail($sformatf("output %0d cycle %0d: flit id %h (input %0d vn %0d, launched at %0d) lost, id %h behind it arrived",
                       out, now, head, entry.src, entry.flit[F_VN +: VN_W], pending[head].flit[P_STAMP +: 32], id));
      count_loss(pending[head]);
      pending.delete(head);
    end
    void'(flow_queue[flow].pop_front());
    pending.delete(id);
    delivered_out[out]++;
    delivered_pair[entry.src][out]++;
    if (latency_on && entry.src != LOCAL && out != LOCAL)
      if (now - longint'(flit[P_STAMP +: 32]) > longint'(latency_max))
        latency_max = int'(now - longint'(flit[P_STAMP +: 32]));
  endfunction

  // a flit is declared lost
  function automatic void count_loss(pending_t entry);
    lost_out[entry.out]++;
    lost_in[entry.src]++;
    if (!entry.on_wire && !entry.forgotten)
      unseen_out[entry.out]++;
  endfunction

  // a data flit has left a fabric output on its PHY, good CRC or not
  function automatic void seen_on_wire(logic [FLIT_W-1:0] flit);
    int unsigned id;
    id = flit[P_ID +: 32];
    if (pending.exists(id) && pending[id].flit === flit)
      pending[id].on_wire = 1;
  endfunction

  // a block reset has lost every flit launched at our pins before a cycle; a later arrival is stale
  function automatic void purge(longint launched_by);
    int unsigned old [$];
    int unsigned kept [$];
    foreach (pending[id])
      if (longint'(pending[id].flit[P_STAMP +: 32]) < launched_by)
        old.push_back(id);
    foreach (old[k]) begin
      count_loss(pending[old[k]]);
      pending.delete(old[k]);
    end
    foreach (flow_queue[flow]) begin
      kept = flow_queue[flow].find(id) with (pending.exists(id));
      flow_queue[flow] = kept;
    end
  endfunction

  // a partner re-initialized with this flit unacknowledged
  function automatic void forget(int src, int unsigned id, longint now);
    if (!pending.exists(id))
      return;
    if (!window_in[src]) begin
      fail($sformatf("input %0d cycle %0d: link re-initialized outside a disturbance", src, now));
      window_in[src] = 1;
    end
    pending[id].lossable = 1;
    pending[id].forgotten = 1;
  endfunction

  // open or close the window in which flits for an output may be lost
  function automatic void disturb_output(int out, bit open);
    window_out[out] = open;
    if (open)
      foreach (pending[id])
        if (pending[id].out == out)
          pending[id].lossable = 1;
  endfunction

  // every flit from an input may be lost (a reset of the whole block)
  function automatic void disturb_input_all(int src, bit open);
    window_src[src] = open;
    if (open)
      foreach (pending[id])
        if (pending[id].src == src)
          pending[id].lossable = 1;
  endfunction

  // pending flits that must still arrive
  function automatic int outstanding();
    int count;
    count = 0;
    foreach (pending[id])
      if (!pending[id].lossable)
        count++;
    return count;
  endfunction

  // end of run: what is left may only be lossable
  function automatic void settle(longint now);
    int shown;
    pending_t entry;
    shown = 0;
    foreach (pending[id]) begin
      entry = pending[id];
      if (!entry.lossable) begin
        if (shown < 5)
          fail($sformatf("cycle %0d: flit id %h from input %0d to output %0d never arrived", now, id,
                         entry.src, entry.out));
        shown++;
      end
      count_loss(entry);
    end
    pending.delete();
    flow_queue.delete();
  endfunction

  // clear the scoreboard at time 0; gate-level runs start from random values
  function automatic void scoreboard_reset();
    errors = 0;
    latency_max = 0;
    latency_on = 0;
    pending.delete();
    flow_queue.delete();
    for (int f = 0; f < N_PORT * N_PORT * N_VN; f++)
      flow_count[f] = 0;
    for (int p = 0; p < N_PORT; p++) begin
      next_count[p] = 0;
      window_out[p] = 0;
      window_in[p] = 0;
      window_src[p] = 0;
      lost_out[p] = 0;
      unseen_out[p] = 0;
      lost_in[p] = 0;
      delivered_out[p] = 0;
      injected_in[p] = 0;
      for (int q = 0; q < N_PORT; q++)
        delivered_pair[p][q] = 0;
    end
    for (int n = 0; n < N_NODE; n++)
      route_table[n] = 0;
    own_node = 0;
  endfunction

endpackage
