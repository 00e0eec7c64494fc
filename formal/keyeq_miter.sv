// =============================================================================
// keyeq_miter.sv : key equation stage against a mutant, behind clock gates
// =============================================================================

module keyeq_miter (
  input  logic             clk,
  input  logic             rst_n,

  // Syndrome and Chien stages left free
  input  logic             syndrome_full,
  input  logic             chien_ready,
  input  logic [9:0][7:0]  syndrome_in,
  input  logic [9:0][7:0]  erasure_in,
  input  logic [3:0]       erasure_count_in,
  input  logic [2:0]       subch_in,
  input  logic [4:0]       stride_in,
  input  logic [8:0]       last_row_in,
  input  logic [2:0]       last_slot_in
);

  // ---------------------------------------------------------------------------
  // Original stage
  // ---------------------------------------------------------------------------

  logic              original_clk;
  logic              original_enable;
  logic              original_ready;
  logic              original_full;
  logic [10:0][7:0]  original_locator;
  logic [9:0][7:0]   original_evaluator;
  logic [9:0][7:0]   original_erasure;
  logic [3:0]        original_erasure_count;
  logic [4:0]        original_degree;
  logic              original_bound_ok;
  logic [2:0]        original_subch;
  logic [4:0]        original_stride;
  logic [8:0]        original_last_row;
  logic [2:0]        original_last_slot;

  // Wired as in the lane: a clock gate opened by the stage's enable or by
  // reset, a load only while ready and a take only while full. scan_en is
  // low as in func.
  sfdec_clkgate u_original_clkgate (
    .clk     (clk),
    .enable  (original_enable | ~rst_n),
    .scan_en (1'b0),
    .gclk    (original_clk)
  );

  sfdec_lane_keyeq u_original (
    .clk              (original_clk),
    .rst_n            (rst_n),
    .clock_enable     (original_enable),
    .load             (syndrome_full & original_ready),
    .ready            (original_ready),
    .syndrome_in      (syndrome_in),
    .erasure_in       (erasure_in),
    .erasure_count_in (erasure_count_in),
    .subch_in         (subch_in),
    .stride_in        (stride_in),
    .last_row_in      (last_row_in),
    .last_slot_in     (last_slot_in),
    .full             (original_full),
    .take             (original_full & chien_ready),
    .locator          (original_locator),
    .evaluator        (original_evaluator),
    .erasure          (original_erasure),
    .erasure_count    (original_erasure_count),
    .degree           (original_degree),
    .bound_ok         (original_bound_ok),
    .subch            (original_subch),
    .stride           (original_stride),
    .last_row         (original_last_row),
    .last_slot        (original_last_slot)
  );

  // ---------------------------------------------------------------------------
  // Mutant stage
  // ---------------------------------------------------------------------------

  logic              mutant_clk;
  logic              mutant_enable;
  logic              mutant_ready;
  logic              mutant_full;
  logic [10:0][7:0]  mutant_locator;
  logic [9:0][7:0]   mutant_evaluator;
  logic [9:0][7:0]   mutant_erasure;
  logic [3:0]        mutant_erasure_count;
  logic [4:0]        mutant_degree;
  logic              mutant_bound_ok;
  logic [2:0]        mutant_subch;
  logic [4:0]        mutant_stride;
  logic [8:0]        mutant_last_row;
  logic [2:0]        mutant_last_slot;

  sfdec_clkgate u_mutant_clkgate (
    .clk     (clk),
    .enable  (mutant_enable | ~rst_n),
    .scan_en (1'b0),
    .gclk    (mutant_clk)
  );

  sfdec_lane_keyeq_mutant u_mutant (
    .clk              (mutant_clk),
    .rst_n            (rst_n),
    .clock_enable     (mutant_enable),
    .load             (syndrome_full & mutant_ready),
    .ready            (mutant_ready),
    .syndrome_in      (syndrome_in),
    .erasure_in       (erasure_in),
    .erasure_count_in (erasure_count_in),
    .subch_in         (subch_in),
    .stride_in        (stride_in),
    .last_row_in      (last_row_in),
    .last_slot_in     (last_slot_in),
    .full             (mutant_full),
    .take             (mutant_full & chien_ready),
    .locator          (mutant_locator),
    .evaluator        (mutant_evaluator),
    .erasure          (mutant_erasure),
    .erasure_count    (mutant_erasure_count),
    .degree           (mutant_degree),
    .bound_ok         (mutant_bound_ok),
    .subch            (mutant_subch),
    .stride           (mutant_stride),
    .last_row         (mutant_last_row),
    .last_slot        (mutant_last_slot)
  );

  // ---------------------------------------------------------------------------
  // Outputs equal where the lane uses them
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (mutant_enable        == original_enable);
    assert (mutant_ready         == original_ready);
    assert (mutant_full          == original_full);
    assert (mutant_locator       == original_locator);
    assert (mutant_evaluator     == original_evaluator);
    assert (mutant_erasure       == original_erasure);
    assert (mutant_erasure_count == original_erasure_count);
    assert (mutant_degree        == original_degree);
    assert (mutant_subch         == original_subch);
    assert (mutant_stride        == original_stride);
    assert (mutant_last_row      == original_last_row);
    assert (mutant_last_slot     == original_last_slot);

    // The Chien stage loads bound_ok only with a take, so it is compared
    // while the stage is full
    if (original_full) begin
      assert (mutant_bound_ok == original_bound_ok);
    end
  end

endmodule
