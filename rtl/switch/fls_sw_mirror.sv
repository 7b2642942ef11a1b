// Request mirror of one switch input: routed output numbers queued per VN.
module fls_sw_mirror
  import fls_pkg::*;
#(
  parameter int DEPTH = RXB_PER_VN          // entries per VN, two or more
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [NODE_W-1:0]             cfg_node_id,
  input  logic [N_NODE*OUT_W-1:0]       cfg_route,
  input  logic                          req_valid,
  input  logic [VN_W-1:0]               req_vn,
  input  logic [NODE_W-1:0]             req_dst,
  input  logic [N_VN-1:0]               pop,          // late: end of the allocator's cycle
  output logic [N_VN-1:0]               head_valid,
  output logic [N_VN-1:0][N_SW-1:0]     head_output   // one-hot output of each head
);

  localparam int PTR_W = $clog2(DEPTH);

  // ROUTE LOOKUP
  logic [OUT_W-1:0] table_output;
  logic [OUT_W-1:0] route_output;
  logic [N_SW-1:0]  route_onehot;

  always_comb begin
    table_output = cfg_route[req_dst*OUT_W +: OUT_W];
    if (req_dst == cfg_node_id)
      route_output = OUT_W'(LOCAL);
    else if (table_output >= OUT_W'(N_SW))
      route_output = OUT_W'(LOCAL);
    else
      route_output = table_output;
    route_onehot = N_SW'(1) << route_output;
  end

  // QUEUE PER VN
  // The pop arrives at the end of the allocator's cycle. The next head and head_valid are formed for
  // both pop cases from registers and the request pins, so the pop only selects. No count register:
  // an adder on the pop missed timing, and the pointers with head_valid give the level.
  for (genvar v = 0; v < N_VN; v++) begin : g_vn
    logic [DEPTH-1:0][OUT_W-1:0] entry_q;
    logic [PTR_W-1:0]            write_ptr_q;
    logic [PTR_W-1:0]            read_ptr_q;
    logic [PTR_W-1:0]            read_next;
    logic [N_SW-1:0]             head_q;
    logic                        head_valid_q;
    logic                        push;
    logic                        several;        // a second entry stands behind the head
    logic                        full;
    logic [N_SW-1:0]             second_onehot;
    logic                        valid_keep;     // next head_valid without a pop
    logic                        valid_pop;      // next head_valid with a pop
    logic [N_SW-1:0]             head_keep;
    logic [N_SW-1:0]             head_pop;

    assign push = req_valid && (req_vn == VN_W'(v));

    // NEXT STATE FOR BOTH POP CASES
    always_comb begin
      read_next = (read_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : read_ptr_q + PTR_W'(1);
      second_onehot = N_SW'(1) << entry_q[read_next];
      several = head_valid_q && (read_next != write_ptr_q);
      full = head_valid_q && (read_ptr_q == write_ptr_q);
      valid_keep = head_valid_q || push;
      valid_pop = several || push;
      head_keep = (push && !head_valid_q) ? route_onehot : head_q;
      if (several)
        head_pop = second_onehot;
      else if (push)
        head_pop = route_onehot;
      else
        head_pop = head_q;
    end

    // STORAGE AND POINTERS
    always_ff @(posedge clk) begin
      if (push)
        entry_q[write_ptr_q] <= route_output;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q <= '0;
        read_ptr_q <= '0;
      end else begin
        if (push)
          write_ptr_q <= (write_ptr_q == PTR_W'(DEPTH - 1)) ? '0 : write_ptr_q + PTR_W'(1);
        if (pop[v])
          read_ptr_q <= read_next;
      end
    end

    // Keep the head in its own register so the allocator never reads through the entry mux.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= '0;
        head_valid_q <= 1'b0;
      end else begin
        head_valid_q <= pop[v] ? valid_pop : valid_keep;
        head_q <= pop[v] ? head_pop : head_keep;
      end
    end

    assign head_valid[v] = head_valid_q;
    assign head_output[v] = head_q;

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(push && !pop[v] && full));
        assert (!pop[v] || head_valid_q);
        assert (head_valid_q || (read_ptr_q == write_ptr_q));
      end
    end
  end

endmodule
