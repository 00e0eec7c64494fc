// =============================================================================
// sfdec_regs_check.sv : apply checks, one subchannel pair per cycle
// =============================================================================

module sfdec_regs_check
  import sfdec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  // Control
  input  logic                               start,
  input  logic                               restart,
  output logic                               ready,

  // New configuration
  input  logic [SUBCHANNELS-1:0]             new_enable,
  input  logic [SUBCHANNELS-1:0][4:0]        new_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] new_base,

  // Applied configuration
  input  logic [SUBCHANNELS-1:0]             cfg_enable,
  input  logic [SUBCHANNELS-1:0][4:0]        cfg_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] cfg_base,

  // Findings
  output logic                               size_error,
  output logic                               range_error,
  output logic                               overlap_error,
  output logic [SUBCHANNELS-1:0]             busy_hit,
  output logic [SUBCHANNELS-1:0]             changed
);

  // Region ends are in units of eight words, so the memory ends at 512
  localparam logic [9:0] MEMORY_END = 10'd512;

  // ---------------------------------------------------------------------------
  // Step counter
  // ---------------------------------------------------------------------------

  // Step i * 8 + j compares new region i with new region j and with the
  // applied region j. A switch of the applied configuration during the scan
  // starts it again, so every finding refers to the configuration that is
  // applied in the cycle of the decision.
  logic       scanning;
  logic [5:0] step;
  logic       clear;
  logic [2:0] i;
  logic [2:0] j;

  assign i     = step[5:3];
  assign j     = step[2:0];
  assign clear = start | (scanning & restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      step     <= '0;
      ready    <= 1'b0;
    end else if (clear) begin
      scanning <= 1'b1;
      step     <= '0;
      ready    <= 1'b0;
    end else if (scanning) begin
      scanning <= step != 6'd63;
      step     <= step + 6'd1;
      ready    <= step == 6'd63;
    end else begin
      ready    <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Regions of the pair
  // ---------------------------------------------------------------------------

  logic                enable_i;
  logic [4:0]          size_i;
  logic [ROW_BITS-1:0] base_i;
  logic [9:0]          end_i;
  logic                enable_j;
  logic [9:0]          end_j;
  logic [9:0]          applied_end_j;

  assign enable_i = new_enable[i];
  assign size_i   = new_size[i];
  assign base_i   = new_base[i];
  assign enable_j = new_enable[j];

  // Region [base, base + 6 * size) in units of eight words
  function automatic logic [9:0] region_end(input logic [ROW_BITS-1:0] base,
                                            input logic [4:0]          size);
    return {1'b0, base} + {3'b000, size, 2'b00} + {4'b0000, size, 1'b0};
  endfunction

  assign end_i         = region_end(base_i, size_i);
  assign end_j         = region_end(new_base[j], new_size[j]);
  assign applied_end_j = region_end(cfg_base[j], cfg_size[j]);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic size_bad;
  logic range_bad;
  logic pair_overlap;
  logic applied_overlap;
  logic other;

  assign other           = i != j;
  assign size_bad        = enable_i & ((size_i == 5'd0) | (size_i > 5'd24));
  assign range_bad       = enable_i & (end_i > MEMORY_END);
  assign pair_overlap    = other & enable_i & enable_j
                         & ({1'b0, base_i} < end_j)
                         & ({1'b0, new_base[j]} < end_i);
  assign applied_overlap = other & enable_i
                         & ({1'b0, base_i} < applied_end_j)
                         & ({1'b0, cfg_base[j]} < end_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_error    <= 1'b0;
      range_error   <= 1'b0;
      overlap_error <= 1'b0;
      busy_hit      <= '0;
    end else if (clear) begin
      size_error    <= 1'b0;
      range_error   <= 1'b0;
      overlap_error <= 1'b0;
      busy_hit      <= '0;
    end else if (scanning) begin
      size_error    <= size_error | size_bad;
      range_error   <= range_error | range_bad;
      overlap_error <= overlap_error | pair_overlap;
      busy_hit[j]   <= busy_hit[j] | applied_overlap;
    end
  end

  // Change of enable, size or base, taken on the diagonal step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changed <= '0;
    end else if (scanning && !other) begin
      changed[i] <= {enable_i, size_i, base_i} != {cfg_enable[j], cfg_size[j], cfg_base[j]};
    end
  end

endmodule
