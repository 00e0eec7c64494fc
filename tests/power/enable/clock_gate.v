// =============================================================================
// clock_gate.v : zero-delay model of the clock gate cell
// =============================================================================

`timescale 1ns/1ps

// The kit's model takes its inputs through the timing checks, which are off
// in a zero-delay run, so this one stands in for it: a latch open while CLK
// is low.
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
