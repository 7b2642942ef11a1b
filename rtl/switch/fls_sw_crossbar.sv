// Bit-sliced AND-OR crossbar of the switch.
module fls_sw_crossbar
  import fls_pkg::*;
#(
  parameter int WIDTH = FLIT_W
) (
  input  logic [N_SW-1:0][WIDTH-1:0] in_flit,
  input  logic [N_SW-1:0][N_SW-1:0]   select,    // [output][input] one-hot
  output logic [N_SW-1:0][WIDTH-1:0] out_flit
);

  // Each bit gathers the same bit of every input, so one slice is one placement band.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [N_SW-1:0] column;

    for (genvar i = 0; i < N_SW; i++) begin : g_input
      assign column[i] = in_flit[i][b];
    end

    for (genvar j = 0; j < N_SW; j++) begin : g_output
      assign out_flit[j][b] = |(select[j] & column);
    end
  end

endmodule
