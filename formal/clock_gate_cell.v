// =============================================================================
// clock_gate_cell.v : latch-based clock gate cell for proofs
// =============================================================================

// Same function as the kit's sg13g2_slgcp_1: GATE or SCE is latched while
// CLK is low and opens the next high phase.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latched;

  always @*
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
