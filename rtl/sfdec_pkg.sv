// =============================================================================
// sfdec_pkg.sv : shared sizes and the bank address map
// =============================================================================

package sfdec_pkg;

  // Sizes
  localparam int SUBCHANNELS = 8;
  localparam int SLOTS       = 6;
  localparam int BANKS       = 8;
  localparam int ADDR_BITS   = 12;
  localparam int ROW_BITS    = 9;
  localparam int WORD_BITS   = 27;
  localparam int OWNER_BITS  = 3;

  // Requester numbers at the hub
  localparam int REQ_WRITER = 0;
  localparam int REQ_SEARCH = 1;
  localparam int REQ_LANE0  = 2;

  // Word address to bank: (W[2:0] + W[11:3]) mod 8, so only W[5:0] count
  function automatic logic [2:0] bank_of(input logic [ADDR_BITS-1:0] word_addr);
    return word_addr[2:0] + word_addr[5:3];
  endfunction

  function automatic logic [ROW_BITS-1:0] row_of(input logic [ADDR_BITS-1:0] word_addr);
    return word_addr[ADDR_BITS-1:3];
  endfunction

endpackage
