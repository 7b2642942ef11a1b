// Switch partition: request mirrors, allocator, 5x5 crossbar and output stages.
module fls_switch
  import fls_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_SWITCH-1:0]    scan_in,          // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_SWITCH-1:0]    scan_out,
  input  logic [NODE_W-1:0]         cfg_node_id,
  input  logic [N_NODE*OUT_W-1:0]   cfg_route,
  input  logic                      in0_req_valid,
  input  logic [VN_W-1:0]           in0_req_vn,
  input  logic [NODE_W-1:0]         in0_req_dst,
  output logic                      in0_grant_valid,
  output logic [VN_W-1:0]           in0_grant_vn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]         in0_flit,                 // overlay unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in0_valid,
  input  logic                      in1_req_valid,
  input  logic [VN_W-1:0]           in1_req_vn,
  input  logic [NODE_W-1:0]         in1_req_dst,
  output logic                      in1_grant_valid,
  output logic [VN_W-1:0]           in1_grant_vn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]         in1_flit,                 // overlay unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in1_valid,
  input  logic                      in2_req_valid,
  input  logic [VN_W-1:0]           in2_req_vn,
  input  logic [NODE_W-1:0]         in2_req_dst,
  output logic                      in2_grant_valid,
  output logic [VN_W-1:0]           in2_grant_vn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]         in2_flit,                 // overlay unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in2_valid,
  input  logic                      in3_req_valid,
  input  logic [VN_W-1:0]           in3_req_vn,
  input  logic [NODE_W-1:0]         in3_req_dst,
  output logic                      in3_grant_valid,
  output logic [VN_W-1:0]           in3_grant_vn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]         in3_flit,                 // overlay unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in3_valid,
  input  logic                      in4_req_valid,
  input  logic [VN_W-1:0]           in4_req_vn,
  input  logic [NODE_W-1:0]         in4_req_dst,
  output logic                      in4_grant_valid,
  output logic [VN_W-1:0]           in4_grant_vn,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [FLIT_W-1:0]         in4_flit,                 // overlay unused
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      in4_valid,
  output logic [FLIT_W-1:0]         out0_flit,
  output logic                      out0_valid,
  input  logic                      out0_hold,
  input  logic                      out0_up,
  input  logic [N_VN*CRD_W-1:0]     out0_crd_inc,
  output logic                      out0_discard,
  output logic [FLIT_W-1:0]         out1_flit,
  output logic                      out1_valid,
  input  logic                      out1_hold,
  input  logic                      out1_up,
  input  logic [N_VN*CRD_W-1:0]     out1_crd_inc,
  output logic                      out1_discard,
  output logic [FLIT_W-1:0]         out2_flit,
  output logic                      out2_valid,
  input  logic                      out2_hold,
  input  logic                      out2_up,
  input  logic [N_VN*CRD_W-1:0]     out2_crd_inc,
  output logic                      out2_discard,
  output logic [FLIT_W-1:0]         out3_flit,
  output logic                      out3_valid,
  input  logic                      out3_hold,
  input  logic                      out3_up,
  input  logic [N_VN*CRD_W-1:0]     out3_crd_inc,
  output logic                      out3_discard,
  output logic [FLIT_W-1:0]         out4_flit,
  output logic                      out4_valid,
  input  logic                      out4_hold,
  input  logic                      out4_up,
  input  logic [N_VN*CRD_W-1:0]     out4_crd_inc,
  output logic                      out4_discard
);

  // PIN GROUPS
  // The overlay (bits 287:263) is zero off a link and the framer fills it, so the crossbar,
  // output stages and holding entries carry only the bits below it (BODY_W).

  logic [N_SW-1:0]                      req_valid;
  logic [N_SW-1:0][VN_W-1:0]            req_vn;
  logic [N_SW-1:0][NODE_W-1:0]          req_dst;
  logic [N_SW-1:0][BODY_W-1:0]          in_flit;
  logic [N_SW-1:0]                      in_valid;
  logic [N_SW-1:0]                      hold_pin;
  logic [N_SW-1:0]                      up_pin;
  logic [N_SW-1:0][N_VN-1:0][CRD_W-1:0] crd_inc_pin;

  assign req_valid = {in4_req_valid, in3_req_valid, in2_req_valid, in1_req_valid, in0_req_valid};
  assign req_vn = {in4_req_vn, in3_req_vn, in2_req_vn, in1_req_vn, in0_req_vn};
  assign req_dst = {in4_req_dst, in3_req_dst, in2_req_dst, in1_req_dst, in0_req_dst};
  assign in_flit = {in4_flit[BODY_W-1:0], in3_flit[BODY_W-1:0], in2_flit[BODY_W-1:0], in1_flit[BODY_W-1:0],
                   in0_flit[BODY_W-1:0]};
  assign in_valid = {in4_valid, in3_valid, in2_valid, in1_valid, in0_valid};
  assign hold_pin = {out4_hold, out3_hold, out2_hold, out1_hold, out0_hold};
  assign up_pin = {out4_up, out3_up, out2_up, out1_up, out0_up};
  assign crd_inc_pin = {out4_crd_inc, out3_crd_inc, out2_crd_inc, out1_crd_inc, out0_crd_inc};

  // SCAN
  assign scan_out = '0;

  // PIN REGISTERS
  logic [N_SW-1:0]                      hold_q;
  logic [N_SW-1:0]                      up_q;
  logic [N_SW-1:0][N_VN-1:0][CRD_W-1:0] crd_inc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
      up_q <= '0;
      crd_inc_q <= '0;
    end else begin
      hold_q <= hold_pin;
      up_q <= up_pin;
      crd_inc_q <= crd_inc_pin;
    end
  end

  // REQUEST MIRRORS
  logic [N_SW-1:0][N_VN-1:0]            head_valid;
  logic [N_SW-1:0][N_VN-1:0][N_SW-1:0]  head_output;
  logic [N_SW-1:0][N_VN-1:0]            pop;

  for (genvar i = 0; i < N_SW; i++) begin : g_mirror
    fls_sw_mirror #(
      .DEPTH ((i == LOCAL) ? LCL_MIRROR_DEPTH : RXB_PER_VN)
    ) u_mirror (
      .clk         (clk),
      .rst_n       (rst_n),
      .cfg_node_id (cfg_node_id),
      .cfg_route   (cfg_route),
      .req_valid   (req_valid[i]),
      .req_vn      (req_vn[i]),
      .req_dst     (req_dst[i]),
      .pop         (pop[i]),
      .head_valid  (head_valid[i]),
      .head_output (head_output[i])
    );
  end

  // ALLOCATOR
  logic [N_SW-1:0]                      grant_valid;
  logic [N_SW-1:0][VN_W-1:0]            grant_vn;
  logic [N_SW-1:0][N_SW-1:0]            select;
  logic [N_SW-1:0]                      select_discard;

  fls_sw_alloc u_alloc (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_output    (head_output),
    .output_hold    (hold_q),
    .output_up      (up_q),
    .output_up_next (up_pin),
    .credit_inc     (crd_inc_q),
    .pop            (pop),
    .grant_valid    (grant_valid),
    .grant_vn       (grant_vn),
    .select         (select),
    .select_discard (select_discard)
  );

  // GRANT DELIVERY
  // Inputs 1 and 2 have no repeater stage, so their grants leave a cycle later to meet the others at the crossbar.
  logic [N_SW-1:0]                      grant_out_valid;
  logic [N_SW-1:0][VN_W-1:0]            grant_out_vn;

  for (genvar i = 0; i < N_SW; i++) begin : g_grant
    if (SW_LATE_GRANT[i]) begin : g_late
      logic            late_valid_q;
      logic [VN_W-1:0] late_vn_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          late_valid_q <= 1'b0;
          late_vn_q <= '0;
        end else begin
          late_valid_q <= grant_valid[i];
          late_vn_q <= grant_vn[i];
        end
      end

      assign grant_out_valid[i] = late_valid_q;
      assign grant_out_vn[i] = late_vn_q;
    end else begin : g_direct
      assign grant_out_valid[i] = grant_valid[i];
      assign grant_out_vn[i] = grant_vn[i];
    end
  end

  assign in0_grant_valid = grant_out_valid[0];
  assign in0_grant_vn = grant_out_vn[0];
  assign in1_grant_valid = grant_out_valid[1];
  assign in1_grant_vn = grant_out_vn[1];
  assign in2_grant_valid = grant_out_valid[2];
  assign in2_grant_vn = grant_out_vn[2];
  assign in3_grant_valid = grant_out_valid[3];
  assign in3_grant_vn = grant_out_vn[3];
  assign in4_grant_valid = grant_out_valid[4];
  assign in4_grant_vn = grant_out_vn[4];

  // SELECT PIPELINE
  // The grant register is the first of SW_OUTPUT_DELAY stages, the last one drives the crossbar.
  logic [SW_OUTPUT_DELAY-2:0][N_SW-1:0][N_SW-1:0] select_q;
  logic [SW_OUTPUT_DELAY-2:0][N_SW-1:0]           discard_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
      discard_q <= '0;
    end else begin
      select_q[0] <= select;
      discard_q[0] <= select_discard;
      for (int s = 1; s < SW_OUTPUT_DELAY - 1; s++) begin
        select_q[s] <= select_q[s-1];
        discard_q[s] <= discard_q[s-1];
      end
    end
  end

  // CROSSBAR
  logic [N_SW-1:0][N_SW-1:0]            crossbar_select;
  logic [N_SW-1:0][BODY_W-1:0]          crossbar_flit;

  assign crossbar_select = select_q[SW_OUTPUT_DELAY-2];

  fls_sw_crossbar #(
    .WIDTH (BODY_W)
  ) u_crossbar (
    .in_flit  (in_flit),
    .select   (crossbar_select),
    .out_flit (crossbar_flit)
  );

  // OUTPUT STAGES
  logic [N_SW-1:0][BODY_W-1:0]          out_flit;
  logic [N_SW-1:0]                      out_valid;
  logic [N_SW-1:0]                      out_discard;

  for (genvar j = 0; j < N_SW; j++) begin : g_output
    fls_sw_output #(
      .WIDTH (BODY_W)
    ) u_output (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .arrival_flit    (crossbar_flit[j]),
      .arrival_valid   (|crossbar_select[j]),
      .arrival_discard (discard_q[SW_OUTPUT_DELAY-2][j]),
      .hold            (hold_q[j]),
      .up              (up_q[j]),
      .out_flit        (out_flit[j]),
      .out_valid       (out_valid[j]),
      .out_discard     (out_discard[j])
    );
  end

  assign out0_flit = {{(FLIT_W - BODY_W){1'b0}}, out_flit[0]};
  assign out0_valid = out_valid[0];
  assign out0_discard = out_discard[0];
  assign out1_flit = {{(FLIT_W - BODY_W){1'b0}}, out_flit[1]};
  assign out1_valid = out_valid[1];
  assign out1_discard = out_discard[1];
  assign out2_flit = {{(FLIT_W - BODY_W){1'b0}}, out_flit[2]};
  assign out2_valid = out_valid[2];
  assign out2_discard = out_discard[2];
  assign out3_flit = {{(FLIT_W - BODY_W){1'b0}}, out_flit[3]};
  assign out3_valid = out_valid[3];
  assign out3_discard = out_discard[3];
  assign out4_flit = {{(FLIT_W - BODY_W){1'b0}}, out_flit[4]};
  assign out4_valid = out_valid[4];
  assign out4_discard = out_discard[4];

  // CHECKS
  // Every granted input delivers its flit in the cycle the crossbar selects it, and only then.
  always_ff @(posedge clk) begin
    if (rst_n)
      for (int i = 0; i < N_SW; i++) begin
        automatic logic selected = 1'b0;
        for (int j = 0; j < N_SW; j++)
          selected = selected | crossbar_select[j][i];
        assert (selected == in_valid[i]);
      end
  end

endmodule
