// =============================================================================
// sfdec_gf_mul.sv : GF(256) multiplier over x^8+x^4+x^3+x^2+1
// =============================================================================

module sfdec_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // a * x^i reduced
  logic [7:0][7:0] shifted;

  assign shifted[0] = a;

  for (genvar i = 1; i < 8; i++) begin : g_shift
    assign shifted[i] = {shifted[i-1][6:0], 1'b0} ^ ({8{shifted[i-1][7]}} & 8'h1d);
  end

  // Sum of the selected partial products
  always_comb begin
    product = '0;
    for (int i = 0; i < 8; i++) begin
      product = product ^ ({8{b[i]}} & shifted[i]);
    end
  end

endmodule
