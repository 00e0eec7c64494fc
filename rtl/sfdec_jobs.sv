// =============================================================================
// sfdec_jobs.sv : superframe queue, codeword dispatch and ownership
// =============================================================================

module sfdec_jobs
  import sfdec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Configuration
  input  logic [SUBCHANNELS-1:0][4:0]           cfg_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0]  cfg_base,
  input  logic [SUBCHANNELS-1:0]                cfg_restart,

  // Search
  input  logic                                  sf_start_valid,
  output logic                                  sf_start_ready,
  input  logic [2:0]                            sf_start_subch,
  input  logic [2:0]                            sf_start_slot,
  output logic                                  chk_valid,
  input  logic                                  chk_ready,
  output logic [2:0]                            chk_subch,
  output logic [2:0]                            chk_slot,
  input  logic                                  chk_done,

  // Lanes
  output logic [LANES-1:0]                      job_valid,
  input  logic [LANES-1:0]                      job_ready,
  output logic [LANES-1:0][2:0]                 job_subch,
  output logic [LANES-1:0][ROW_BITS-1:0]        job_base,
  output logic [LANES-1:0][4:0]                 job_size,
  output logic [LANES-1:0][2:0]                 job_slot,
  output logic [LANES-1:0][4:0]                 job_column,
  input  logic [LANES-1:0]                      done_valid,
  input  logic [LANES-1:0][2:0]                 done_subch,
  input  logic [LANES-1:0]                      done_corrected,
  input  logic [LANES-1:0]                      done_uncorrectable,

  // Reader
  output logic                                  rd_start_valid,
  input  logic                                  rd_start_ready,
  output logic [2:0]                            rd_subch,
  output logic [ROW_BITS-1:0]                   rd_base,
  output logic [4:0]                            rd_size,
  output logic [2:0]                            rd_slot,
  output logic                                  rd_uncorrectable,
  input  logic                                  rd_done,

  // Ownership and events
  output logic [SUBCHANNELS-1:0]                own_valid,
  output logic [SUBCHANNELS-1:0][2:0]           own_slot,
  output logic [1:0]                            ev_corrected,
  output logic [1:0]                            ev_uncorrectable,

  // Clock request
  output logic                                  clock_enable
);

  // Eight entries hold every owned superframe, one per subchannel at most
  localparam int ENTRIES      = SUBCHANNELS;
  localparam int INDEX_BITS   = $clog2(ENTRIES);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int COUNT_BITS   = $clog2(LANES + 1);

  // ---------------------------------------------------------------------------
  // Per-subchannel state
  // ---------------------------------------------------------------------------

  logic [SUBCHANNELS-1:0]       owned;
  logic [SUBCHANNELS-1:0][2:0]  first_slot;
  logic [SUBCHANNELS-1:0][4:0]  remaining;
  logic [SUBCHANNELS-1:0]       uncorrectable;

  // ---------------------------------------------------------------------------
  // Superframe queue
  // ---------------------------------------------------------------------------

  // Entries hold subchannel numbers in acceptance order. Four pointers walk
  // them: accept, dispatch, check and read. Read is the oldest owned entry.
  logic [ENTRIES-1:0][2:0]   queue_subch;
  logic [POINTER_BITS-1:0]   accept_pointer;
  logic [POINTER_BITS-1:0]   dispatch_pointer;
  logic [POINTER_BITS-1:0]   check_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;

  logic [SUBCHANNELS-1:0]    start_select;

  // The writer can't fill the five slots of a second superframe while the
  // first one holds four of them. A start therefore always finds its
  // subchannel free and room in the queue.
  assign sf_start_ready = 1'b1;

  always_comb begin
    for (int c = 0; c < SUBCHANNELS; c++) begin
      start_select[c] = sf_start_valid & (sf_start_subch == 3'(c));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_subch    <= '0;
      accept_pointer <= '0;
    end else if (sf_start_valid) begin
      queue_subch[accept_pointer[INDEX_BITS-1:0]] <= sf_start_subch;
      accept_pointer                             <= accept_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane reports
  // ---------------------------------------------------------------------------

  logic [SUBCHANNELS-1:0][COUNT_BITS-1:0] done_count;
  logic [SUBCHANNELS-1:0]                 done_failed;
  logic [COUNT_BITS-1:0]                  corrected_count;
  logic [COUNT_BITS-1:0]                  uncorrectable_count;

  always_comb begin
    for (int c = 0; c < SUBCHANNELS; c++) begin
      done_count[c]  = '0;
      done_failed[c] = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (done_valid[i] && done_subch[i] == 3'(c)) begin
          done_count[c]  = done_count[c] + 1'b1;
          done_failed[c] = done_failed[c] | done_uncorrectable[i];
        end
      end
    end
  end

  always_comb begin
    corrected_count     = '0;
    uncorrectable_count = '0;
    for (int i = 0; i < LANES; i++) begin
      corrected_count     = corrected_count + COUNT_BITS'(done_valid[i] & done_corrected[i]);
      uncorrectable_count = uncorrectable_count + COUNT_BITS'(done_valid[i] & done_uncorrectable[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_corrected     <= '0;
      ev_uncorrectable <= '0;
    end else begin
      ev_corrected     <= 2'(corrected_count);
      ev_uncorrectable <= 2'(uncorrectable_count);
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword dispatch
  // ---------------------------------------------------------------------------

  logic [2:0]        dispatch_subch;
  logic              dispatch_pending;
  logic [4:0]        column;
  logic              column_last;
  logic [LANES-1:0]  lane_free;
  logic [LANES-1:0]  lane_load;
  logic              dispatch_fire;

  assign dispatch_subch   = queue_subch[dispatch_pointer[INDEX_BITS-1:0]];
  assign dispatch_pending = dispatch_pointer != accept_pointer;
  assign column_last      = (column + 5'd1) == cfg_size[dispatch_subch];

  // Each lane has its own job register. A lane's next codeword waits there
  // while the lane is busy, and the lanes start back to back.
  assign lane_free = ~job_valid;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lane_load[i] = dispatch_pending & lane_free[i] & ~lower;
      lower        = lower | lane_free[i];
    end
  end

  assign dispatch_fire = |lane_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column           <= '0;
      dispatch_pointer <= '0;
    end else if (dispatch_fire) begin
      if (column_last) begin
        column           <= '0;
        dispatch_pointer <= dispatch_pointer + 1'b1;
      end else begin
        column <= column + 5'd1;
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_valid[i]  <= 1'b0;
        job_subch[i]  <= '0;
        job_base[i]   <= '0;
        job_size[i]   <= '0;
        job_slot[i]   <= '0;
        job_column[i] <= '0;
      end else if (lane_load[i]) begin
        job_valid[i]  <= 1'b1;
        job_subch[i]  <= dispatch_subch;
        job_base[i]   <= cfg_base[dispatch_subch];
        job_size[i]   <= cfg_size[dispatch_subch];
        job_slot[i]   <= first_slot[dispatch_subch];
        job_column[i] <= column;
      end else if (job_ready[i]) begin
        job_valid[i] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header check
  // ---------------------------------------------------------------------------

  logic [2:0] check_subch;
  logic       check_pending;
  logic       check_busy;

  assign check_subch   = queue_subch[check_pointer[INDEX_BITS-1:0]];
  assign check_pending = (check_pointer != dispatch_pointer) & (remaining[check_subch] == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_valid     <= 1'b0;
      check_busy    <= 1'b0;
      check_pointer <= '0;
    end else begin
      if (!check_busy && check_pending) begin
        chk_valid  <= 1'b1;
        check_busy <= 1'b1;
      end else if (chk_ready) begin
        chk_valid <= 1'b0;
      end
      if (chk_done) begin
        check_busy    <= 1'b0;
        check_pointer <= check_pointer + 1'b1;
      end
    end
  end

  assign chk_subch = check_subch;
  assign chk_slot  = first_slot[check_subch];

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  logic [2:0] read_subch;
  logic       read_pending;
  logic       read_busy;

  assign read_subch   = queue_subch[read_pointer[INDEX_BITS-1:0]];
  assign read_pending = read_pointer != check_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_start_valid <= 1'b0;
      read_busy      <= 1'b0;
      read_pointer   <= '0;
    end else begin
      if (!read_busy && read_pending) begin
        rd_start_valid <= 1'b1;
        read_busy      <= 1'b1;
      end else if (rd_start_ready) begin
        rd_start_valid <= 1'b0;
      end
      if (rd_done) begin
        read_busy    <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Size and base are read live because the configuration of a subchannel
  // never changes while it owns a superframe.
  assign rd_subch         = read_subch;
  assign rd_base          = cfg_base[read_subch];
  assign rd_size          = cfg_size[read_subch];
  assign rd_slot          = first_slot[read_subch];
  assign rd_uncorrectable = uncorrectable[read_subch];

  // ---------------------------------------------------------------------------
  // Ownership and codeword count
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned         <= '0;
      first_slot    <= '0;
      remaining     <= '0;
      uncorrectable <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (start_select[c]) begin
          owned[c]         <= 1'b1;
          first_slot[c]    <= sf_start_slot;
          remaining[c]     <= cfg_size[c];
          uncorrectable[c] <= 1'b0;
        end else begin
          remaining[c]     <= remaining[c] - 5'(done_count[c]);
          uncorrectable[c] <= uncorrectable[c] | done_failed[c];
          if (rd_done && read_subch == 3'(c)) begin
            owned[c] <= 1'b0;
          end
        end
      end
    end
  end

  assign own_valid = owned;
  assign own_slot  = first_slot;

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  // Every register above loads only under one of these terms. The register
  // of a held request changes only when the other side takes it, so that
  // handshake is the term, not the valid bit.
  logic start_offered;
  logic done_reported;
  logic event_pending;
  logic dispatch_ready;
  logic job_taken;
  logic check_start;
  logic check_taken;
  logic check_finished;
  logic read_start;
  logic read_taken;
  logic read_finished;

  // wake: a superframe from the search
  assign start_offered  = sf_start_valid;

  // wake: codeword reports of the lanes
  assign done_reported  = |done_valid;

  // busy: event counts to clear
  assign event_pending  = |{ev_corrected, ev_uncorrectable};

  // busy: a codeword to dispatch and a job register free
  assign dispatch_ready = dispatch_pending & ~(&job_valid);

  // wake: a lane takes its job
  assign job_taken      = |(job_valid & job_ready);

  // busy: a decoded superframe to check
  assign check_start    = ~check_busy & check_pending;

  // wake: the search takes the check
  assign check_taken    = chk_valid & chk_ready;

  // wake: the check is done
  assign check_finished = chk_done;

  // busy: a checked superframe to read out
  assign read_start     = ~read_busy & read_pending;

  // wake: the reader takes the superframe
  assign read_taken     = rd_start_valid & rd_start_ready;

  // wake: the readout is done
  assign read_finished  = rd_done;

  assign clock_enable   = start_offered | done_reported | event_pending
                        | dispatch_ready | job_taken | check_start | check_taken
                        | check_finished | read_start | read_taken | read_finished;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    sf_start_valid |-> !owned[sf_start_subch])
    else $error("superframe start for a subchannel that owns one");

  for (genvar c = 0; c < SUBCHANNELS; c++) begin : g_subch_check
    assert property (@(posedge clk) disable iff (!rst_n)
      cfg_restart[c] |-> !owned[c] && !start_select[c])
      else $error("restart of a subchannel with a superframe in work");

    assert property (@(posedge clk) disable iff (!rst_n)
      owned[c] && !cfg_restart[c] |-> $stable(cfg_size[c]) && $stable(cfg_base[c]))
      else $error("configuration changed under an owned superframe");

    assert property (@(posedge clk) disable iff (!rst_n)
      (done_count[c] != '0) |-> owned[c] && (5'(done_count[c]) <= remaining[c]))
      else $error("codeword report beyond the superframe");
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    chk_done |-> check_busy && !chk_valid)
    else $error("check done without a check");

  assert property (@(posedge clk) disable iff (!rst_n)
    rd_done |-> read_busy && !rd_start_valid)
    else $error("readout done without a readout");

  assert property (@(posedge clk) disable iff (!rst_n)
    accept_pointer - read_pointer <= POINTER_BITS'(ENTRIES))
    else $error("superframe queue overflow");

  /* verilator lint_on SYNCASYNCNET */

endmodule
