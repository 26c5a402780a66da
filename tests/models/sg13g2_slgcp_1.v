// read_liberty skips this cell, whose latch is a statetable. The latch is open while CLK is low and closes
// before the flops' non-blocking updates, so an enable that changes at the edge reaches only the next pulse.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
