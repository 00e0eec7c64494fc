// =============================================================================
// sfdec_regs_core.sv : applied configuration, apply decision and counters
// =============================================================================

module sfdec_regs_core
  import sfdec_pkg::*;
#(
  parameter int APPLY_BITS  = 15 * SUBCHANNELS + 4,
  parameter int STATUS_BITS = 2 * SUBCHANNELS + 65
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Apply crossing
  input  logic                                apply_req,
  input  logic [APPLY_BITS-1:0]               apply_bundle,
  output logic                                apply_ack,
  output logic [3:0]                          apply_result,

  // Status crossing
  output logic                                status_req,
  output logic [STATUS_BITS-1:0]              status_bundle,
  input  logic                                status_ack,

  // Applied configuration
  output logic [SUBCHANNELS-1:0]              cfg_enable,
  output logic [SUBCHANNELS-1:0][4:0]         cfg_size,
  output logic [SUBCHANNELS-1:0][ROW_BITS-1:0] cfg_base,
  output logic [3:0]                          cfg_misses,
  output logic [SUBCHANNELS-1:0]              cfg_restart,

  // Core state and events
  input  logic [SUBCHANNELS-1:0]              sf_owned,
  input  logic [SUBCHANNELS-1:0]              lock,
  input  logic                                ev_dropped,
  input  logic [1:0]                          ev_corrected,
  input  logic [1:0]                          ev_uncorrectable,
  input  logic                                ev_superframe
);

  // Refusal reasons
  localparam logic [2:0] REASON_NONE    = 3'd0;
  localparam logic [2:0] REASON_SIZE    = 3'd1;
  localparam logic [2:0] REASON_RANGE   = 3'd2;
  localparam logic [2:0] REASON_OVERLAP = 3'd3;
  localparam logic [2:0] REASON_BUSY    = 3'd4;

  // ---------------------------------------------------------------------------
  // Apply receive
  // ---------------------------------------------------------------------------

  logic [APPLY_BITS-1:0] apply_data;
  logic                  apply_commit;
  logic                  decide;
  logic                  decided;

  logic                  unit_clk;
  logic                  apply_active;

  // The handshake blocks keep their synchronizers on clk and run the rest on
  // the unit clock. Each reports the cycles in which its registers load.
  sfdec_handshake_receiver #(
    .WIDTH      (APPLY_BITS),
    .UNIT_CLOCK (1'b1)
  ) u_apply_rx (
    .clk      (clk),
    .unit_clk (unit_clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .req      (apply_req),
    .bundle   (apply_bundle),
    .ack      (apply_ack),
    .data     (apply_data),
    .commit   (apply_commit),
    .done     (decided),
    .active   (apply_active)
  );

  logic [SUBCHANNELS-1:0]               new_enable;
  logic [SUBCHANNELS-1:0][4:0]          new_size;
  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] new_base;
  logic [3:0]                           new_misses;

  always_comb begin
    for (int c = 0; c < SUBCHANNELS; c++) begin
      new_enable[c] = apply_data[15*c];
      new_size[c]   = apply_data[15*c+1 +: 5];
      new_base[c]   = apply_data[15*c+6 +: ROW_BITS];
    end
    new_misses = apply_data[15*SUBCHANNELS +: 4];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic                   size_error;
  logic                   range_error;
  logic                   overlap_error;
  logic [SUBCHANNELS-1:0] busy_hit;
  logic [SUBCHANNELS-1:0] changed;
  logic [SUBCHANNELS-1:0] deferred;
  logic [SUBCHANNELS-1:0] release_deferred;

  sfdec_regs_check u_check (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .start         (apply_commit),
    .restart       (|release_deferred),
    .ready         (decide),
    .new_enable    (new_enable),
    .new_size      (new_size),
    .new_base      (new_base),
    .cfg_enable    (cfg_enable),
    .cfg_size      (cfg_size),
    .cfg_base      (cfg_base),
    .size_error    (size_error),
    .range_error   (range_error),
    .overlap_error (overlap_error),
    .busy_hit      (busy_hit),
    .changed       (changed)
  );

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // The busy check and the switch below both use sf_owned of the decision
  // cycle, so no subchannel can take a superframe in between.
  logic       busy_error;
  logic [2:0] reason;
  logic       accept;

  assign busy_error = |(busy_hit & sf_owned);

  always_comb begin
    if (size_error) begin
      reason = REASON_SIZE;
    end else if (range_error) begin
      reason = REASON_RANGE;
    end else if (overlap_error) begin
      reason = REASON_OVERLAP;
    end else if (busy_error) begin
      reason = REASON_BUSY;
    end else begin
      reason = REASON_NONE;
    end
  end

  assign accept = decide & (reason == REASON_NONE);

  // Result is {accepted, reason}. The acknowledge follows one cycle later, so
  // the result is already stable when the ring sees it.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_result <= '0;
    end else if (decide) begin
      apply_result <= {reason == REASON_NONE, reason};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= decide;
    end
  end

  // ---------------------------------------------------------------------------
  // Switch and deferral
  // ---------------------------------------------------------------------------

  logic [SUBCHANNELS-1:0]               switch_new;
  logic [SUBCHANNELS-1:0]               defer_new;
  logic [SUBCHANNELS-1:0]               target_enable;
  logic [SUBCHANNELS-1:0][4:0]          target_size;
  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] target_base;

  assign switch_new       = {SUBCHANNELS{accept}} & changed & ~sf_owned;
  assign defer_new        = {SUBCHANNELS{accept}} & changed & sf_owned;
  assign release_deferred = {SUBCHANNELS{~accept}} & deferred & ~sf_owned;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable  <= '0;
      cfg_size    <= '0;
      cfg_base    <= '0;
      cfg_restart <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (switch_new[c]) begin
          cfg_enable[c] <= new_enable[c];
          cfg_size[c]   <= new_size[c];
          cfg_base[c]   <= new_base[c];
        end else if (release_deferred[c]) begin
          cfg_enable[c] <= target_enable[c];
          cfg_size[c]   <= target_size[c];
          cfg_base[c]   <= target_base[c];
        end
      end
      cfg_restart <= switch_new | release_deferred;
    end
  end

  // A later accepted apply replaces a deferred value, or cancels it when the
  // subchannel is to stay as applied.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      deferred      <= '0;
      target_enable <= '0;
      target_size   <= '0;
      target_base   <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (defer_new[c]) begin
          target_enable[c] <= new_enable[c];
          target_size[c]   <= new_size[c];
          target_base[c]   <= new_base[c];
        end
      end
      if (accept) begin
        deferred <= defer_new;
      end else begin
        deferred <= deferred & ~release_deferred;
      end
    end
  end

  logic configured;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_misses <= '0;
      configured <= 1'b0;
    end else if (accept) begin
      cfg_misses <= new_misses;
      configured <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [15:0] count_dropped;
  logic [15:0] count_corrected;
  logic [15:0] count_uncorrectable;
  logic [15:0] count_superframes;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_dropped       <= '0;
      count_corrected     <= '0;
      count_uncorrectable <= '0;
      count_superframes   <= '0;
    end else begin
      count_dropped       <= count_dropped + {15'd0, ev_dropped};
      count_corrected     <= count_corrected + {14'd0, ev_corrected};
      count_uncorrectable <= count_uncorrectable + {14'd0, ev_uncorrectable};
      count_superframes   <= count_superframes + {15'd0, ev_superframe};
    end
  end

  // ---------------------------------------------------------------------------
  // Status send
  // ---------------------------------------------------------------------------

  // A new snapshot is taken as soon as the previous transfer is done
  logic [STATUS_BITS-1:0] snapshot;

  assign snapshot = {count_superframes,
                     count_uncorrectable,
                     count_corrected,
                     count_dropped,
                     deferred,
                     configured,
                     lock};

  logic status_active;

  // The status transfer returns no data, so the acknowledge capture is unused
  /* verilator lint_off PINCONNECTEMPTY */
  sfdec_handshake_sender #(
    .WIDTH      (STATUS_BITS),
    .UNIT_CLOCK (1'b1)
  ) u_status_tx (
    .clk      (clk),
    .unit_clk (unit_clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .send     (1'b1),
    .data     (snapshot),
    .busy     (),
    .capture  (),
    .done     (),
    .active   (status_active),
    .req      (status_req),
    .bundle   (status_bundle),
    .ack      (status_ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  // Every register of the unit loads only in a cycle in which one of the
  // terms below is on. The apply receiver holds from its commit until the
  // decision is done, which spans the check, the result and the switch.
  // The snapshot samples lock only at its load, so lock needs no term.
  logic release_due;
  logic restart_due;
  logic unit_enable;

  assign release_due = |(deferred & ~sf_owned);
  assign restart_due = |cfg_restart;

  assign unit_enable = ~rst_n                // reset
                     | apply_active          // apply transfer and decision
                     | status_active         // status transfer step
                     | release_due           // deferred change free to switch
                     | restart_due           // restart strobe to end
                     | ev_dropped            // dropped byte
                     | (|ev_corrected)       // corrected codewords
                     | (|ev_uncorrectable)   // uncorrectable codewords
                     | ev_superframe;        // superframe sent

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Handshake rules
  // ---------------------------------------------------------------------------

  // Reset is sampled here only to disable the checks
  /* verilator lint_off SYNCASYNCNET */
  result_held : assert property (
    @(posedge clk) disable iff (!rst_n) apply_ack |-> $stable(apply_result)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
