// =============================================================================
// sfdec_hub_arbiter.sv : priority and lane round robin for one bank
// =============================================================================

module sfdec_hub_arbiter
  import sfdec_pkg::*;
#(
  parameter int REQUESTERS = 5
) (
  // A single lane needs no pointer, and then no clock
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  clk,
  input  logic                  rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [REQUESTERS-1:0] candidate,
  input  logic                  reader_urgent,
  output logic [REQUESTERS-1:0] winner
);

  localparam int LANES  = REQUESTERS - 3;
  localparam int READER = REQUESTERS - 1;

  logic             ahead;
  logic             reader_first;
  logic [LANES-1:0] lane_candidate;
  logic [LANES-1:0] lane_after;
  logic [LANES-1:0] lane_preferred;
  logic [LANES-1:0] lane_pool;
  logic [LANES-1:0] lane_pick;

  // Writer and search go first
  assign ahead          = candidate[REQ_WRITER] | candidate[REQ_SEARCH];

  // A reader kept waiting by the lanes goes ahead of them once
  assign reader_first   = candidate[READER] & reader_urgent;
  assign lane_candidate = candidate[REQ_LANE0 +: LANES];

  // Lanes after the last lane winner come first, then the rest
  assign lane_preferred = lane_candidate & lane_after;
  assign lane_pool      = (|lane_preferred) ? lane_preferred : lane_candidate;

  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      lane_pick[i] = lane_pool[i] & ~lower;
      lower        = lower | lane_pool[i];
    end
  end

  // Order: writer, search, lanes, reader
  assign winner[REQ_WRITER]          = candidate[REQ_WRITER];
  assign winner[REQ_SEARCH]          = candidate[REQ_SEARCH] & ~candidate[REQ_WRITER];
  assign winner[REQ_LANE0 +: LANES]  = lane_pick & {LANES{~ahead & ~reader_first}};
  assign winner[READER]              = candidate[READER] & ~ahead & (reader_urgent | ~(|lane_candidate));

  // Round-robin pointer moves only when a lane wins. Lane 0 is never after
  // another lane, so its bit is not stored.
  if (LANES > 1) begin : g_pointer
    logic             lane_wins;
    logic [LANES-1:1] pick_after;
    logic [LANES-1:1] pointer;

    assign lane_wins = ~ahead & ~reader_first & (|lane_candidate);

    always_comb begin
      logic lower;
      lower = 1'b0;
      for (int i = 1; i < LANES; i++) begin
        lower         = lower | lane_pick[i-1];
        pick_after[i] = lower;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (lane_wins) begin
        pointer <= pick_after;
      end
    end

    assign lane_after = {pointer, 1'b0};
  end else begin : g_single
    assign lane_after = '0;
  end

endmodule
