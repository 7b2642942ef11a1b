// Four-state bench: no control output of fls_top is unknown once reset has acted.
`timescale 1ns / 1ps
module fourstate_tb;
  import fls_pkg::*;

  localparam real FAB_HALF_NS = 0.4545;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTS = 4;             // minimum low time of fab_rst_n
  localparam int RELEASE_EDGES = 4;          // third edge after the release, plus one
  localparam int IDLE_CYCLES = 200;
  localparam int ENABLED_CYCLES = 200;
  localparam int ALL_PORTS = (1 << N_FABRIC) - 1;
  localparam int N_CONTROL = N_FABRIC + 6;
  localparam int N_DATA = N_FABRIC + 2;

  // INPUTS
  reg fab_clk = 1'b0;
  reg fab_rst_n = 1'b1;
  reg scan_clk = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [SCAN_ALL-1:0] scan_in = {SCAN_ALL{1'b0}};
  reg [LINK_W-1:0] phy_rx_flit = {LINK_W{1'b0}};
  reg phy_rx_valid = 1'b0;
  reg [FLIT_W-1:0] lcl_in_flit = {FLIT_W{1'b0}};
  reg lcl_in_valid = 1'b0;
  reg [N_VN-1:0] lcl_out_crd = {N_VN{1'b0}};
  reg lcl_peer_rdy = 1'b1;                   // engine ready, so the local link rises
  reg ahb_hsel = 1'b0;
  reg [AHB_ADDR_W-1:0] ahb_haddr = {AHB_ADDR_W{1'b0}};
  reg [1:0] ahb_htrans = 2'b00;
  reg ahb_hwrite = 1'b0;
  reg [2:0] ahb_hsize = 3'd2;
  reg [AHB_DATA_W-1:0] ahb_hwdata = {AHB_DATA_W{1'b0}};
  reg ahb_hready = 1'b1;

  // OUTPUTS
  wire [SCAN_ALL-1:0] scan_out;
  wire [LINK_W-1:0] phy_tx_flit [0:N_FABRIC-1];
  wire [N_FABRIC-1:0] phy_tx_valid;
  wire [N_VN-1:0] lcl_in_crd;
  wire [FLIT_W-1:0] lcl_out_flit;
  wire lcl_out_valid;
  wire lcl_rdy;
  wire [AHB_DATA_W-1:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  always #(FAB_HALF_NS) fab_clk = !fab_clk;

  fls_top dut (
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .phy0_rx_flit  (phy_rx_flit),
    .phy0_rx_valid (phy_rx_valid),
    .phy0_tx_flit  (phy_tx_flit[0]),
    .phy0_tx_valid (phy_tx_valid[0]),
    .phy1_rx_flit  (phy_rx_flit),
    .phy1_rx_valid (phy_rx_valid),
    .phy1_tx_flit  (phy_tx_flit[1]),
    .phy1_tx_valid (phy_tx_valid[1]),
    .phy2_rx_flit  (phy_rx_flit),
    .phy2_rx_valid (phy_rx_valid),
    .phy2_tx_flit  (phy_tx_flit[2]),
    .phy2_tx_valid (phy_tx_valid[2]),
    .phy3_rx_flit  (phy_rx_flit),
    .phy3_rx_valid (phy_rx_valid),
    .phy3_tx_flit  (phy_tx_flit[3]),
    .phy3_tx_valid (phy_tx_valid[3]),
    .lcl_in_flit   (lcl_in_flit),
    .lcl_in_valid  (lcl_in_valid),
    .lcl_in_crd    (lcl_in_crd),
    .lcl_out_flit  (lcl_out_flit),
    .lcl_out_valid (lcl_out_valid),
    .lcl_out_crd   (lcl_out_crd),
    .lcl_rdy       (lcl_rdy),
    .lcl_peer_rdy  (lcl_peer_rdy),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // CONTROL OUTPUTS
  // One slot a port: phyN_tx_valid in 0..3, then the others.
  wire [N_CONTROL-1:0] control_known;
  reg [N_CONTROL-1:0] control_bad = {N_CONTROL{1'b0}};
  integer control_first [0:N_CONTROL-1];

  genvar p;
  generate
    for (p = 0; p < N_FABRIC; p = p + 1) begin : g_port
      assign control_known[p] = known1(phy_tx_valid[p]);
    end
  endgenerate
  assign control_known[N_FABRIC + 0] = known1(lcl_out_valid);
  assign control_known[N_FABRIC + 1] = ^lcl_in_crd !== 1'bx;
  assign control_known[N_FABRIC + 2] = known1(lcl_rdy);
  assign control_known[N_FABRIC + 3] = known1(ahb_hreadyout);
  assign control_known[N_FABRIC + 4] = known1(ahb_hresp);
  assign control_known[N_FABRIC + 5] = ^scan_out !== 1'bx;

  function known1(input value);
    known1 = (value === 1'b0) || (value === 1'b1);
  endfunction

  // DATA OUTPUTS
  // A bus may be unknown only while its valid is 0, and each case is recorded.
  reg [N_DATA-1:0] data_x_idle = {N_DATA{1'b0}};
  reg [N_DATA-1:0] data_x_valid = {N_DATA{1'b0}};
  reg [N_DATA-1:0] data_seen_valid = {N_DATA{1'b0}};
  reg ahb_data_phase = 1'b0;
  wire [N_DATA-1:0] data_unknown;
  wire [N_DATA-1:0] data_valid;

  generate
    for (p = 0; p < N_FABRIC; p = p + 1) begin : g_data
      assign data_unknown[p] = ^phy_tx_flit[p] === 1'bx;
      assign data_valid[p] = phy_tx_valid[p] === 1'b1;
    end
  endgenerate
  assign data_unknown[N_FABRIC] = ^lcl_out_flit === 1'bx;
  assign data_valid[N_FABRIC] = lcl_out_valid === 1'b1;
  assign data_unknown[N_FABRIC + 1] = ^ahb_hrdata === 1'bx;
  assign data_valid[N_FABRIC + 1] = ahb_data_phase;

  // SAMPLING
  // Outputs are sampled at the falling edge, after the rising edge's updates settle.
  integer cycle = 0;
  integer reset_edge = 0;
  integer release_edge = 0;
  reg checking = 1'b0;
  reg release_bad = 1'b0;
  integer unknown_before = 0;
  integer i;

  always @(negedge fab_clk) begin
    cycle = cycle + 1;
    if (fab_rst_n && reset_edge == 0)
      for (i = 0; i < N_CONTROL; i = i + 1)
        unknown_before = unknown_before + (control_known[i] ? 0 : 1);
    if (checking) begin
      for (i = 0; i < N_CONTROL; i = i + 1)
        if (!control_known[i] && !control_bad[i]) begin
          control_bad[i] = 1'b1;
          control_first[i] = cycle;
        end
      data_x_idle = data_x_idle | (data_unknown & ~data_valid);
      data_x_valid = data_x_valid | (data_unknown & data_valid);
      data_seen_valid = data_seen_valid | data_valid;
    end
    if (release_edge != 0 && cycle == release_edge + RELEASE_EDGES)
      release_bad = (lcl_rdy !== 1'b1) || (ahb_hreadyout !== 1'b1);
  end

  // AHB
  // One transfer in the address phase, then the data phase with the write data
  task ahb_transfer(input write, input [AHB_ADDR_W-1:0] address, input [AHB_DATA_W-1:0] data);
    begin
      @(posedge fab_clk);
      #(FAB_HALF_NS / 2);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = write;
      ahb_haddr = address;
      @(posedge fab_clk);
      #(FAB_HALF_NS / 2);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
      ahb_data_phase = !write;
      @(posedge fab_clk);
      #(FAB_HALF_NS / 2);
      ahb_data_phase = 1'b0;
    end
  endtask

  // REPORT
  task report;
    begin
      $display("INFO %0d unknown control output samples before reset", unknown_before);
      for (i = 0; i < N_FABRIC; i = i + 1)
        check_control(i, "phy_tx_valid", i);
      for (i = 0; i < N_FABRIC; i = i + 1)
        check_data(i, "phy_tx_flit");
      check_control(N_FABRIC + 0, "lcl_out_valid", -1);
      check_data(N_FABRIC, "lcl_out_flit");
      check_control(N_FABRIC + 1, "lcl_in_crd", -1);
      check_control(N_FABRIC + 2, "lcl_rdy", -1);
      check_control(N_FABRIC + 3, "ahb_hreadyout", -1);
      check_control(N_FABRIC + 4, "ahb_hresp", -1);
      check_control(N_FABRIC + 5, "scan_out", -1);
      check_data(N_FABRIC + 1, "ahb_hrdata");
      if (release_bad)
        $display("CHECK FAIL release: lcl_rdy %b ahb_hreadyout %b at edge %0d after the release",
                 lcl_rdy, ahb_hreadyout, RELEASE_EDGES);
      else
        $display("CHECK PASS release: lcl_rdy and ahb_hreadyout 1 by edge %0d after the release",
                 RELEASE_EDGES);
    end
  endtask

  // One control output, with the port number in its name if it has one
  task check_control(input integer slot, input [8*24-1:0] name, input integer port);
    begin
      if (control_bad[slot])
        $display("CHECK FAIL %0s%0s: unknown from cycle %0d (reset asserted at %0d)",
                 name, port_suffix(port), control_first[slot], reset_edge);
      else
        $display("CHECK PASS %0s%0s: 0 or 1 at every cycle", name, port_suffix(port));
    end
  endtask

  // One data bus: unknown with its valid 1 fails, unknown while idle is reported
  task check_data(input integer slot, input [8*24-1:0] name);
    begin
      if (data_x_valid[slot])
        $display("CHECK FAIL %0s%0s: unknown while valid", name, port_suffix(slot < N_FABRIC ? slot : -1));
      else
        $display("CHECK PASS %0s%0s: known while valid (valid seen %0d, unknown while idle %0d)",
                 name, port_suffix(slot < N_FABRIC ? slot : -1), data_seen_valid[slot], data_x_idle[slot]);
    end
  endtask

  function [8*4-1:0] port_suffix(input integer port);
    port_suffix = port < 0 ? "" : {"[", "0" + port[7:0], "]"};
  endfunction

  // SEQUENCE
  initial begin
    repeat (2) @(posedge fab_clk);
    #(FAB_HALF_NS / 2);
    fab_rst_n = 1'b0;
    reset_edge = cycle;
    repeat (RESET_ACTS) @(posedge fab_clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - RESET_ACTS) @(posedge fab_clk);
    #(FAB_HALF_NS / 2);
    fab_rst_n = 1'b1;
    release_edge = cycle;
    repeat (IDLE_CYCLES) @(posedge fab_clk);

    // Ports enabled, so every phy_tx_flit carries control flits with valid 1.
    ahb_transfer(1'b1, REG_PORT_ENABLE, ALL_PORTS);
    ahb_transfer(1'b0, REG_PORT_ENABLE, 0);
    repeat (ENABLED_CYCLES) @(posedge fab_clk);
    @(negedge fab_clk);
    report;
    $finish;
  end

endmodule
