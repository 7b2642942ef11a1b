// Local port adapter between the coherence engine and switch input and output 4.
module fls_local
  import fls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    rst_done,
  // COHERENCE ENGINE
  // The overlay is zero off a link, so it is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]       lcl_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    lcl_in_valid,
  output logic [N_VN-1:0]         lcl_in_crd,
  output logic [FLIT_W-1:0]       lcl_out_flit,
  output logic                    lcl_out_valid,
  input  logic [N_VN-1:0]         lcl_out_crd,
  output logic                    lcl_rdy,
  input  logic                    lcl_peer_rdy,
  // SWITCH INPUT 4
  output logic                    sw_req_valid,
  output logic [VN_W-1:0]         sw_req_vn,
  output logic [NODE_W-1:0]       sw_req_dst,
  input  logic                    sw_grant_valid,
  input  logic [VN_W-1:0]         sw_grant_vn,
  output logic [FLIT_W-1:0]       sw_out_flit,
  output logic                    sw_out_valid,
  // SWITCH OUTPUT 4
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]       sw_in_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    sw_in_valid,
  output logic                    sw_up,
  output logic [N_VN*CRD_W-1:0]   sw_crd_inc,
  output logic                    egress_drop       // flit from the switch dropped while the link is down
);

  localparam int N_ENTRY = N_VN * LCL_IN_PER_VN;
  localparam int PTR_W = $clog2(LCL_IN_PER_VN);
  localparam int CNT_W = $clog2(LCL_IN_PER_VN + 1);
  localparam int STORE_W = OVERLAY_LO;

  logic link_now;
  logic link_q;
  logic accept;
  logic [VN_W-1:0] in_vn;
  logic [N_VN-1:0] write_vn;
  logic [N_VN-1:0] grant_vn;
  logic [N_ENTRY-1:0] write_en;
  logic [N_ENTRY-1:0] entry_clk;
  logic [STORE_W-1:0] entry_out [N_ENTRY];   // entry if selected for read
  logic [N_ENTRY-1:0] busy_q;                // written and not yet read
  logic [PTR_W-1:0] write_ptr_q [N_VN];
  logic [PTR_W-1:0] read_ptr_q [N_VN];
  logic [CNT_W-1:0] pending_q [N_VN];        // requests not yet granted
  logic [CNT_W-1:0] pending_next [N_VN];
  logic [CNT_W-1:0] owed_q [N_VN];           // credits not yet sent to the engine
  logic [N_VN-1:0] in_crd_next;
  logic [N_VN-1:0] in_crd_q;
  logic req_valid_q;
  logic [VN_W-1:0] req_vn_q;
  logic [NODE_W-1:0] req_dst_q;
  logic [N_ENTRY-1:0] grant_sel_q;
  logic [N_ENTRY-1:0] read_sel_q;
  logic read_valid;
  logic [STORE_W-1:0] read_data;
  logic out_clk;
  logic [STORE_W-1:0] out_flit_q;
  logic out_valid_q;
  logic egress_clk;
  logic [STORE_W-1:0] egress_flit_q;
  logic egress_valid_q;
  logic egress_drop_q;
  logic [N_VN-1:0] out_crd_q;

  // LINK
  // A flit or credit from the engine counts only in a cycle where both ready
  // levels are high. Credits and flits to the engine are sent only in a cycle
  // after one where both were high. The engine ignores credits while its own
  // ready is low, and takes a flit that comes in the first such cycle.
  // When the link falls, lcl_rdy stays low for LINK_QUIET cycles, whatever
  // lcl_peer_rdy does, so the link is down for at least LINK_QUIET + 1 cycles.
  // A flit that the switch granted to output 4 before the fall reaches the
  // switch's output stage within 6 cycles of it, and the output stage (its up
  // pin register low from 2 cycles after the fall) or u_local drops it and
  // counts it, so it is never delivered against the next link's credits.
  localparam int QUIET_W = $clog2(LINK_QUIET + 1);

  logic [QUIET_W-1:0] quiet_q;

  assign lcl_rdy = rst_done & (quiet_q == '0);
  assign link_now = lcl_rdy & lcl_peer_rdy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_q <= 1'b0;
      quiet_q <= '0;
    end else begin
      link_q <= link_now;
      if (link_q & !link_now)
        quiet_q <= QUIET_W'(LINK_QUIET);
      else if (quiet_q != '0)
        quiet_q <= quiet_q - 1'b1;
    end
  end

  assign sw_up = link_q;

  // INGRESS WRITE
  assign accept = lcl_in_valid & link_now;
  assign in_vn = lcl_in_flit[F_VN +: VN_W];

  always_comb begin
    for (int v = 0; v < N_VN; v++) begin
      write_vn[v] = accept & (in_vn == VN_W'(v));
      grant_vn[v] = sw_grant_valid & (sw_grant_vn == VN_W'(v));
      for (int e = 0; e < LCL_IN_PER_VN; e++)
        write_en[v * LCL_IN_PER_VN + e] = write_vn[v] & (write_ptr_q[v] == PTR_W'(e));
    end
  end

  for (genvar i = 0; i < N_ENTRY; i++) begin : g_entry
    fls_clkgate u_gate (
      .clk       (clk),
      .enable    (write_en[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [STORE_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= lcl_in_flit[STORE_W-1:0];
    end

    assign entry_out[i] = entry_q & {STORE_W{read_sel_q[i]}};
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n)
      req_valid_q <= 1'b0;
    else
      req_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    req_vn_q <= in_vn;
    req_dst_q <= lcl_in_flit[F_DST +: NODE_W];
  end

  assign sw_req_valid = req_valid_q;
  assign sw_req_vn = req_vn_q;
  assign sw_req_dst = req_dst_q;

  // POINTERS
  always_ff @(posedge clk) begin
    for (int v = 0; v < N_VN; v++) begin
      if (!rst_n) begin
        write_ptr_q[v] <= '0;
        read_ptr_q[v] <= '0;
      end else begin
        if (write_vn[v])
          write_ptr_q[v] <= write_ptr_q[v] + 1'b1;
        if (grant_vn[v])
          read_ptr_q[v] <= read_ptr_q[v] + 1'b1;
      end
    end
  end

  // INGRESS CREDITS
  // A grant owes the engine one credit. While the link is down the debt is
  // reset to every entry not waiting for a grant, because the engine forgets
  // its credits then and takes them again from the announcement.
  always_comb begin
    for (int v = 0; v < N_VN; v++) begin
      pending_next[v] = pending_q[v] + CNT_W'(write_vn[v]) - CNT_W'(grant_vn[v]);
      in_crd_next[v] = link_now & (grant_vn[v] | (owed_q[v] != '0));
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < N_VN; v++) begin
      if (!rst_n) begin
        pending_q[v] <= '0;
        owed_q[v] <= CNT_W'(LCL_IN_PER_VN);
      end else begin
        pending_q[v] <= pending_next[v];
        if (link_now)
          owed_q[v] <= owed_q[v] + CNT_W'(grant_vn[v]) - CNT_W'(in_crd_next[v]);
        else
          owed_q[v] <= CNT_W'(LCL_IN_PER_VN) - pending_next[v];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_crd_q <= '0;
    else
      in_crd_q <= in_crd_next;
  end

  assign lcl_in_crd = in_crd_q;

  // INGRESS READ
  // Grant at edge G selects the oldest entry at G+1, waits at G+2 and is
  // read into the output register at G+3, when the switch expects it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_sel_q <= '0;
      read_sel_q <= '0;
    end else begin
      for (int v = 0; v < N_VN; v++)
        for (int e = 0; e < LCL_IN_PER_VN; e++)
          grant_sel_q[v * LCL_IN_PER_VN + e] <= grant_vn[v] & (read_ptr_q[v] == PTR_W'(e));
      read_sel_q <= grant_sel_q;
    end
  end

  assign read_valid = |read_sel_q;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < N_ENTRY; i++)
      read_data = read_data | entry_out[i];
  end

  fls_clkgate u_out_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit_q <= read_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= read_valid;
  end

  assign sw_out_flit = {{(FLIT_W - STORE_W){1'b0}}, out_flit_q};
  assign sw_out_valid = out_valid_q;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      busy_q <= '0;
    else
      busy_q <= write_en | (busy_q & ~read_sel_q);
  end

  // EGRESS
  fls_clkgate u_egress_gate (
    .clk       (clk),
    .enable    (sw_in_valid),
    .scan_en   (scan_en),
    .gated_clk (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_flit_q <= sw_in_flit[STORE_W-1:0];
  end

  // Flits still in the switch when the link drops are not delivered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid_q <= 1'b0;
      egress_drop_q <= 1'b0;
      out_crd_q <= '0;
    end else begin
      egress_valid_q <= sw_in_valid & link_now;
      egress_drop_q <= sw_in_valid & !link_now;
      out_crd_q <= lcl_out_crd & {N_VN{link_now}};
    end
  end

  assign egress_drop = egress_drop_q;

  assign lcl_out_flit = {{(FLIT_W - STORE_W){1'b0}}, egress_flit_q};
  assign lcl_out_valid = egress_valid_q;

  always_comb begin
    for (int v = 0; v < N_VN; v++)
      sw_crd_inc[v * CRD_W +: CRD_W] = CRD_W'(out_crd_q[v]);
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < N_ENTRY; i++)
        assert (!(write_en[i] && busy_q[i]));   // entry written before it was read
      for (int v = 0; v < N_VN; v++) begin
        assert (!(grant_vn[v] && pending_q[v] == '0));
        assert (pending_q[v] + owed_q[v] <= CNT_W'(LCL_IN_PER_VN));
      end
    end
  end

endmodule
