// Round-robin arbiter with one-hot grant, priority moving past the last winner.
module fls_rr_arbiter
  import fls_pkg::*;
#(
  parameter int WIDTH = N_VN
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,        // winner accepted, move priority
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] mask_q;                 // requesters after the last winner
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;
  logic [WIDTH-1:0] mask_next;

  // LOWEST SET BIT, MASKED AND PLAIN
  always_comb begin
    masked = request & mask_q;
    masked_first = masked & (~masked + WIDTH'(1));
    request_first = request & (~request + WIDTH'(1));
    grant = (|masked) ? masked_first : request_first;
  end

  // PRIORITY UPDATE
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < WIDTH; k++) begin
      mask_next[k] = seen;
      seen = seen | grant[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mask_q <= '0;
    else if (advance)
      mask_q <= mask_next;
  end

endmodule
