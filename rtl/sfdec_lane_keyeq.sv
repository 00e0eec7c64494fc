// =============================================================================
// sfdec_lane_keyeq.sv : errors-and-erasures key equation solver
// =============================================================================

module sfdec_lane_keyeq
  import sfdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  clock_enable,
  output logic                  busy,

  // From the syndrome stage
  input  logic                  load,
  output logic                  ready,
  input  logic [9:0][7:0]       syndrome_in,
  input  logic [9:0][7:0]       erasure_in,
  input  logic [3:0]            erasure_count_in,
  input  logic [2:0]            subch_in,
  input  logic [4:0]            stride_in,
  input  logic [ROW_BITS-1:0]   last_row_in,
  input  logic [2:0]            last_slot_in,

  // To the Chien stage
  output logic                  full,
  input  logic                  take,
  output logic [10:0][7:0]      locator,
  output logic [9:0][7:0]       evaluator,
  output logic [9:0][7:0]       erasure,
  output logic [3:0]            erasure_count,
  output logic [4:0]            degree,
  output logic                  bound_ok,
  output logic [2:0]            subch,
  output logic [4:0]            stride,
  output logic [ROW_BITS-1:0]   last_row,
  output logic [2:0]            last_slot
);

  localparam int PARITY = 10;

  typedef enum logic [2:0] {
    IDLE,
    SOLVE,
    PREPARE,
    EVALUATE,
    FULL
  } state_t;

  state_t     state;
  logic [3:0] step;

  assign ready        = (state == IDLE);
  assign full         = (state == FULL);
  assign busy         = (state != IDLE);
  assign clock_enable = load | (state == SOLVE) | (state == PREPARE) | (state == EVALUATE) | (full & take);

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // SOLVE runs ten iterations. The first ones, one per erasure, multiply the
  // locator by (1 + X x) and the rest are Berlekamp-Massey steps. EVALUATE
  // then forms the evaluator as locator times syndromes by Horner's rule, in
  // eleven steps so that the locator register turns once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step  <= '0;
    end else begin
      case (state)
        IDLE: begin
          step <= '0;
          if (load) begin
            state <= SOLVE;
          end
        end
        SOLVE: begin
          step <= step + 4'd1;
          if (step == 4'(PARITY - 1)) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          step  <= '0;
          state <= EVALUATE;
        end
        EVALUATE: begin
          step <= step + 4'd1;
          if (step == 4'(PARITY)) begin
            state <= FULL;
          end
        end
        default: begin
          if (take) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Iteration control
  // ---------------------------------------------------------------------------

  // One array of eleven cells holds both polynomials. In iteration r cells
  // 0 to 9-r carry the discrepancies of locator times syndromes, and cells
  // 10-r to 10 the locator itself (partial) and the shifted auxiliary
  // polynomial (saved). Cell 9-r changes side in iteration r, so its saved
  // value is masked in the product and cleared when it is not reloaded.
  logic [PARITY:0][7:0]   partial;
  logic [PARITY:0][7:0]   saved;
  logic [PARITY-1:0][7:0] syndrome_copy;
  logic [7:0]             scale;
  logic [4:0]             balance;
  logic                   solving;
  logic                   evaluating;
  logic                   erasure_step;
  logic                   berlekamp_step;
  logic                   update;
  logic [7:0]             broadcast;

  assign solving        = (state == SOLVE);
  assign evaluating     = (state == EVALUATE);
  assign erasure_step   = solving & (step < erasure_count);
  assign berlekamp_step = solving & ~erasure_step;
  assign update         = berlekamp_step & (partial[0] != 8'd0) & ~balance[4];

  always_comb begin
    if (evaluating) begin
      broadcast = locator[PARITY];
    end else if (erasure_step) begin
      broadcast = erasure[0];
    end else begin
      broadcast = partial[0];
    end
  end

  // Balance is r + f - 2L, kept signed, so ~balance is -balance - 1
  always_ff @(posedge clk) begin
    if (load) begin
      scale   <= 8'd1;
      balance <= '0;
    end else if (update) begin
      scale   <= partial[0];
      balance <= ~balance;
    end else if (berlekamp_step) begin
      balance <= balance + 5'd1;
    end else if (state == PREPARE) begin
      scale <= 8'd1;
    end
  end

  // 2e + f <= 10 holds exactly when the final balance is not negative
  logic [5:0] twice_degree;

  assign twice_degree = 6'(PARITY) + 6'(erasure_count) - {balance[4], balance};

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      degree   <= 5'(twice_degree >> 1);
      bound_ok <= ~balance[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i <= PARITY; i++) begin : g_cell
    logic       boundary;
    logic [7:0] initial_value;
    logic [7:0] reversed_syndrome;
    logic [7:0] above;
    logic [7:0] scaled;
    logic [7:0] product;
    logic [7:0] partial_next;

    assign boundary = solving & (step == 4'(PARITY - 1 - i));

    // The top cell starts as the locator's constant term
    if (i < PARITY) begin : g_lower
      assign above             = partial[i+1];
      assign initial_value     = syndrome_in[i];
      assign reversed_syndrome = syndrome_copy[PARITY-1-i];
      assign evaluator[i]      = partial[PARITY-1-i];

      always_ff @(posedge clk) begin
        if (load) begin
          syndrome_copy[i] <= syndrome_in[i];
        end
      end
    end else begin : g_top
      assign above             = 8'd0;
      assign initial_value     = 8'd1;
      assign reversed_syndrome = 8'd0;
    end

    sfdec_gf_mul u_scaled (
      .a       (scale),
      .b       (above),
      .product (scaled)
    );

    sfdec_gf_mul u_product (
      .a       (broadcast),
      .b       (saved[i] & {8{~boundary}}),
      .product (product)
    );

    assign partial_next = scaled ^ product;

    always_ff @(posedge clk) begin
      if (load) begin
        partial[i] <= initial_value;
      end else if (solving | evaluating) begin
        partial[i] <= partial_next;
      end else if (state == PREPARE) begin
        partial[i] <= '0;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        saved[i] <= initial_value;
      end else if (erasure_step) begin
        saved[i] <= partial_next;
      end else if (update) begin
        saved[i] <= above;
      end else if (berlekamp_step & boundary) begin
        saved[i] <= '0;
      end else if (state == PREPARE) begin
        saved[i] <= reversed_syndrome;
      end
    end

    always_ff @(posedge clk) begin
      if (state == PREPARE) begin
        locator[i] <= partial[i];
      end else if (evaluating) begin
        locator[i] <= locator[(i + PARITY) % (PARITY + 1)];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Erasure list and job fields
  // ---------------------------------------------------------------------------

  // The list turns once in the ten iterations, so it leaves in load order
  always_ff @(posedge clk) begin
    if (load) begin
      erasure <= erasure_in;
    end else if (solving) begin
      erasure <= {erasure[0], erasure[9:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_count <= '0;
    end else if (load) begin
      erasure_count <= erasure_count_in;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      subch     <= subch_in;
      stride    <= stride_in;
      last_row  <= last_row_in;
      last_slot <= last_slot_in;
    end
  end

endmodule
