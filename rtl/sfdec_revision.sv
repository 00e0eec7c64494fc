// =============================================================================
// sfdec_revision.sv : one revision bit from tie cells
// =============================================================================

module sfdec_revision #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  // Both cells stay in every layout, and only the one that VALUE names
  // drives the bit. A metal-only change sets the bit by moving its load to
  // the other cell.
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  sg13g2_tielo u_low (
    .L_LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
