// Switch output stage with holding entries for replay stalls and discard of flits for a link that is not up.
module fls_sw_output
  import fls_pkg::*;
#(
  parameter int WIDTH = FLIT_W
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [WIDTH-1:0] arrival_flit,     // from the crossbar
  input  logic              arrival_valid,
  input  logic              arrival_discard,  // granted while the output was not up
  input  logic              hold,             // pin register
  input  logic              up,               // pin register
  output logic [WIDTH-1:0] out_flit,
  output logic              out_valid,
  output logic              out_discard
);

  localparam int HOLD_PTR_W = (N_HOLD > 1) ? $clog2(N_HOLD) : 1;
  localparam int HOLD_COUNT_W = $clog2(N_HOLD + 1);
  localparam int PENDING_W = $clog2(N_HOLD + 2);

  logic [STALL_DELAY-2:0]            hold_history_q;   // hold one to STALL_DELAY-1 cycles back
  logic                              stall;
  logic [N_HOLD-1:0][WIDTH-1:0]     holding;
  logic [HOLD_PTR_W-1:0]             write_ptr_q;
  logic [HOLD_PTR_W-1:0]             read_ptr_q;
  logic [HOLD_COUNT_W-1:0]           count_q;
  logic                              held;
  logic                              drop;
  logic                              keep;
  logic                              flush;
  logic                              push;
  logic                              send_held;
  logic                              send_arrival;
  logic                              send;
  logic [WIDTH-1:0]                 send_flit;
  logic [PENDING_W-1:0]              owed_q;           // discards not yet signalled
  logic [PENDING_W-1:0]              pending;

  // STALL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_history_q <= '0;
    end else begin
      hold_history_q[0] <= hold;
      for (int k = 1; k < STALL_DELAY - 1; k++)
        hold_history_q[k] <= hold_history_q[k-1];
    end
  end

  // The output stalls once hold_q has been high at STALL_DELAY edges, so the flits of the last
  // grants before the hold fill the holding entries exactly.
  assign stall = hold && (&hold_history_q);

  // DECISION
  always_comb begin
    held = (count_q != '0);
    drop = arrival_valid && (arrival_discard || !up);
    keep = arrival_valid && !drop;
    flush = !up && held;
    send_held = up && !stall && held;
    send_arrival = keep && !stall && !held;
    push = keep && (stall || held);
    send = send_held || send_arrival;
    send_flit = send_held ? holding[read_ptr_q] : arrival_flit;
  end

  // HOLDING ENTRIES
  for (genvar k = 0; k < N_HOLD; k++) begin : g_holding
    logic              load;
    logic              entry_clk;
    logic [WIDTH-1:0] entry_q;

    assign load = push && (write_ptr_q == HOLD_PTR_W'(k));

    fls_clkgate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= arrival_flit;
    end

    assign holding[k] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_ptr_q <= (write_ptr_q == HOLD_PTR_W'(N_HOLD - 1)) ? '0 : write_ptr_q + HOLD_PTR_W'(1);
      if (send_held)
        read_ptr_q <= (read_ptr_q == HOLD_PTR_W'(N_HOLD - 1)) ? '0 : read_ptr_q + HOLD_PTR_W'(1);
      count_q <= count_q + HOLD_COUNT_W'(push) - HOLD_COUNT_W'(send_held);
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  fls_clkgate u_out_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= send_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= send;
  end

  // DISCARD PULSES
  // A flush empties every holding entry at once and may meet a dropped arrival, so the
  // discards are owed and signalled one a cycle.
  always_comb begin
    pending = owed_q + PENDING_W'(drop);
    if (flush)
      pending = pending + PENDING_W'(count_q);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      out_discard <= 1'b0;
    end else begin
      owed_q <= pending - PENDING_W'(pending != '0);
      out_discard <= (pending != '0);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !send_held && count_q == HOLD_COUNT_W'(N_HOLD)));
      assert (int'(owed_q) + int'(drop) + (flush ? int'(count_q) : 0) <= N_HOLD + 1);
    end
  end

endmodule
