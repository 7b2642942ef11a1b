// One register stage on the route table and node id, beside the switch.
module fls_cfg_stage
  import fls_pkg::*;
(
  input  logic                     clk,
  input  logic [NODE_W-1:0]        in_node_id,
  input  logic [N_NODE*OUT_W-1:0]  in_route,
  output logic [NODE_W-1:0]        out_node_id,
  output logic [N_NODE*OUT_W-1:0]  out_route
);

  logic [NODE_W-1:0] node_id_q;
  logic [N_NODE*OUT_W-1:0] route_q;

  // Follows the registers in u_regs, which reset to 0, and the switch reads
  // it only after its own reset.
  always_ff @(posedge clk) begin
    node_id_q <= in_node_id;
    route_q <= in_route;
  end

  assign out_node_id = node_id_q;
  assign out_route = route_q;

endmodule
