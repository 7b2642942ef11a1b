// Behavioural simulation model of the kit's integrated clock gating cell.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  // The latch is open only while CLK is low, so an enable that changes just
  // after a rising edge never reaches GCLK in that cycle.
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
