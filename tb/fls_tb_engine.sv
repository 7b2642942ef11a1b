// Coherence engine model on the local port.
module fls_tb_engine
  import fls_pkg::*;
  import fls_tb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  longint              cycle,
  input  engine_cfg_t         cfg,
  output engine_stat_t        stat,
  output logic [FLIT_W-1:0]   lcl_in_flit,
  output logic                lcl_in_valid,
  input  logic [N_VN-1:0]     lcl_in_crd,
  input  logic [FLIT_W-1:0]   lcl_out_flit,
  input  logic                lcl_out_valid,
  output logic [N_VN-1:0]     lcl_out_crd,
  input  logic                lcl_rdy,
  output logic                lcl_peer_rdy
);

  int credit [N_VN];                         // lcl_in credits held
  int occupancy [N_VN];                      // own receive buffer
  int owed [N_VN];                           // lcl_out_crd pulses still to send
  // A flit granted before the link fell and delivered after it rose would take a credit of the new link
  // that the block cannot have used yet, so each credit of this link is kept with the edge that launched it.
  longint lent [N_VN][$];
  bit link_was;
  logic [1:0] vn_rotation;
  int sent, received;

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

  // CYCLE
  always @(posedge clk) begin
    bit link;
    int vn;
    int taken [N_VN];                        // flits taken at this edge, not yet free with free_next
    logic [FLIT_W-1:0] flit;
    if (!rst_n) begin
      for (int v = 0; v < N_VN; v++) begin
        credit[v] = 0;
        occupancy[v] = 0;
        owed[v] = 0;
        lent[v].delete();
      end
      link_was = 0;
      vn_rotation = 0;
      sent = 0;
      received = 0;
      lcl_in_valid <= 1'b0;
      lcl_in_flit <= '0;
      lcl_out_crd <= '0;
      lcl_peer_rdy <= 1'b0;
    end else begin
      link = lcl_rdy && lcl_peer_rdy;

      // link level
      if (!link)
        for (int v = 0; v < N_VN; v++) begin
          credit[v] = 0;
          owed[v] = 0;
        end
      else if (!link_was)
        for (int v = 0; v < N_VN; v++)
          owed[v] = int'(cfg.per_vn) - occupancy[v];
      link_was = link;

      // ingress: a flit from the output register, credits sampled now count from the next edge;
      // a flit or credit launched at the edge that lowers lcl_peer_rdy does not count, so none is sent then
      lcl_in_valid <= 1'b0;
      if (link && cfg.ready && cfg.traffic && $urandom_range(PERCENT - 1) < int'(cfg.rate_pct)) begin
        vn = pick_vn();
        if (vn >= 0) begin
          credit[vn]--;
          flit = make_flit(LOCAL, pick_node(cfg.dst_mask), vn, cycle);
          inject(LOCAL, flit);
          lcl_in_flit <= flit;
          lcl_in_valid <= 1'b1;
          sent++;
        end
      end
      if (link)
        for (int v = 0; v < N_VN; v++)
          if (lcl_in_crd[v]) begin
            credit[v]++;
            if (credit[v] > LCL_IN_PER_VN)
              fail($sformatf("engine cycle %0d: vn %0d holds %0d lcl_in credits for %0d entries", cycle, v,
                             credit[v], LCL_IN_PER_VN));
          end

      // egress
      for (int v = 0; v < N_VN; v++)
        taken[v] = 0;
      if (lcl_out_valid) begin
        vn = int'(lcl_out_flit[F_VN +: VN_W]);
        deliver(LOCAL, lcl_out_flit, cycle - 1);
        occupancy[vn]++;
        taken[vn] = int'(cfg.free_next);
        received++;
        if (occupancy[vn] > int'(cfg.per_vn))
          fail($sformatf("engine cycle %0d: vn %0d received without a credit", cycle, vn));
        else if (lent[vn].size() == 0 || cycle - lent[vn][0] < longint'(EGRESS_LOOP))
          fail($sformatf("engine cycle %0d: vn %0d received without a credit, %0d lent on this link, %s %0d cycles ago",
                         cycle, vn, lent[vn].size(), "the oldest", lent[vn].size() == 0 ? 0 : cycle - lent[vn][0]));
        if (lent[vn].size() > 0)
          void'(lent[vn].pop_front());
      end
      // the flit of the first cycle with lcl_peer_rdy low came with a credit of the link that fell
      if (!link)
        for (int v = 0; v < N_VN; v++)
          lent[v].delete();
      for (int v = 0; v < N_VN; v++)
        if (occupancy[v] > taken[v] && !cfg.withhold && $urandom_range(PERCENT - 1) < int'(cfg.free_pct)) begin
          occupancy[v]--;
          if (link)
            owed[v]++;
        end
      for (int v = 0; v < N_VN; v++) begin
        lcl_out_crd[v] <= link && cfg.ready && owed[v] > 0 && !cfg.withhold;
        if (link && cfg.ready && owed[v] > 0 && !cfg.withhold) begin
          owed[v]--;
          lent[v].push_back(cycle);
        end
      end
      lcl_peer_rdy <= cfg.ready;
    end

    stat.link <= link_was;
    stat.sent <= sent;
    stat.received <= received;
    for (int v = 0; v < N_VN; v++) begin
      stat.credit[8*v +: 8] <= 8'(credit[v]);
      stat.occupancy[8*v +: 8] <= 8'(occupancy[v]);
    end
  end

endmodule
