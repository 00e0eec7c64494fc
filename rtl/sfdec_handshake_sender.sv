// =============================================================================
// sfdec_handshake_sender.sv : four-phase handshake, request side
// =============================================================================

module sfdec_handshake_sender #(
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

  // Owner
  input  logic             send,
  input  logic [WIDTH-1:0] data,
  output logic             busy,
  output logic             capture,
  output logic             done,
  output logic             active,

  // Crossing
  output logic             req,
  output logic [WIDTH-1:0] bundle,
  input  logic             ack
);

  logic       ack_sync;
  logic       pending;
  logic [1:0] ack_count;
  logic       load;

  sfdec_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Owner clock
  // ---------------------------------------------------------------------------

  assign busy = pending | req;
  assign load = send & ~busy;

  // Every register but the synchronizer holds while the sender is idle and
  // nothing is sent. ack_count needs no term of its own, because done takes
  // it from 3 back to 0 as the request falls.
  logic owner_clk;

  if (CLOCK_GATE) begin : gen_owner_gate
    sfdec_clkgate u_clkgate (
      .clk     (clk),
      .enable  (send | busy | ~rst_n),
      .scan_en (scan_en),
      .gclk    (owner_clk)
    );
  end else if (UNIT_CLOCK) begin : gen_owner_unit
    assign owner_clk = unit_clk;
  end else begin : gen_owner_free
    assign owner_clk = clk;
  end

  // With UNIT_CLOCK the owner's unit gate takes active as a term. While a
  // transfer waits for the other side no register here changes, so the gate
  // opens only for the load, the rise of the request and the acknowledge
  // count. A count that a falling acknowledge cut short is cleared as well,
  // which the gate above covers through busy.
  assign active = load
                | (pending & ~ack_sync)
                | (req & ack_sync)
                | (ack_count != 2'd0);

  // ---------------------------------------------------------------------------
  // Request
  // ---------------------------------------------------------------------------

  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      bundle <= '0;
    end else if (load) begin
      bundle <= data;
    end
  end

  // The request waits until the acknowledge of the previous transfer has
  // fallen, which after a reset of this side may take a while.
  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      req     <= 1'b0;
    end else if (load) begin
      pending <= 1'b1;
    end else if (pending && !ack_sync) begin
      pending <= 1'b0;
      req     <= 1'b1;
    end else if (done) begin
      req     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge commit
  // ---------------------------------------------------------------------------

  // The acknowledge must stay high for three cycles after its rise, so an
  // acknowledge cut short by a reset of the other side is discarded.
  always_ff @(posedge owner_clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_count <= 2'd0;
    end else if (req && ack_sync) begin
      ack_count <= ack_count + 2'd1;
    end else begin
      ack_count <= 2'd0;
    end
  end

  assign capture = req & ack_sync & (ack_count == 2'd0);
  assign done    = req & ack_sync & (ack_count == 2'd3);

  // ---------------------------------------------------------------------------
  // Handshake rules
  // ---------------------------------------------------------------------------

  // Reset is sampled here only to disable the checks
  /* verilator lint_off SYNCASYNCNET */
  bundle_held : assert property (
    @(posedge clk) disable iff (!rst_n) req |-> $stable(bundle)
  );

  request_after_ack_low : assert property (
    @(posedge clk) disable iff (!rst_n) $rose(req) |-> !$past(ack_sync)
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
