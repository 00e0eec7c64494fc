// =============================================================================
// sfdec_clkrst.sv : reset synchronizers and test clock mux
// =============================================================================

module sfdec_clkrst (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic core_rst_n,
  output logic ring_clk_mux,
  output logic ring_rst_sync_n
);

  // Ring domain shifts on the core clock in test mode
  sfdec_clkmux u_ring_clk_mux (
    .clk_func    (ring_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (ring_clk_mux)
  );

  sfdec_rstsync u_core_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  sfdec_rstsync u_ring_rst (
    .clk        (ring_clk_mux),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

endmodule
