// Receive buffer: four circular queues of 16 link flits in five register file slices.
module fls_rx_buf
  import fls_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [1:0]            link_state,
  input  logic                  wr_done,
  input  logic [VN_W-1:0]       wr_vn,
  input  logic [LINK_W-1:0]     wr_flit,
  input  logic                  accept,
  input  logic [VN_W-1:0]       accept_vn,
  input  logic                  rollback,
  output logic [N_VN-1:0]       vn_free,
  input  logic                  sw_grant_valid,
  input  logic [VN_W-1:0]       sw_grant_vn,
  output logic [FLIT_W-1:0]     sw_out_flit,
  output logic                  sw_out_valid,
  output logic [N_VN*CRD_W-1:0] freed_count,
  output logic                  rx_busy
);

  localparam int PTR_W = RXB_IDX_W + 1;           // entry and wrap bit
  localparam logic [PTR_W-1:0] PTR_FULL = PTR_W'(RXB_PER_VN);

  logic link_up;

  assign link_up = link_state == LINK_UP;

  // POINTERS
  logic [N_VN-1:0][PTR_W-1:0] tentative_tail_q;
  logic [N_VN-1:0][PTR_W-1:0] committed_tail_q;
  logic [N_VN-1:0][PTR_W-1:0] head_q;

  // The tentative tail returns to the committed one on a rollback and outside UP.
  always_ff @(posedge clk)
    if (!rst_n) begin
      tentative_tail_q <= '0;
      committed_tail_q <= '0;
      head_q <= '0;
    end else begin
      for (int v = 0; v < N_VN; v++) begin
        if (accept && accept_vn == VN_W'(v))
          committed_tail_q[v] <= committed_tail_q[v] + 1'b1;

        if (rollback || !link_up)
          tentative_tail_q[v] <= committed_tail_q[v];
        else if (wr_done && wr_vn == VN_W'(v))
          tentative_tail_q[v] <= tentative_tail_q[v] + 1'b1;

        if (sw_grant_valid && sw_grant_vn == VN_W'(v))
          head_q[v] <= head_q[v] + 1'b1;
      end
    end

  // A queue is full when its pointers differ only in the wrap bit.
  always_comb
    for (int v = 0; v < N_VN; v++)
      vn_free[v] = (tentative_tail_q[v] ^ head_q[v]) != PTR_FULL;

  // SRAM SLICES
  logic [RXB_ADDR_W-1:0] write_address;
  logic [RXB_ADDR_W-1:0] read_address;
  // The overlay and CRC are stored with the flit but never leave on sw_out_flit.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_W-1:0]     read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_address = {wr_vn, tentative_tail_q[wr_vn][RXB_IDX_W-1:0]};
  assign read_address = {sw_grant_vn, head_q[sw_grant_vn][RXB_IDX_W-1:0]};

  for (genvar s = 0; s < SRAM_SLICES; s++) begin : g_slice
    fls_sram_64x64 u_sram (
      .clk   (clk),
      .wen   (wr_done),
      .waddr (write_address),
      .wdata (wr_flit[s*SRAM_W+:SRAM_W]),
      .ren   (sw_grant_valid),
      .raddr (read_address),
      .rdata (read_data[s*SRAM_W+:SRAM_W])
    );
  end

  // OUTPUT REGISTER
  // Loaded every cycle without an enable because the macro holds its output between reads.
  logic                  read_valid_q;
  logic                  out_valid_q;
  logic [OVERLAY_LO-1:0] out_data_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      read_valid_q <= sw_grant_valid;
      out_valid_q <= read_valid_q;
    end

  always_ff @(posedge clk)
    out_data_q <= read_data[OVERLAY_LO-1:0];

  assign sw_out_flit = {{(FLIT_W - OVERLAY_LO){1'b0}}, out_data_q};
  assign sw_out_valid = out_valid_q;

  // FREED COUNTS
  logic [N_VN-1:0][CRD_W-1:0] freed_q;

  always_ff @(posedge clk)
    if (!rst_n || !link_up)
      freed_q <= '0;
    else
      for (int v = 0; v < N_VN; v++)
        if (sw_grant_valid && sw_grant_vn == VN_W'(v))
          freed_q[v] <= freed_q[v] + 1'b1;

  assign freed_count = freed_q;

  // BUSY
  logic [N_VN-1:0] committed_entry;

  always_comb
    for (int v = 0; v < N_VN; v++)
      committed_entry[v] = committed_tail_q[v] != head_q[v];

  assign rx_busy = |committed_entry | read_valid_q | out_valid_q;

  // ASSERTIONS
  logic [N_VN-1:0][PTR_W-1:0] tentative_count;
  logic [N_VN-1:0][PTR_W-1:0] committed_count;

  always_comb
    for (int v = 0; v < N_VN; v++) begin
      tentative_count[v] = tentative_tail_q[v] - head_q[v];
      committed_count[v] = committed_tail_q[v] - head_q[v];
    end

  always_ff @(posedge clk)
    if (rst_n) begin
      if (sw_grant_valid)
        assert (committed_entry[sw_grant_vn]);
      if (wr_done)
        assert (tentative_count[wr_vn] < PTR_FULL && tentative_count[wr_vn] >= committed_count[wr_vn]);
      for (int v = 0; v < N_VN; v++)
        assert (tentative_count[v] <= PTR_FULL);
    end

endmodule
