// =============================================================================
// sfdec_handshake_receiver.sv : four-phase handshake, acknowledge side
// =============================================================================

module sfdec_handshake_receiver #(
  parameter int WIDTH      = 1,
  parameter bit CLOCK_GATE = 1'b0,
  parameter bit UNIT_CLOCK = 1'b0
) (
  input  logic             clk,
  // Owner's unit clock, read only with UNIT_CLOCK and low where left open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             unit_clk = 1'b0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             rst_n,
  // Read only with CLOCK_GATE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Crossing
  input  logic             req,
  input  logic [WIDTH-1:0] bundle,
  output logic             ack,

  // Owner
  output logic [WIDTH-1:0] data,
  output logic             commit,
  input  logic             done,
  output logic             active
);

  logic       req_sync;
  logic [1:0] req_count;
  logic       hold;
  logic       dropped;
  logic       listen;
  logic       capture;

  sfdec_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ---------------------------------------------------------------------------
  // Owner clock
  // ---------------------------------------------------------------------------

  // With UNIT_CLOCK every register but the synchronizer runs on the owner's
  // unit clock, whose gate takes active as a term. The registers load only
  // while the request and acknowledge differ, while a commit waits for its
  // done, or to clear a count that a falling request cut short.
  logic owner_clk;

  if (UNIT_CLOCK) begin : gen_unit_clock
    assign owner_clk = unit_clk;
  end else begin : gen_free_clock
    assign owner_clk = clk;
  end

  assign active = (req_sync ^ ack) | hold | (req_count != 2'd0);

  // ---------------------------------------------------------------------------
  // Capture and commit
  // ---------------------------------------------------------------------------

  // The bundle is captured when the request is first seen and committed only
  // if the request is still high in each of the next three cycles. A request
  // that falls inside that window came from a sender in reset, and its
  // bundle may already have changed.
  assign listen  = ~hold & ~ack;
  assign capture = listen & req_sync & (req_count == 2'd0);
  assign commit  = listen & req_sync & (req_count == 2'd3);

  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_count <= 2'd0;
    end else if (listen && req_sync) begin
      req_count <= req_count + 2'd1;
    end else begin
      req_count <= 2'd0;
    end
  end

  // The data register clocks only in the capture cycle. The counter and the
  // acknowledge change in most cycles of a transfer and keep the owner clock.
  logic data_clk;

  if (CLOCK_GATE) begin : gen_data_gate
    sfdec_clkgate u_clkgate (
      .clk     (clk),
      .enable  (capture | ~rst_n),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );
  end else begin : gen_data_free
    assign data_clk = owner_clk;
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else if (capture) begin
      data <= bundle;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge
  // ---------------------------------------------------------------------------

  // A request that fell while the owner was busy belongs to a sender that was
  // reset. It gets no acknowledge, because a new request may already be up and
  // would take this one as its own.
  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold    <= 1'b0;
      dropped <= 1'b0;
      ack     <= 1'b0;
    end else if (commit) begin
      hold    <= 1'b1;
    end else if (hold && done) begin
      hold    <= 1'b0;
      dropped <= 1'b0;
      ack     <= ~dropped & req_sync;
    end else if (hold && !req_sync) begin
      dropped <= 1'b1;
    end else if (ack && !req_sync) begin
      ack     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake rules
  // ---------------------------------------------------------------------------

  // Reset is sampled here only to disable the checks
  /* verilator lint_off SYNCASYNCNET */
  data_held : assert property (
    @(posedge clk) disable iff (!rst_n) (hold || ack) |-> $stable(data)
  );

  ack_with_request : assert property (
    @(posedge clk) disable iff (!rst_n) $rose(ack) |-> $past(req_sync)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
