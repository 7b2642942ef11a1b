// Switch allocator: VN choice per input, input choice per output, credits per output and VN.
module fls_sw_alloc
  import fls_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [N_SW-1:0][N_VN-1:0]             head_valid,
  input  logic [N_SW-1:0][N_VN-1:0][N_SW-1:0]   head_output,    // [input][vn] one-hot output
  input  logic [N_SW-1:0]                       output_hold,    // pin registers
  input  logic [N_SW-1:0]                       output_up,
  input  logic [N_SW-1:0]                       output_up_next, // input of the up pin registers
  input  logic [N_SW-1:0][N_VN-1:0][CRD_W-1:0]  credit_inc,     // pin registers
  output logic [N_SW-1:0][N_VN-1:0]             pop,
  output logic [N_SW-1:0]                       grant_valid,    // per input, edge G
  output logic [N_SW-1:0][VN_W-1:0]             grant_vn,
  output logic [N_SW-1:0][N_SW-1:0]             select,         // [output][input] one-hot, edge G
  output logic [N_SW-1:0]                       select_discard  // output was not up at the grant
);

  logic [N_SW-1:0][N_VN-1:0][CRD_W-1:0] credit_q;
  logic [N_VN-1:0][N_SW-1:0]            eligible;        // [vn][output]
  logic [N_SW-1:0][N_VN-1:0]            vn_request;
  logic [N_SW-1:0][N_VN-1:0]            vn_pick;
  logic [N_SW-1:0][N_SW-1:0]            want;            // [input][output]
  logic [N_SW-1:0][N_SW-1:0]            output_request;  // [output][input]
  logic [N_SW-1:0][N_SW-1:0]            output_pick;     // [output][input]
  logic [N_SW-1:0]                      input_granted;
  logic [N_SW-1:0][N_VN-1:0]            consume;         // [output][vn] credit taken

  // ELIGIBILITY
  // An output that is not up takes every flit, so its flits are discarded instead of blocking the VN.
  always_comb begin
    for (int j = 0; j < N_SW; j++)
      for (int v = 0; v < N_VN; v++)
        eligible[v][j] = !output_up[j] || (!output_hold[j] && credit_q[j][v] != '0);
  end

  always_comb begin
    for (int i = 0; i < N_SW; i++)
      for (int v = 0; v < N_VN; v++)
        vn_request[i][v] = head_valid[i][v] && |(head_output[i][v] & eligible[v]);
  end

  // VN CHOICE PER INPUT
  for (genvar i = 0; i < N_SW; i++) begin : g_input
    fls_rr_arbiter #(
      .WIDTH (N_VN)
    ) u_vn_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (vn_request[i]),
      .advance (input_granted[i]),
      .grant   (vn_pick[i])
    );
  end

  always_comb begin
    for (int i = 0; i < N_SW; i++) begin
      want[i] = '0;
      for (int v = 0; v < N_VN; v++)
        want[i] = want[i] | (head_output[i][v] & {N_SW{vn_pick[i][v]}});
    end
    for (int j = 0; j < N_SW; j++)
      for (int i = 0; i < N_SW; i++)
        output_request[j][i] = want[i][j];
  end

  // INPUT CHOICE PER OUTPUT
  for (genvar j = 0; j < N_SW; j++) begin : g_output
    fls_rr_arbiter #(
      .WIDTH (N_SW)
    ) u_input_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (output_request[j]),
      .advance (|output_request[j]),
      .grant   (output_pick[j])
    );
  end

  always_comb begin
    input_granted = '0;
    for (int j = 0; j < N_SW; j++)
      input_granted = input_granted | output_pick[j];
    for (int i = 0; i < N_SW; i++)
      pop[i] = vn_pick[i] & {N_VN{input_granted[i]}};
  end

  always_comb begin
    for (int j = 0; j < N_SW; j++) begin
      consume[j] = '0;
      for (int i = 0; i < N_SW; i++)
        consume[j] = consume[j] | (vn_pick[i] & {N_VN{output_pick[j][i]}});
      consume[j] = consume[j] & {N_VN{output_up[j]}};
    end
  end

  // GRANT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
      grant_vn <= '0;
      select <= '0;
      select_discard <= '0;
    end else begin
      grant_valid <= input_granted;
      for (int i = 0; i < N_SW; i++) begin
        grant_vn[i] <= '0;
        for (int v = 0; v < N_VN; v++)
          if (vn_pick[i][v])
            grant_vn[i] <= VN_W'(v);
      end
      select <= output_pick;
      for (int j = 0; j < N_SW; j++)
        select_discard[j] <= !output_up[j] && (|output_pick[j]);
    end
  end

  // CREDITS
  // Fabric outputs load their partner's receive buffer size on the up edge. The local output starts
  // at zero and counts only the engine's returns.
  for (genvar j = 0; j < N_SW; j++) begin : g_credit
    localparam logic [CRD_W-1:0] LOAD = (j < N_FABRIC) ? CRD_W'(FABRIC_CREDITS) : '0;

    for (genvar v = 0; v < N_VN; v++) begin : g_vn
      logic [CRD_W:0]   sum;                   // carry kept for the wrap check
      logic [CRD_W-1:0] sum_less;

      // Both sums are formed before the grant is known, so the grant only drives the last select.
      always_comb begin
        sum = {1'b0, credit_q[j][v]} + {1'b0, credit_inc[j][v]};
        sum_less = sum[CRD_W-1:0] - CRD_W'(1);
      end

      always_ff @(posedge clk) begin
        if (!rst_n)
          credit_q[j][v] <= '0;
        else if (!output_up[j])
          credit_q[j][v] <= output_up_next[j] ? LOAD : '0;
        else if (consume[j][v])
          credit_q[j][v] <= sum_less;
        else
          credit_q[j][v] <= sum[CRD_W-1:0];
      end

      // CHECKS
      always_ff @(posedge clk) begin
        if (rst_n && output_up[j]) begin
          assert (!sum[CRD_W]);
          if (j < N_FABRIC)
            assert (sum - (CRD_W+1)'(consume[j][v]) <= (CRD_W+1)'(FABRIC_CREDITS));
          assert (!consume[j][v] || credit_q[j][v] != '0);
        end
      end
    end
  end

  // one input per output
  always_ff @(posedge clk) begin
    if (rst_n)
      for (int j = 0; j < N_SW; j++)
        assert ((output_pick[j] & (output_pick[j] - N_SW'(1))) == '0);
  end

endmodule
