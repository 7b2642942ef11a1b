// Two-stage synchronizer with asynchronous clear and synchronous release.
module fls_sync (
  input  logic clk,
  input  logic clear_n,                      // asynchronous, active low
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= d;
      sync_q <= meta_q;
    end
  end

  assign q = sync_q;

endmodule
