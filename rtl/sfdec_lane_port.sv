// =============================================================================
// sfdec_lane_port.sv : lane bank request port, write-back first
// =============================================================================

module sfdec_lane_port
  import sfdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Syndrome stage reads
  input  logic                  read_want,
  input  logic [ADDR_BITS-1:0]  read_addr,
  output logic                  read_take,

  // Write-back stage requests
  input  logic                  fix_want,
  input  logic                  fix_write,
  input  logic [ADDR_BITS-1:0]  fix_addr,
  input  logic [1:0]            fix_lane,
  input  logic [8:0]            fix_wdata,
  output logic                  fix_take,
  output logic                  fix_granted,

  // Returned words
  output logic                  word_valid_read,
  output logic                  word_valid_fix,
  output logic [WORD_BITS-1:0]  word_data,

  // Bank request port
  output logic                  req_valid,
  output logic                  req_write,
  output logic [ADDR_BITS-1:0]  req_addr,
  output logic [1:0]            req_lane,
  output logic [8:0]            req_wdata,
  input  logic                  req_grant,
  input  logic                  rsp_valid,
  input  logic [WORD_BITS-1:0]  rsp_data
);

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------

  logic request_free;
  logic request_fix;

  assign request_free = ~req_valid | req_grant;
  assign fix_take     = request_free & fix_want;
  assign read_take    = request_free & ~fix_want & read_want;
  assign fix_granted  = req_grant & request_fix;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_write   <= 1'b0;
      req_addr    <= '0;
      req_lane    <= '0;
      req_wdata   <= '0;
      request_fix <= 1'b0;
    end else if (fix_take) begin
      req_valid   <= 1'b1;
      req_write   <= fix_write;
      req_addr    <= fix_addr;
      req_lane    <= fix_lane;
      req_wdata   <= fix_wdata;
      request_fix <= 1'b1;
    end else if (read_take) begin
      req_valid   <= 1'b1;
      req_write   <= 1'b0;
      req_addr    <= read_addr;
      request_fix <= 1'b0;
    end else if (request_free) begin
      req_valid   <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Owners of granted reads
  // ---------------------------------------------------------------------------

  // Words come back in grant order, so a two-entry queue of owner flags
  // tells which stage each returned word belongs to.
  logic       owner_push;
  logic [1:0] owner_count;
  logic [1:0] owner_fix;
  logic       returned_fix;

  assign owner_push   = req_grant & ~req_write;
  assign returned_fix = owner_fix[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_count <= '0;
      owner_fix   <= '0;
    end else begin
      case ({owner_push, rsp_valid})
        2'b10: begin
          owner_fix[owner_count[0]] <= request_fix;
          owner_count               <= owner_count + 2'd1;
        end
        2'b01: begin
          owner_fix[0] <= owner_fix[1];
          owner_count  <= owner_count - 2'd1;
        end
        2'b11: begin
          if (owner_count == 2'd1) begin
            owner_fix[0] <= request_fix;
          end else begin
            owner_fix[0] <= owner_fix[1];
            owner_fix[1] <= request_fix;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Returned word register (E4)
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_read <= 1'b0;
      word_valid_fix  <= 1'b0;
    end else begin
      word_valid_read <= rsp_valid & ~returned_fix;
      word_valid_fix  <= rsp_valid & returned_fix;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_valid) begin
      word_data <= rsp_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    owner_push & ~rsp_valid |-> owner_count != 2'd2)
    else $error("more than two reads in flight");

  assert property (@(posedge clk) disable iff (!rst_n)
    rsp_valid |-> owner_count != 2'd0)
    else $error("returned word without a granted read");

  /* verilator lint_on SYNCASYNCNET */

endmodule
