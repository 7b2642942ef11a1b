// Replay buffer and go-back-N control of one link transmitter.
module fls_replay_buf
  import fls_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [$bits(link_state_e)-1:0]       link_state,
  input  logic [$bits(RETRY_TIMEOUT_RESET)-1:0] cfg_retry_timeout,
  input  logic [$bits(N_REINIT_RESET)-1:0]     cfg_n_reinit,
  input  logic                                 got_valid,   // good flit fields, up only
  input  logic [SEQ_W-1:0]                     got_ack,
  input  logic                                 got_nack,
  input  logic                                 new_valid,   // switch offers a flit while up
  input  logic                                 take_new,    // framer takes it at this edge
  input  logic                                 wr_valid,    // framer holds a new flit to store
  // The ack, nack and credit fields are refilled on replay, so they are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]                    wr_flit,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SEQ_W-1:0]                     next_seq,
  output logic                                 rd_valid,    // replayed flit on rd_flit
  output logic [FLIT_W-1:0]                    rd_flit,
  output logic                                 sw_hold,
  output logic                                 ev_timeout,
  output logic                                 ev_replay,
  output logic                                 reinit
);

  localparam int ADDR_W = $clog2(RPL_DEPTH);
  localparam int TIMER_W = $bits(RETRY_TIMEOUT_RESET);
  localparam int REINIT_W = $bits(N_REINIT_RESET);
  localparam int STORE_W = F_ACK;                  // ack, nack and credit fields are not kept
  // The read edge follows the start edge, so the first read falls at hold + START_AGE + 2,
  // which is hold + REPLAY_DELAY.
  localparam int START_AGE = REPLAY_DELAY - 2;
  localparam int AGE_W = $clog2(START_AGE + 1);

  logic                 up;
  logic [SEQ_W-1:0]     next_seq_q;
  logic [SEQ_W-1:0]     oldest_q;                  // oldest unacknowledged
  logic [SEQ_W-1:0]     oldest_next;
  logic [SEQ_W-1:0]     count;
  logic [SEQ_W-1:0]     ack_offset;
  logic [SEQ_W-1:0]     resend_offset;
  logic                 ack_ok;
  logic                 nack_ok;
  logic [TIMER_W-1:0]   timer_q;
  logic [TIMER_W-1:0]   timer_inc;
  logic                 timeout;
  logic [REINIT_W:0]    timeouts_inc;
  logic [REINIT_W-1:0]  timeouts_q;
  logic                 pending_q;
  logic                 pending_next;
  logic                 active_q;
  logic                 active_next;
  logic [SEQ_W-1:0]     rd_ptr_q;
  logic                 rd_en;
  logic                 last_read;
  logic                 rd_valid_q;
  logic                 hold_q;
  logic [AGE_W-1:0]     age_q;
  logic                 age_ok;
  logic                 start;
  logic                 ev_timeout_q;
  logic                 ev_replay_q;
  logic                 reinit_q;
  logic                 sram_ce;
  logic [ADDR_W-1:0]    sram_addr;
  logic [LINK_W-1:0]    sram_wdata;
  logic [LINK_W-1:0]    sram_rdata;

  assign up = (link_state == LINK_UP);

  // ACKNOWLEDGE WINDOW
  // A cumulative ack or a NACK is used only inside the window oldest_q..next_seq_q-1.
  assign count = next_seq_q - oldest_q;
  assign ack_offset = got_ack - oldest_q;
  assign resend_offset = ack_offset + 1'b1;
  assign ack_ok = up && got_valid && (ack_offset < count);
  assign nack_ok = up && got_valid && got_nack && (resend_offset < count);
  assign oldest_next = ack_ok ? (got_ack + 1'b1) : oldest_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !up) begin
      next_seq_q <= '0;
      oldest_q <= '0;
    end else begin
      if (take_new)
        next_seq_q <= next_seq_q + 1'b1;
      oldest_q <= oldest_next;
    end
  end

  // RETRY TIMER
  // A count at or past cfg_retry_timeout times out, so a write that lowers
  // the register below the running count takes effect at once. The count
  // restarts at each timeout, so it never passes a register of 1 and above.
  assign timer_inc = timer_q + 1'b1;
  assign timeout = up && (count != '0) && !ack_ok && (timer_inc >= cfg_retry_timeout);

  always_ff @(posedge clk) begin
    if (!rst_n || !up || (count == '0) || ack_ok || nack_ok || timeout)
      timer_q <= '0;
    else
      timer_q <= timer_inc;
  end

  // REINIT COUNT
  assign timeouts_inc = {1'b0, timeouts_q} + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || !up || ack_ok)
      timeouts_q <= '0;
    else if (timeout)
      timeouts_q <= timeouts_inc[REINIT_W-1:0];
  end

  // REPLAY CONTROL
  assign age_ok = (age_q == AGE_W'(START_AGE));
  assign start = pending_q && age_ok && up;
  assign rd_en = active_q && (rd_ptr_q != next_seq_q);
  assign last_read = ((rd_ptr_q + 1'b1) == next_seq_q);
  assign pending_next = up && (nack_ok || timeout || (pending_q && !start));
  assign active_next = up && (start || (rd_en && !last_read));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      active_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      active_q <= active_next;
      rd_valid_q <= up && rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      rd_ptr_q <= oldest_next;
    else if (rd_en)
      rd_ptr_q <= rd_ptr_q + 1'b1;
  end

  // HOLD TO THE SWITCH
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= 1'b1;
    else
      hold_q <= !up || (count >= SEQ_W'(RPL_HOLD_AT)) || pending_next || active_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !hold_q)
      age_q <= '0;
    else if (!age_ok)
      age_q <= age_q + 1'b1;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_timeout_q <= 1'b0;
      ev_replay_q <= 1'b0;
      reinit_q <= 1'b0;
    end else begin
      ev_timeout_q <= timeout;
      ev_replay_q <= start;
      reinit_q <= timeout && (timeouts_inc >= {1'b0, cfg_n_reinit});
    end
  end

  // REPLAY SRAM
  // A new flit is written from the framer register one edge after it was taken.
  assign sram_ce = rd_en || wr_valid;
  assign sram_addr = wr_valid ? wr_flit[F_SEQ +: ADDR_W] : rd_ptr_q[ADDR_W-1:0];
  assign sram_wdata = {{(LINK_W - STORE_W){1'b0}}, wr_flit[STORE_W-1:0]};

  for (genvar s = 0; s < SRAM_SLICES; s++) begin : g_slice
    fls_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (wr_valid),
      .addr  (sram_addr),
      .wdata (sram_wdata[s*SRAM_W +: SRAM_W]),
      .rdata (sram_rdata[s*SRAM_W +: SRAM_W])
    );
  end

  // Bits above the stored fields read back as written, zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LINK_W-STORE_W-1:0] sram_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  assign sram_spare = sram_rdata[LINK_W-1:STORE_W];

  // OUTPUTS
  assign next_seq = next_seq_q;
  assign rd_valid = rd_valid_q;
  assign rd_flit = {{(FLIT_W - STORE_W){1'b0}}, sram_rdata[STORE_W-1:0]};
  assign sw_hold = hold_q;
  assign ev_timeout = ev_timeout_q;
  assign ev_replay = ev_replay_q;
  assign reinit = reinit_q;

  // CHECKS
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && wr_valid));
  a_no_new_in_replay: assert property (@(posedge clk) disable iff (!rst_n) !(new_valid && (active_q || rd_valid_q)));
  a_window: assert property (@(posedge clk) disable iff (!rst_n) count <= SEQ_W'(RPL_DEPTH));

endmodule
