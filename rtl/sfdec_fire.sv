// =============================================================================
// sfdec_fire.sv : Fire code register update by one byte
// =============================================================================

module sfdec_fire (
  input  logic [15:0] crc,
  input  logic [7:0]  data,
  output logic [15:0] crc_next
);

  // g(x) = x^16 + x^14 + x^13 + x^12 + x^11 + x^5 + x^3 + x^2 + x + 1
  localparam logic [15:0] POLY = 16'h782f;

  // Most significant bit first
  always_comb begin
    crc_next = crc;
    for (int i = 7; i >= 0; i--) begin
      if (crc_next[15] ^ data[i]) begin
        crc_next = {crc_next[14:0], 1'b0} ^ POLY;
      end else begin
        crc_next = {crc_next[14:0], 1'b0};
      end
    end
  end

endmodule
