// Link state machine of one fabric port.
module fls_link_ctrl
  import fls_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           cfg_enable,
  input  logic                           rx_busy,           // committed receive entries or reads in flight
  input  logic                           peer_state_valid,  // good control flit received
  input  logic [$bits(link_state_e)-1:0] peer_state,
  input  logic                           peer_data_seen,    // good data flit received
  input  logic                           reinit,            // retry timeouts without progress
  output logic [$bits(link_state_e)-1:0] link_state,
  output logic                           sw_up,
  output logic [$bits(link_state_e)-1:0] ev_link_state
);

  localparam int QUIET_W = $clog2(INIT_QUIET + 1);

  link_state_e        state_q;
  link_state_e        state_next;
  logic [QUIET_W-1:0] quiet_q;
  logic               quiet_done;
  logic               peer_init_q;
  logic               peer_is_init;
  logic               peer_is_ready;
  logic               peer_is_up;
  logic               peer_is_down;
  logic               sw_up_q;

  // PARTNER STATE
  assign peer_is_down = peer_state_valid && (peer_state == LINK_DOWN);
  assign peer_is_init = peer_state_valid && (peer_state == LINK_INIT);
  assign peer_is_ready = peer_state_valid && (peer_state == LINK_READY);
  assign peer_is_up = peer_state_valid && (peer_state == LINK_UP);

  // QUIET TIME
  // Partner state seen before the quiet time ends may come from the old link, so it is dropped.
  assign quiet_done = (quiet_q == QUIET_W'(INIT_QUIET));

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_INIT)
      quiet_q <= '0;
    else if (!quiet_done)
      quiet_q <= quiet_q + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state_q != LINK_INIT)
      peer_init_q <= 1'b0;
    else if (quiet_done && (peer_is_init || peer_is_ready))
      peer_init_q <= 1'b1;
  end

  // NEXT STATE
  always_comb begin
    state_next = state_q;
    unique case (state_q)
      LINK_DOWN: begin
        state_next = LINK_INIT;
      end
      LINK_INIT: begin
        if (quiet_done && peer_init_q && !rx_busy)
          state_next = LINK_READY;
      end
      LINK_READY: begin
        if (peer_is_ready || peer_is_up || peer_data_seen)
          state_next = LINK_UP;
      end
      LINK_UP: begin
        if (reinit || peer_is_init || peer_is_down)
          state_next = LINK_INIT;
      end
    endcase
    if (!cfg_enable)
      state_next = LINK_DOWN;
  end

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LINK_DOWN;
      sw_up_q <= 1'b0;
    end else begin
      state_q <= state_next;
      sw_up_q <= (state_next == LINK_UP);
    end
  end

  assign link_state = state_q;
  assign ev_link_state = state_q;
  assign sw_up = sw_up_q;

endmodule
