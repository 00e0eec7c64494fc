// =============================================================================
// sfdec_lane_chien.sv : Chien search, Forney values and correction buffer
// =============================================================================

module sfdec_lane_chien
  import sfdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        clock_enable,
  output logic                        busy,

  // From the key equation stage
  input  logic                        load,
  output logic                        ready,
  input  logic [10:0][7:0]            locator_in,
  input  logic [9:0][7:0]             evaluator_in,
  input  logic [9:0][7:0]             erasure_in,
  input  logic [3:0]                  erasure_count_in,
  input  logic [4:0]                  degree_in,
  input  logic                        bound_ok_in,
  input  logic [2:0]                  subch_in,
  input  logic [4:0]                  stride_in,
  input  logic [ROW_BITS-1:0]         last_row_in,
  input  logic [2:0]                  last_slot_in,

  // To the write-back stage
  output logic                        full,
  input  logic                        take,
  output logic [9:0][ADDR_BITS-1:0]   fix_addr,
  output logic [9:0][1:0]             fix_lane,
  output logic [9:0][7:0]             fix_value,
  output logic [9:0]                  fix_erasure,
  output logic [3:0]                  fix_count,
  output logic [2:0]                  subch,
  output logic                        corrected,
  output logic                        uncorrectable
);

  // Position k is searched at alpha^(k-119), from k = 119 down to 0, so
  // coefficient j steps by alpha^-j and the erasure locator by alpha.
  localparam logic [7:0] ALPHA_MINUS_J [11] = '{8'h01, 8'h8e, 8'h47, 8'had, 8'hd8, 8'h6c,
                                                8'h36, 8'h1b, 8'h83, 8'hcf, 8'he9};

  localparam int POSITIONS    = 120;
  localparam int MAX_ERASURES = 10;

  typedef enum logic [1:0] {
    IDLE,
    SEARCH,
    DRAIN,
    FULL
  } state_t;

  state_t     state;
  logic [6:0] position;
  logic       drain_last;
  logic       searching;

  assign searching    = (state == SEARCH);
  assign full         = (state == FULL);
  assign busy         = (state != IDLE);
  assign ready        = (state == IDLE) | (full & take);
  assign clock_enable = load | searching | (state == DRAIN) | (full & take);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      position   <= '0;
      drain_last <= 1'b0;
    end else begin
      case (state)
        SEARCH: begin
          position   <= position + 7'd1;
          drain_last <= 1'b0;
          if (position == 7'(POSITIONS - 1)) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_last <= 1'b1;
          if (drain_last) begin
            state <= FULL;
          end
        end
        default: begin
          position <= '0;
          if (load) begin
            state <= SEARCH;
          end else if (take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Polynomial evaluation
  // ---------------------------------------------------------------------------

  logic [10:0][7:0] locator_term;
  logic [9:0][7:0]  evaluator_term;
  logic [7:0]       locator_even;
  logic [7:0]       locator_odd;
  logic [7:0]       evaluator_sum;
  logic             root;

  for (genvar j = 0; j <= 10; j++) begin : g_locator
    logic [7:0] stepped;

    sfdec_gf_mul u_step (
      .a       (locator_term[j]),
      .b       (ALPHA_MINUS_J[j]),
      .product (stepped)
    );

    always_ff @(posedge clk) begin
      if (load) begin
        locator_term[j] <= locator_in[j];
      end else if (searching) begin
        locator_term[j] <= stepped;
      end
    end
  end

  for (genvar d = 0; d < 10; d++) begin : g_evaluator
    logic [7:0] stepped;

    sfdec_gf_mul u_step (
      .a       (evaluator_term[d]),
      .b       (ALPHA_MINUS_J[d]),
      .product (stepped)
    );

    always_ff @(posedge clk) begin
      if (load) begin
        evaluator_term[d] <= evaluator_in[d];
      end else if (searching) begin
        evaluator_term[d] <= stepped;
      end
    end
  end

  always_comb begin
    locator_even  = '0;
    locator_odd   = '0;
    evaluator_sum = '0;
    for (int j = 0; j <= 10; j += 2) begin
      locator_even = locator_even ^ locator_term[j];
    end
    for (int j = 1; j <= 10; j += 2) begin
      locator_odd = locator_odd ^ locator_term[j];
    end
    for (int d = 0; d < 10; d++) begin
      evaluator_sum = evaluator_sum ^ evaluator_term[d];
    end
  end

  assign root = searching & (locator_even == locator_odd);

  // ---------------------------------------------------------------------------
  // Position walk and erasure match
  // ---------------------------------------------------------------------------

  logic [9:0][7:0]     erasure;
  logic [3:0]          erasure_count;
  logic [7:0]          erasure_locator;
  logic [9:0]          erasure_match;
  logic                erasure_hit;
  logic [4:0]          stride;
  logic [6:0]          five_stride;
  logic [ROW_BITS-1:0] row;
  logic [2:0]          slot;
  logic [2:0]          offset;
  logic [1:0]          lane;

  always_ff @(posedge clk) begin
    if (load) begin
      erasure         <= erasure_in;
      erasure_locator <= 8'h01;
    end else if (searching) begin
      erasure_locator <= {erasure_locator[6:0], 1'b0} ^ ({8{erasure_locator[7]}} & 8'h1d);
    end
  end

  for (genvar i = 0; i < 10; i++) begin : g_match
    assign erasure_match[i] = (erasure_count > 4'(i)) & (erasure[i] == erasure_locator);
  end

  assign erasure_hit = |erasure_match;

  // The walk runs backwards from the last byte of the column
  always_ff @(posedge clk) begin
    if (load) begin
      stride      <= stride_in;
      five_stride <= {stride_in, 2'b00} + 7'(stride_in);
      row         <= last_row_in;
      slot        <= last_slot_in;
      offset      <= 3'd7;
      lane        <= 2'd2;
    end else if (searching) begin
      if (lane != 2'd0) begin
        lane <= lane - 2'd1;
      end else begin
        lane   <= 2'd2;
        offset <= offset - 3'd1;
        if (offset == 3'd0) begin
          if (slot == 3'd0) begin
            slot <= 3'd5;
            row  <= row + ROW_BITS'(five_stride);
          end else begin
            slot <= slot - 3'd1;
            row  <= row - ROW_BITS'(stride);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Forney pipeline
  // ---------------------------------------------------------------------------

  logic                 found_valid;
  logic [7:0]           found_odd;
  logic [7:0]           found_evaluator;
  logic [ADDR_BITS-1:0] found_addr;
  logic [1:0]           found_lane;
  logic                 found_erasure;

  logic                 inverted_valid;
  logic [7:0]           inverted_odd;
  logic [7:0]           inverted_evaluator;
  logic [ADDR_BITS-1:0] inverted_addr;
  logic [1:0]           inverted_lane;
  logic                 inverted_erasure;
  logic [7:0]           odd_inverse;
  logic [7:0]           error_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid    <= 1'b0;
      inverted_valid <= 1'b0;
    end else begin
      found_valid    <= root;
      inverted_valid <= found_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (searching) begin
      found_odd       <= locator_odd;
      found_evaluator <= evaluator_sum;
      found_addr      <= {row, offset};
      found_lane      <= lane;
      found_erasure   <= erasure_hit;
    end
  end

  sfdec_lane_inverse u_inverse (
    .value   (found_odd),
    .inverse (odd_inverse)
  );

  always_ff @(posedge clk) begin
    if (found_valid) begin
      inverted_odd       <= odd_inverse;
      inverted_evaluator <= found_evaluator;
      inverted_addr      <= found_addr;
      inverted_lane      <= found_lane;
      inverted_erasure   <= found_erasure;
    end
  end

  sfdec_gf_mul u_forney (
    .a       (inverted_evaluator),
    .b       (inverted_odd),
    .product (error_value)
  );

  // ---------------------------------------------------------------------------
  // Correction buffer
  // ---------------------------------------------------------------------------

  logic [3:0] root_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
    end else if (load) begin
      root_count <= '0;
    end else if (inverted_valid) begin
      root_count <= root_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (inverted_valid) begin
      fix_addr    <= {fix_addr[8:0], inverted_addr};
      fix_lane    <= {fix_lane[8:0], inverted_lane};
      fix_value   <= {fix_value[8:0], error_value};
      fix_erasure <= {fix_erasure[8:0], inverted_erasure};
    end
  end

  // ---------------------------------------------------------------------------
  // Decision and job fields
  // ---------------------------------------------------------------------------

  logic [4:0] degree;
  logic       bound_ok;
  logic       correctable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_count <= '0;
      degree        <= '0;
      bound_ok      <= 1'b0;
    end else if (load) begin
      erasure_count <= erasure_count_in;
      degree        <= degree_in;
      bound_ok      <= bound_ok_in;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      subch <= subch_in;
    end
  end

  assign correctable   = (erasure_count <= 4'(MAX_ERASURES)) & bound_ok & (5'(root_count) == degree);
  assign fix_count     = correctable ? root_count : 4'd0;
  assign corrected     = correctable & (root_count != 4'd0);
  assign uncorrectable = ~correctable;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    inverted_valid |-> root_count < 4'(MAX_ERASURES))
    else $error("more than ten roots");

  /* verilator lint_on SYNCASYNCNET */

endmodule
