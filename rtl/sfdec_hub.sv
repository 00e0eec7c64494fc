// =============================================================================
// sfdec_hub.sv : bank arbitration, command mux and return crossbar
// =============================================================================

module sfdec_hub
  import sfdec_pkg::*;
#(
  parameter int REQUESTERS = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // Requesters
  input  logic [REQUESTERS-1:0]                 req_valid,
  input  logic [REQUESTERS-1:0]                 req_write,
  input  logic [REQUESTERS-1:0][ADDR_BITS-1:0]  req_addr,
  input  logic [REQUESTERS-1:0][1:0]            req_lane,
  input  logic [REQUESTERS-1:0][8:0]            req_wdata,
  output logic [REQUESTERS-1:0]                 req_grant,
  output logic [REQUESTERS-1:0]                 rsp_valid,
  output logic [REQUESTERS-1:0][WORD_BITS-1:0]  rsp_data,

  // Bank ports
  output logic [BANKS-1:0]                      bank_cmd_valid,
  output logic [BANKS-1:0]                      bank_cmd_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]        bank_cmd_row,
  output logic [BANKS-1:0][1:0]                 bank_cmd_lane,
  output logic [BANKS-1:0][8:0]                 bank_cmd_wdata,
  output logic [BANKS-1:0][OWNER_BITS-1:0]      bank_cmd_owner,
  input  logic [BANKS-1:0]                      bank_rd_valid,
  input  logic [BANKS-1:0][OWNER_BITS-1:0]      bank_rd_owner,
  input  logic [BANKS-1:0][WORD_BITS-1:0]       bank_rd_data,

  // Clock request
  output logic                                  clock_enable
);

  // ---------------------------------------------------------------------------
  // Bank decode, once per requester
  // ---------------------------------------------------------------------------

  // A requester still holds its request in the cycle after the grant, so the
  // grant register masks it for that cycle.
  logic [REQUESTERS-1:0][BANKS-1:0] request_bank;
  logic [BANKS-1:0][REQUESTERS-1:0] candidate;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      request_bank[r]                      = '0;
      request_bank[r][bank_of(req_addr[r])] = req_valid[r] & ~req_grant[r];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        candidate[b][r] = request_bank[r][b];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Arbitration per bank
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][REQUESTERS-1:0] winner;
  logic [REQUESTERS-1:0]            grant_next;

  // Two lanes alternating on one bank could hold the reader off for good, so
  // after three lost cycles the reader goes ahead of the lanes.
  localparam int READER = REQUESTERS - 1;

  logic [1:0] reader_wait;
  logic       reader_urgent;

  assign reader_urgent = &reader_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_wait <= 2'd0;
    end else if (~req_valid[READER] | req_grant[READER] | grant_next[READER]) begin
      reader_wait <= 2'd0;
    end else if (~reader_urgent) begin
      reader_wait <= reader_wait + 2'd1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sfdec_hub_arbiter #(
      .REQUESTERS (REQUESTERS)
    ) u_arbiter (
      .clk       (clk),
      .rst_n     (rst_n),
      .candidate     (candidate[b]),
      .reader_urgent (reader_urgent),
      .winner        (winner[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Bank commands
  // ---------------------------------------------------------------------------

  // The bank's command register takes these at E1
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_cmd_valid[b] = |candidate[b];
      bank_cmd_write[b] = 1'b0;
      bank_cmd_row[b]   = '0;
      bank_cmd_lane[b]  = '0;
      bank_cmd_wdata[b] = '0;
      bank_cmd_owner[b] = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_cmd_write[b] = bank_cmd_write[b] | (winner[b][r] & req_write[r]);
        bank_cmd_row[b]   = bank_cmd_row[b] | ({ROW_BITS{winner[b][r]}} & row_of(req_addr[r]));
        bank_cmd_lane[b]  = bank_cmd_lane[b] | ({2{winner[b][r]}} & req_lane[r]);
        bank_cmd_wdata[b] = bank_cmd_wdata[b] | ({9{winner[b][r]}} & req_wdata[r]);
        bank_cmd_owner[b] = bank_cmd_owner[b] | ({OWNER_BITS{winner[b][r]}} & OWNER_BITS'(r));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants
  // ---------------------------------------------------------------------------

  logic [REQUESTERS-1:0][BANKS-1:0] granted_bank;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        granted_bank[r][b] = winner[b][r];
      end
      grant_next[r] = |granted_bank[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_grant <= '0;
    end else begin
      req_grant <= grant_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Clock request
  // ---------------------------------------------------------------------------

  // The reader's wait count only moves while the reader has a request that
  // is not yet granted, and each arbiter's pointer only when a lane wins, so
  // a new request covers both.
  logic grant_busy;
  logic request_new;

  // busy: a grant to clear
  assign grant_busy   = |req_grant;

  // wake: a request not granted in the cycle before
  assign request_new  = |(req_valid & ~req_grant);

  assign clock_enable = grant_busy | request_new;

  // ---------------------------------------------------------------------------
  // Return crossbar
  // ---------------------------------------------------------------------------

  logic [REQUESTERS-1:0][BANKS-1:0] return_hit;

  always_comb begin
    for (int r = 0; r < REQUESTERS; r++) begin
      rsp_data[r] = '0;
      for (int b = 0; b < BANKS; b++) begin
        return_hit[r][b] = bank_rd_valid[b] & (bank_rd_owner[b] == OWNER_BITS'(r));
        rsp_data[r]      = rsp_data[r] | ({WORD_BITS{return_hit[r][b]}} & bank_rd_data[b]);
      end
      rsp_valid[r] = |return_hit[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_requester_check
    assert property (@(posedge clk) disable iff (!rst_n)
      req_grant[r] |-> $past(req_valid[r] & ~req_grant[r]))
      else $error("grant without a new request");

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(granted_bank[r]))
      else $error("one requester granted in two banks");

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(return_hit[r]))
      else $error("two banks return to one requester");
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(winner[b]))
      else $error("two grants in one bank");

    assert property (@(posedge clk) disable iff (!rst_n)
      bank_cmd_valid[b] == (|winner[b]))
      else $error("bank command without a winner");
  end

  /* verilator lint_on SYNCASYNCNET */

endmodule
