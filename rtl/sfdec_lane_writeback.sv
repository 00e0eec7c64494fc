// =============================================================================
// sfdec_lane_writeback.sv : correction write-back and done report
// =============================================================================

module sfdec_lane_writeback
  import sfdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  output logic                        clock_enable,
  output logic                        busy,

  // From the Chien stage
  input  logic                        load,
  output logic                        ready,
  input  logic [9:0][ADDR_BITS-1:0]   fix_addr_in,
  input  logic [9:0][1:0]             fix_lane_in,
  input  logic [9:0][7:0]             fix_value_in,
  input  logic [9:0]                  fix_erasure_in,
  input  logic [3:0]                  fix_count_in,
  input  logic [2:0]                  subch_in,
  input  logic                        corrected_in,
  input  logic                        uncorrectable_in,

  // Lane port
  output logic                        fix_want,
  output logic                        fix_write,
  output logic [ADDR_BITS-1:0]        fix_addr,
  output logic [1:0]                  fix_lane,
  output logic [8:0]                  fix_wdata,
  input  logic                        fix_take,
  input  logic                        fix_granted,
  input  logic                        word_valid,
  input  logic [WORD_BITS-1:0]        word_data,

  // Codeword done
  output logic                        done_valid,
  output logic [2:0]                  done_subch,
  output logic                        done_corrected,
  output logic                        done_uncorrectable
);

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    FETCH,
    LAST
  } state_t;

  state_t state;

  assign ready        = (state == IDLE);
  assign busy         = (state != IDLE);
  assign clock_enable = load | ~ready | done_valid;

  // ---------------------------------------------------------------------------
  // Correction list
  // ---------------------------------------------------------------------------

  // An erasure entry holds the corrected byte. An error entry holds the error
  // value until the received word has been read back and added to it.
  logic [9:0][ADDR_BITS-1:0] entry_addr;
  logic [9:0][1:0]           entry_lane;
  logic [9:0][7:0]           entry_value;
  logic [9:0]                entry_ready;
  logic [3:0]                entry_count;
  logic                      pop;
  logic                      fetched;
  logic [7:0]                received;
  logic                      received_erased;

  assign fix_want  = (state == ISSUE);
  assign fix_write = entry_ready[0];
  assign fix_addr  = entry_addr[0];
  assign fix_lane  = entry_lane[0];
  assign fix_wdata = {1'b0, entry_value[0]};
  assign pop       = fix_take & entry_ready[0];
  assign fetched   = (state == FETCH) & word_valid;

  always_comb begin
    case (entry_lane[0])
      2'd0:    received = word_data[7:0];
      2'd1:    received = word_data[16:9];
      default: received = word_data[25:18];
    endcase
  end

  always_comb begin
    case (entry_lane[0])
      2'd0:    received_erased = word_data[8];
      2'd1:    received_erased = word_data[17];
      default: received_erased = word_data[26];
    endcase
  end

  always_ff @(posedge clk) begin
    if (load) begin
      entry_addr  <= fix_addr_in;
      entry_lane  <= fix_lane_in;
      entry_value <= fix_value_in;
      entry_ready <= fix_erasure_in;
    end else if (pop) begin
      entry_addr  <= {entry_addr[9], entry_addr[9:1]};
      entry_lane  <= {entry_lane[9], entry_lane[9:1]};
      entry_value <= {entry_value[9], entry_value[9:1]};
      entry_ready <= {entry_ready[9], entry_ready[9:1]};
    end else if (fetched) begin
      entry_value[0] <= entry_value[0] ^ received;
      entry_ready[0] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      entry_count <= '0;
      done_valid  <= 1'b0;
    end else begin
      done_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (load) begin
            entry_count <= fix_count_in;
            if (fix_count_in == 4'd0) begin
              done_valid <= 1'b1;
            end else begin
              state <= ISSUE;
            end
          end
        end
        ISSUE: begin
          if (pop) begin
            entry_count <= entry_count - 4'd1;
            if (entry_count == 4'd1) begin
              state <= LAST;
            end
          end else if (fix_take) begin
            state <= FETCH;
          end
        end
        FETCH: begin
          if (word_valid) begin
            state <= ISSUE;
          end
        end
        default: begin
          if (fix_granted) begin
            done_valid <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_subch         <= '0;
      done_corrected     <= 1'b0;
      done_uncorrectable <= 1'b0;
    end else if (load) begin
      done_subch         <= subch_in;
      done_corrected     <= corrected_in;
      done_uncorrectable <= uncorrectable_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  // Erased bytes are corrected from the erasure list and never read back
  assert property (@(posedge clk) disable iff (!rst_n)
    fetched |-> ~received_erased)
    else $error("read-back of an erased byte");

  /* verilator lint_on SYNCASYNCNET */

endmodule
