// CRC-32 of a fabric flit as a flat XOR network.
module fls_crc32
  import fls_pkg::*;
(
  input  logic [FLIT_W-1:0] flit,
  output logic [CRC_W-1:0]  crc
);

  // Runs the serial CRC on masks instead of bits, so each result bit comes out as the
  // set of flit bits whose parity it is. The initial value enters through the offset.
  function automatic logic [CRC_W-1:0][FLIT_W-1:0] crc_taps();
    logic [CRC_W-1:0][FLIT_W-1:0] state;
    logic [FLIT_W-1:0] feedback;
    for (int k = 0; k < CRC_W; k++)
      state[k] = '0;
    for (int i = FLIT_W - 1; i >= 0; i--) begin
      feedback = state[CRC_W-1];
      feedback[i] = ~feedback[i];
      for (int k = CRC_W - 1; k > 0; k--)
        state[k] = CRC_POLY[k] ? state[k-1] ^ feedback : state[k-1];
      state[0] = CRC_POLY[0] ? feedback : '0;
    end
    return state;
  endfunction

  localparam logic [CRC_W-1:0][FLIT_W-1:0] TAPS = crc_taps();
  localparam logic [CRC_W-1:0] OFFSET = crc32_flit('0);

  always_comb
    for (int j = 0; j < CRC_W; j++)
      crc[j] = ^(flit & TAPS[j]) ^ OFFSET[j];

endmodule
