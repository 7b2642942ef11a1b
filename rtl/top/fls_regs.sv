// AHB-Lite register block for configuration and link event counters.
module fls_regs
  import fls_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_done,
  // AHB-LITE
  input  logic                          ahb_hsel,
  // Every access is taken as a whole word, and SEQ as NONSEQ.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AHB_ADDR_W-1:0]         ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [AHB_DATA_W-1:0]         ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                          ahb_hready,
  output logic [AHB_DATA_W-1:0]         ahb_hrdata,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  // CONFIGURATION
  output logic [NODE_W-1:0]             cfg_node_id,
  output logic [N_NODE*OUT_W-1:0]       cfg_route,
  output logic [N_FABRIC-1:0]           cfg_enable,
  output logic [COUNT_W-1:0]            cfg_retry_timeout,
  output logic [3:0]                    cfg_n_reinit,
  output logic [N_FABRIC-1:0]           cfg_err_inject,
  // EVENTS
  input  logic [N_FABRIC*2-1:0]         ev_link_state,
  input  logic [N_FABRIC-1:0]           ev_crc_err,
  input  logic [N_FABRIC-1:0]           ev_seq_err,
  input  logic [N_FABRIC-1:0]           ev_nack,
  input  logic [N_FABRIC-1:0]           ev_timeout,
  input  logic [N_FABRIC-1:0]           ev_replay,
  input  logic [N_FABRIC-1:0]           ev_discard,
  input  logic [N_FABRIC-1:0]           sw_discard,
  input  logic                          local_discard,
  input  logic                          local_drop
);

  localparam int WORD_W = AHB_ADDR_W - AHB_WORD_LSB;
  localparam int GLOBAL_W = $clog2(N_GLOBAL_REGS);
  localparam int ROUTE_W = $clog2(N_NODE);
  localparam int PORT_WORDS = PORT_STRIDE >> AHB_WORD_LSB;
  localparam int PREG_W = $clog2(PORT_WORDS);
  localparam int PORT_W = $clog2(N_FABRIC);
  localparam int ROUTE_WORD = REG_ROUTE >> AHB_WORD_LSB;
  localparam int PORT_WORD = REG_PORT >> AHB_WORD_LSB;
  localparam int N_COUNT = N_PORT_REGS - 1;  // counters follow LINK_STATE
  localparam int INC_W = 2;                  // DISCARD can take two at once

  logic active;
  logic [WORD_W-1:0] word;
  logic global_hit;
  logic route_hit;
  logic port_hit;
  logic write_q;
  logic [N_GLOBAL_REGS-1:0] global_sel_q;
  // One-hot word selects, so that read data leave flops through one AND-OR level.
  logic [N_NODE-1:0] route_sel_q;
  logic [N_PORT_REGS-1:0] port_sel_q [N_FABRIC];
  logic [NODE_W-1:0] node_id_q;
  logic [OUT_W-1:0] route_q [N_NODE];
  logic [N_FABRIC-1:0] enable_q;
  logic [COUNT_W-1:0] retry_timeout_q;
  logic [3:0] n_reinit_q;
  logic [N_FABRIC-1:0] err_inject_q;
  logic [N_FABRIC*2-1:0] link_state_q;
  logic [N_FABRIC-1:0] ev_q [N_COUNT];
  logic [N_FABRIC-1:0] sw_discard_q;
  logic local_discard_q;
  logic local_drop_q;
  logic [COUNT_W-1:0] count_q [N_FABRIC][N_COUNT];
  logic [COUNT_W-1:0] local_count_q;
  logic [AHB_DATA_W-1:0] global_data;
  logic [AHB_DATA_W-1:0] route_data;
  logic [AHB_DATA_W-1:0] port_data;

  // Adds a small increment to a counter that stops at all ones.
  function automatic logic [COUNT_W-1:0] count_up(input logic [COUNT_W-1:0] count,
                                                  input logic [INC_W-1:0] inc);
    logic [COUNT_W:0] sum;
    sum = {1'b0, count} + {{(COUNT_W + 1 - INC_W){1'b0}}, inc};
    return sum[COUNT_W] ? {COUNT_W{1'b1}} : sum[COUNT_W-1:0];
  endfunction

  // ADDRESS PHASE
  assign active = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word = ahb_haddr[AHB_ADDR_W-1:AHB_WORD_LSB];
  assign global_hit = word < WORD_W'(N_GLOBAL_REGS);
  assign route_hit = (word >= WORD_W'(ROUTE_WORD)) && (word < WORD_W'(ROUTE_WORD + N_NODE));
  assign port_hit = (word >= WORD_W'(PORT_WORD)) && (word < WORD_W'(PORT_WORD + N_FABRIC * PORT_WORDS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      global_sel_q <= '0;
      route_sel_q <= '0;
      for (int p = 0; p < N_FABRIC; p++)
        port_sel_q[p] <= '0;
    end else begin
      write_q <= active & ahb_hwrite;
      for (int r = 0; r < N_GLOBAL_REGS; r++)
        global_sel_q[r] <= active & global_hit & (word[GLOBAL_W-1:0] == GLOBAL_W'(r));
      for (int n = 0; n < N_NODE; n++)
        route_sel_q[n] <= active & route_hit & (word[ROUTE_W-1:0] == ROUTE_W'(n));
      for (int p = 0; p < N_FABRIC; p++)
        for (int r = 0; r < N_PORT_REGS; r++)
          port_sel_q[p][r] <= active & port_hit & (word[PREG_W +: PORT_W] == PORT_W'(p))
                              & (word[PREG_W-1:0] == PREG_W'(r));
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_id_q <= '0;
      enable_q <= '0;
      retry_timeout_q <= RETRY_TIMEOUT_RESET;
      n_reinit_q <= N_REINIT_RESET;
      err_inject_q <= '0;
    end else begin
      if (write_q && global_sel_q[REG_NODE_ID >> AHB_WORD_LSB])
        node_id_q <= ahb_hwdata[NODE_W-1:0];
      if (write_q && global_sel_q[REG_PORT_ENABLE >> AHB_WORD_LSB])
        enable_q <= ahb_hwdata[N_FABRIC-1:0];
      if (write_q && global_sel_q[REG_RETRY_TIMEOUT >> AHB_WORD_LSB])
        retry_timeout_q <= ahb_hwdata[COUNT_W-1:0];
      if (write_q && global_sel_q[REG_N_REINIT >> AHB_WORD_LSB])
        n_reinit_q <= ahb_hwdata[3:0];
      err_inject_q <= ahb_hwdata[N_FABRIC-1:0] & {N_FABRIC{write_q & global_sel_q[REG_ERR_INJECT >> AHB_WORD_LSB]}};
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < N_NODE; n++) begin
      if (!rst_n)
        route_q[n] <= '0;
      else if (write_q && route_sel_q[n])
        route_q[n] <= ahb_hwdata[OUT_W-1:0];
    end
  end

  assign cfg_node_id = node_id_q;
  assign cfg_enable = enable_q;
  assign cfg_retry_timeout = retry_timeout_q;
  assign cfg_n_reinit = n_reinit_q;
  assign cfg_err_inject = err_inject_q;

  always_comb begin
    for (int n = 0; n < N_NODE; n++)
      cfg_route[n * OUT_W +: OUT_W] = route_q[n];
  end

  // EVENT INPUTS
  // Events are registered at the block's pins, because u_regs sits at the
  // east edge far from the ports. A write and an event meet at the counter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state_q <= '0;
      for (int k = 0; k < N_COUNT; k++)
        ev_q[k] <= '0;
      sw_discard_q <= '0;
      local_discard_q <= 1'b0;
      local_drop_q <= 1'b0;
    end else begin
      link_state_q <= ev_link_state;
      ev_q[PREG_CRC_ERR - 1] <= ev_crc_err;
      ev_q[PREG_SEQ_ERR - 1] <= ev_seq_err;
      ev_q[PREG_NACK - 1] <= ev_nack;
      ev_q[PREG_TIMEOUT - 1] <= ev_timeout;
      ev_q[PREG_REPLAY - 1] <= ev_replay;
      ev_q[PREG_DISCARD - 1] <= ev_discard;
      sw_discard_q <= sw_discard;
      local_discard_q <= local_discard;
      local_drop_q <= local_drop;
    end
  end

  // COUNTERS
  // A write to a counter clears it and wins over an event in the same cycle.
  always_ff @(posedge clk) begin
    for (int p = 0; p < N_FABRIC; p++) begin
      for (int k = 0; k < N_COUNT; k++) begin
        if (!rst_n)
          count_q[p][k] <= '0;
        else if (write_q && port_sel_q[p][k + 1])
          count_q[p][k] <= '0;
        else if (k == PREG_DISCARD - 1)
          count_q[p][k] <= count_up(count_q[p][k], INC_W'(ev_q[k][p]) + INC_W'(sw_discard_q[p]));
        else
          count_q[p][k] <= count_up(count_q[p][k], INC_W'(ev_q[k][p]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      local_count_q <= '0;
    else if (write_q && global_sel_q[REG_LOCAL_DISCARD >> AHB_WORD_LSB])
      local_count_q <= '0;
    else
      local_count_q <= count_up(local_count_q, INC_W'(local_discard_q) + INC_W'(local_drop_q));
  end

  // DATA PHASE
  always_comb begin
    global_data = '0;
    if (global_sel_q[REG_NODE_ID >> AHB_WORD_LSB])
      global_data = global_data | AHB_DATA_W'(node_id_q);
    if (global_sel_q[REG_PORT_ENABLE >> AHB_WORD_LSB])
      global_data = global_data | AHB_DATA_W'(enable_q);
    if (global_sel_q[REG_RETRY_TIMEOUT >> AHB_WORD_LSB])
      global_data = global_data | AHB_DATA_W'(retry_timeout_q);
    if (global_sel_q[REG_N_REINIT >> AHB_WORD_LSB])
      global_data = global_data | AHB_DATA_W'(n_reinit_q);
    if (global_sel_q[REG_LOCAL_DISCARD >> AHB_WORD_LSB])
      global_data = global_data | AHB_DATA_W'(local_count_q);
  end

  always_comb begin
    route_data = '0;
    for (int n = 0; n < N_NODE; n++)
      if (route_sel_q[n])
        route_data = route_data | AHB_DATA_W'(route_q[n]);
  end

  always_comb begin
    port_data = '0;
    for (int p = 0; p < N_FABRIC; p++) begin
      if (port_sel_q[p][PREG_LINK_STATE])
        port_data = port_data | AHB_DATA_W'(link_state_q[2 * p +: 2]);
      for (int k = 0; k < N_COUNT; k++)
        if (port_sel_q[p][k + 1])
          port_data = port_data | AHB_DATA_W'(count_q[p][k]);
    end
  end

  assign ahb_hrdata = global_data | route_data | port_data;
  assign ahb_hreadyout = rst_done;
  assign ahb_hresp = 1'b0;

endmodule
