// =============================================================================
// sfdec_lane_syndrome.sv : column reads, syndromes and erasure locators
// =============================================================================

module sfdec_lane_syndrome
  import sfdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  clock_enable,
  output logic                  busy,

  // Job
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [2:0]            job_subch,
  input  logic [ROW_BITS-1:0]   job_base,
  input  logic [4:0]            job_size,
  input  logic [2:0]            job_slot,
  input  logic [4:0]            job_column,

  // Column reads
  output logic                  read_want,
  output logic [ADDR_BITS-1:0]  read_addr,
  input  logic                  read_take,
  input  logic                  word_valid,
  input  logic [WORD_BITS-1:0]  word_data,

  // Result to the key equation stage
  output logic                  full,
  input  logic                  take,
  output logic [9:0][7:0]       syndrome,
  output logic [9:0][7:0]       erasure,
  output logic [3:0]            erasure_count,
  output logic [2:0]            subch,
  output logic [4:0]            stride,
  output logic [ROW_BITS-1:0]   last_row,
  output logic [2:0]            last_slot
);

  // Horner constants alpha^(3i), alpha^(2i) and alpha^i
  localparam logic [7:0] ALPHA_3I [10] = '{8'h01, 8'h08, 8'h40, 8'h3a, 8'hcd,
                                           8'h26, 8'h2d, 8'h75, 8'h8f, 8'h0c};
  localparam logic [7:0] ALPHA_2I [10] = '{8'h01, 8'h04, 8'h10, 8'h40, 8'h1d,
                                           8'h74, 8'hcd, 8'h13, 8'h4c, 8'h2d};
  localparam logic [7:0] ALPHA_I  [10] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10,
                                           8'h20, 8'h40, 8'h80, 8'h1d, 8'h3a};

  // Locator steps: byte 0 sits at alpha^119, each byte one power lower
  localparam logic [7:0] LOCATOR_FIRST = 8'h93;
  localparam logic [7:0] ALPHA_MINUS_1 = 8'h8e;
  localparam logic [7:0] ALPHA_MINUS_2 = 8'h47;
  localparam logic [7:0] ALPHA_MINUS_3 = 8'had;

  localparam int WORDS = 40;
  localparam int MAX_ERASURES = 10;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    READ,
    FULL
  } state_t;

  state_t state;

  assign job_ready    = (state == IDLE);
  assign full         = (state == FULL);
  assign busy         = (state != IDLE);
  assign clock_enable = (state == SETUP) | (state == READ) | (job_ready & job_valid) | (full & take);

  // ---------------------------------------------------------------------------
  // Column walk
  // ---------------------------------------------------------------------------

  logic [ROW_BITS-1:0] row_base;
  logic [ROW_BITS-1:0] row;
  logic [2:0]          slot;
  logic [2:0]          first_slot;
  logic [2:0]          offset;
  logic [5:0]          issued;
  logic [5:0]          folded;
  logic                last_word;

  assign read_want = (state == READ) & (issued != 6'(WORDS));
  assign read_addr = {row, offset};
  assign last_row  = row;
  assign last_slot = slot;
  assign last_word = (folded == 6'(WORDS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      issued <= '0;
      folded <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          issued <= '0;
          folded <= '0;
          if (slot == first_slot) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_take) begin
            issued <= issued + 6'd1;
          end
          if (word_valid) begin
            folded <= folded + 6'd1;
          end
          if (word_valid & last_word) begin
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

  // The walk stays on the last word, so its row and slot are handed on
  always_ff @(posedge clk) begin
    if (job_ready & job_valid) begin
      subch      <= job_subch;
      stride     <= job_size;
      first_slot <= job_slot;
      row_base   <= job_base + ROW_BITS'(job_column);
      row        <= job_base + ROW_BITS'(job_column);
      slot       <= '0;
      offset     <= '0;
    end else if ((state == SETUP) & (slot != first_slot)) begin
      slot <= slot + 3'd1;
      row  <= row + ROW_BITS'(stride);
    end else if (read_take & (issued != 6'(WORDS - 1))) begin
      offset <= offset + 3'd1;
      if (offset == 3'd7) begin
        if (slot == 3'd5) begin
          slot <= '0;
          row  <= row_base;
        end else begin
          slot <= slot + 3'd1;
          row  <= row + ROW_BITS'(stride);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Word fold
  // ---------------------------------------------------------------------------

  // Erased bytes enter as zero, so the decoded value at an erasure is the
  // corrected byte itself and the write-back needs no read there.
  logic       first_word;
  logic [2:0] erased;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic [7:0] byte2;

  assign first_word = (folded == 6'd0);
  assign erased     = {word_data[26], word_data[17], word_data[8]};
  assign byte0      = word_data[7:0] & {8{~erased[0]}};
  assign byte1      = word_data[16:9] & {8{~erased[1]}};
  assign byte2      = word_data[25:18] & {8{~erased[2]}};

  for (genvar i = 0; i < 10; i++) begin : g_syndrome
    logic [7:0] scaled;
    logic [7:0] term0;
    logic [7:0] term1;

    sfdec_gf_mul u_scale (
      .a       (syndrome[i]),
      .b       (ALPHA_3I[i]),
      .product (scaled)
    );

    sfdec_gf_mul u_term0 (
      .a       (byte0),
      .b       (ALPHA_2I[i]),
      .product (term0)
    );

    sfdec_gf_mul u_term1 (
      .a       (byte1),
      .b       (ALPHA_I[i]),
      .product (term1)
    );

    always_ff @(posedge clk) begin
      if (word_valid) begin
        syndrome[i] <= (scaled & {8{~first_word}}) ^ term0 ^ term1 ^ byte2;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Erasure locators
  // ---------------------------------------------------------------------------

  logic [7:0] locator0;
  logic [7:0] locator1;
  logic [7:0] locator2;
  logic [7:0] locator_next;

  sfdec_gf_mul u_locator1 (
    .a       (locator0),
    .b       (ALPHA_MINUS_1),
    .product (locator1)
  );

  sfdec_gf_mul u_locator2 (
    .a       (locator0),
    .b       (ALPHA_MINUS_2),
    .product (locator2)
  );

  sfdec_gf_mul u_locator_next (
    .a       (locator0),
    .b       (ALPHA_MINUS_3),
    .product (locator_next)
  );

  always_ff @(posedge clk) begin
    if (job_ready & job_valid) begin
      locator0 <= LOCATOR_FIRST;
    end else if (word_valid) begin
      locator0 <= locator_next;
    end
  end

  // New locators are shifted in at the bottom of the list
  logic [1:0] new_count;
  logic [7:0] newest;
  logic [7:0] second;
  logic [4:0] count_sum;

  assign new_count = 2'(erased[0]) + 2'(erased[1]) + 2'(erased[2]);
  assign newest    = erased[2] ? locator2 : (erased[1] ? locator1 : locator0);
  assign second    = (erased[2] & erased[1]) ? locator1 : locator0;
  assign count_sum = (first_word ? 5'd0 : 5'(erasure_count)) + 5'(new_count);

  always_ff @(posedge clk) begin
    if (word_valid) begin
      case (new_count)
        2'd1: begin
          erasure <= {erasure[8:0], newest};
        end
        2'd2: begin
          erasure <= {erasure[7:0], second, newest};
        end
        2'd3: begin
          erasure <= {erasure[6:0], locator0, locator1, locator2};
        end
        default: begin
        end
      endcase
    end
  end

  // A count of 11 stands for more than ten erasures
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erasure_count <= '0;
    end else if (word_valid) begin
      if (count_sum > 5'(MAX_ERASURES)) begin
        erasure_count <= 4'(MAX_ERASURES + 1);
      end else begin
        erasure_count <= count_sum[3:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    word_valid |-> state == READ)
    else $error("returned word outside a column read");

  /* verilator lint_on SYNCASYNCNET */

endmodule
