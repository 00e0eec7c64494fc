// =============================================================================
// sfdec_lane.sv : RS(120,110) decoder lane
// =============================================================================

module sfdec_lane
  import sfdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Job from the scheduler
  input  logic                  job_valid,
  output logic                  job_ready,
  input  logic [2:0]            job_subch,
  input  logic [ROW_BITS-1:0]   job_base,
  input  logic [4:0]            job_size,
  input  logic [2:0]            job_slot,
  input  logic [4:0]            job_column,

  // Bank request port
  output logic                  req_valid,
  output logic                  req_write,
  output logic [ADDR_BITS-1:0]  req_addr,
  output logic [1:0]            req_lane,
  output logic [8:0]            req_wdata,
  input  logic                  req_grant,
  input  logic                  rsp_valid,
  input  logic [WORD_BITS-1:0]  rsp_data,

  // Codeword done
  output logic                  done_valid,
  output logic [2:0]            done_subch,
  output logic                  done_corrected,
  output logic                  done_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;
  logic in_reset;
  logic syndrome_busy;
  logic keyeq_busy;
  logic chien_busy;
  logic writeback_busy;

  assign in_reset = ~rst_n;

  // Every lane register is behind this gate. A lane's requests and the
  // returned words all fall within a busy stage, so no term watches the port.
  assign unit_enable = in_reset        // reset asserted
                     | job_valid       // wake on a job offer
                     | syndrome_busy   // busy in stage A
                     | keyeq_busy      // busy in stage B
                     | chien_busy      // busy in stage C
                     | writeback_busy  // busy in stage D
                     | done_valid;     // busy with the done report

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Stage clocks
  // ---------------------------------------------------------------------------

  logic syndrome_clk;
  logic keyeq_clk;
  logic chien_clk;
  logic writeback_clk;
  logic syndrome_enable;
  logic keyeq_enable;
  logic chien_enable;
  logic writeback_enable;

  // The stage clocks also run while reset is asserted. A simulation that
  // starts with reset already low gives no reset edge, and a stopped clock
  // would then keep the start state of a stage past reset.
  sfdec_clkgate u_syndrome_clkgate (
    .clk     (unit_clk),
    .enable  (syndrome_enable | in_reset),
    .scan_en (scan_en),
    .gclk    (syndrome_clk)
  );

  sfdec_clkgate u_keyeq_clkgate (
    .clk     (unit_clk),
    .enable  (keyeq_enable | in_reset),
    .scan_en (scan_en),
    .gclk    (keyeq_clk)
  );

  sfdec_clkgate u_chien_clkgate (
    .clk     (unit_clk),
    .enable  (chien_enable | in_reset),
    .scan_en (scan_en),
    .gclk    (chien_clk)
  );

  sfdec_clkgate u_writeback_clkgate (
    .clk     (unit_clk),
    .enable  (writeback_enable | in_reset),
    .scan_en (scan_en),
    .gclk    (writeback_clk)
  );

  // ---------------------------------------------------------------------------
  // Lane port
  // ---------------------------------------------------------------------------

  logic                  read_want;
  logic [ADDR_BITS-1:0]  read_addr;
  logic                  read_take;
  logic                  fix_want;
  logic                  fix_write;
  logic [ADDR_BITS-1:0]  fix_addr;
  logic [1:0]            fix_lane;
  logic [8:0]            fix_wdata;
  logic                  fix_take;
  logic                  fix_granted;
  logic                  word_valid_read;
  logic                  word_valid_fix;
  logic [WORD_BITS-1:0]  word_data;

  sfdec_lane_port u_port (
    .clk             (unit_clk),
    .rst_n           (rst_n),
    .read_want       (read_want),
    .read_addr       (read_addr),
    .read_take       (read_take),
    .fix_want        (fix_want),
    .fix_write       (fix_write),
    .fix_addr        (fix_addr),
    .fix_lane        (fix_lane),
    .fix_wdata       (fix_wdata),
    .fix_take        (fix_take),
    .fix_granted     (fix_granted),
    .word_valid_read (word_valid_read),
    .word_valid_fix  (word_valid_fix),
    .word_data       (word_data),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_lane        (req_lane),
    .req_wdata       (req_wdata),
    .req_grant       (req_grant),
    .rsp_valid       (rsp_valid),
    .rsp_data        (rsp_data)
  );

  // ---------------------------------------------------------------------------
  // Stage A: syndromes
  // ---------------------------------------------------------------------------

  logic                  syndrome_full;
  logic                  syndrome_move;
  logic [9:0][7:0]       syndrome;
  logic [9:0][7:0]       syndrome_erasure;
  logic [3:0]            syndrome_erasure_count;
  logic [2:0]            syndrome_subch;
  logic [4:0]            syndrome_stride;
  logic [ROW_BITS-1:0]   syndrome_last_row;
  logic [2:0]            syndrome_last_slot;

  sfdec_lane_syndrome u_syndrome (
    .clk           (syndrome_clk),
    .rst_n         (rst_n),
    .clock_enable  (syndrome_enable),
    .busy          (syndrome_busy),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_subch     (job_subch),
    .job_base      (job_base),
    .job_size      (job_size),
    .job_slot      (job_slot),
    .job_column    (job_column),
    .read_want     (read_want),
    .read_addr     (read_addr),
    .read_take     (read_take),
    .word_valid    (word_valid_read),
    .word_data     (word_data),
    .full          (syndrome_full),
    .take          (syndrome_move),
    .syndrome      (syndrome),
    .erasure       (syndrome_erasure),
    .erasure_count (syndrome_erasure_count),
    .subch         (syndrome_subch),
    .stride        (syndrome_stride),
    .last_row      (syndrome_last_row),
    .last_slot     (syndrome_last_slot)
  );

  // ---------------------------------------------------------------------------
  // Stage B: key equation
  // ---------------------------------------------------------------------------

  logic                  keyeq_ready;
  logic                  keyeq_full;
  logic                  keyeq_move;
  logic [10:0][7:0]      keyeq_locator;
  logic [9:0][7:0]       keyeq_evaluator;
  logic [9:0][7:0]       keyeq_erasure;
  logic [3:0]            keyeq_erasure_count;
  logic [4:0]            keyeq_degree;
  logic                  keyeq_bound_ok;
  logic [2:0]            keyeq_subch;
  logic [4:0]            keyeq_stride;
  logic [ROW_BITS-1:0]   keyeq_last_row;
  logic [2:0]            keyeq_last_slot;

  assign syndrome_move = syndrome_full & keyeq_ready;

  sfdec_lane_keyeq u_keyeq (
    .clk              (keyeq_clk),
    .rst_n            (rst_n),
    .clock_enable     (keyeq_enable),
    .busy             (keyeq_busy),
    .load             (syndrome_move),
    .ready            (keyeq_ready),
    .syndrome_in      (syndrome),
    .erasure_in       (syndrome_erasure),
    .erasure_count_in (syndrome_erasure_count),
    .subch_in         (syndrome_subch),
    .stride_in        (syndrome_stride),
    .last_row_in      (syndrome_last_row),
    .last_slot_in     (syndrome_last_slot),
    .full             (keyeq_full),
    .take             (keyeq_move),
    .locator          (keyeq_locator),
    .evaluator        (keyeq_evaluator),
    .erasure          (keyeq_erasure),
    .erasure_count    (keyeq_erasure_count),
    .degree           (keyeq_degree),
    .bound_ok         (keyeq_bound_ok),
    .subch            (keyeq_subch),
    .stride           (keyeq_stride),
    .last_row         (keyeq_last_row),
    .last_slot        (keyeq_last_slot)
  );

  // ---------------------------------------------------------------------------
  // Stage C: Chien search and Forney
  // ---------------------------------------------------------------------------

  logic                       chien_ready;
  logic                       chien_full;
  logic                       chien_move;
  logic [9:0][ADDR_BITS-1:0]  chien_fix_addr;
  logic [9:0][1:0]            chien_fix_lane;
  logic [9:0][7:0]            chien_fix_value;
  logic [9:0]                 chien_fix_erasure;
  logic [3:0]                 chien_fix_count;
  logic [2:0]                 chien_subch;
  logic                       chien_corrected;
  logic                       chien_uncorrectable;

  assign keyeq_move = keyeq_full & chien_ready;

  sfdec_lane_chien u_chien (
    .clk              (chien_clk),
    .rst_n            (rst_n),
    .clock_enable     (chien_enable),
    .busy             (chien_busy),
    .load             (keyeq_move),
    .ready            (chien_ready),
    .locator_in       (keyeq_locator),
    .evaluator_in     (keyeq_evaluator),
    .erasure_in       (keyeq_erasure),
    .erasure_count_in (keyeq_erasure_count),
    .degree_in        (keyeq_degree),
    .bound_ok_in      (keyeq_bound_ok),
    .subch_in         (keyeq_subch),
    .stride_in        (keyeq_stride),
    .last_row_in      (keyeq_last_row),
    .last_slot_in     (keyeq_last_slot),
    .full             (chien_full),
    .take             (chien_move),
    .fix_addr         (chien_fix_addr),
    .fix_lane         (chien_fix_lane),
    .fix_value        (chien_fix_value),
    .fix_erasure      (chien_fix_erasure),
    .fix_count        (chien_fix_count),
    .subch            (chien_subch),
    .corrected        (chien_corrected),
    .uncorrectable    (chien_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Stage D: write-back
  // ---------------------------------------------------------------------------

  logic writeback_ready;

  assign chien_move = chien_full & writeback_ready;

  sfdec_lane_writeback u_writeback (
    .clk                (writeback_clk),
    .rst_n              (rst_n),
    .clock_enable       (writeback_enable),
    .busy               (writeback_busy),
    .load               (chien_move),
    .ready              (writeback_ready),
    .fix_addr_in        (chien_fix_addr),
    .fix_lane_in        (chien_fix_lane),
    .fix_value_in       (chien_fix_value),
    .fix_erasure_in     (chien_fix_erasure),
    .fix_count_in       (chien_fix_count),
    .subch_in           (chien_subch),
    .corrected_in       (chien_corrected),
    .uncorrectable_in   (chien_uncorrectable),
    .fix_want           (fix_want),
    .fix_write          (fix_write),
    .fix_addr           (fix_addr),
    .fix_lane           (fix_lane),
    .fix_wdata          (fix_wdata),
    .fix_take           (fix_take),
    .fix_granted        (fix_granted),
    .word_valid         (word_valid_fix),
    .word_data          (word_data),
    .done_valid         (done_valid),
    .done_subch         (done_subch),
    .done_corrected     (done_corrected),
    .done_uncorrectable (done_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    ~unit_enable |-> ~req_grant & ~rsp_valid)
    else $error("grant or returned word while the lane clock is stopped");

  /* verilator lint_on SYNCASYNCNET */

endmodule
