// =============================================================================
// sfdec_bank.sv : bank port with command and read registers
// =============================================================================

module sfdec_bank
  import sfdec_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cmd_valid,
  input  logic                  cmd_write,
  input  logic [ROW_BITS-1:0]   cmd_row,
  input  logic [1:0]            cmd_lane,
  input  logic [8:0]            cmd_wdata,
  input  logic [OWNER_BITS-1:0] cmd_owner,

  output logic                  rd_valid,
  output logic [OWNER_BITS-1:0] rd_owner,
  output logic [WORD_BITS-1:0]  rd_data
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic                  command_valid;
  logic                  access_read;
  logic                  unit_clk;
  logic                  unit_enable;
  logic                  reset_active;
  logic                  command_busy;
  logic                  access_busy;
  logic                  return_busy;
  logic                  command_arrives;

  // reset
  assign reset_active    = ~rst_n;

  // busy: a command for the SRAM
  assign command_busy    = command_valid;

  // busy: a read in the SRAM
  assign access_busy     = access_read;

  // busy: read data on the return crossbar
  assign return_busy     = rd_valid;

  // wake: the hub's command for this bank
  assign command_arrives = cmd_valid;

  assign unit_enable     = reset_active | command_busy | access_busy | return_busy | command_arrives;

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Command register (E1)
  // ---------------------------------------------------------------------------

  logic                  command_write;
  logic [ROW_BITS-1:0]   command_row;
  logic [1:0]            command_lane;
  logic [8:0]            command_wdata;
  logic [OWNER_BITS-1:0] command_owner;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (cmd_valid) begin
      command_write <= cmd_write;
      command_row   <= cmd_row;
      command_lane  <= cmd_lane;
      command_wdata <= cmd_wdata;
      command_owner <= cmd_owner;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM access (E2, gated clock)
  // ---------------------------------------------------------------------------

  logic        sram_clk;
  logic [31:0] sram_wdata;
  logic [31:0] sram_wmask;
  logic [31:0] sram_rdata;

  sfdec_clkgate u_clkgate (
    .clk     (unit_clk),
    .enable  (command_valid),
    .scan_en (scan_en),
    .gclk    (sram_clk)
  );

  assign sram_wdata = {5'd0, command_wdata, command_wdata, command_wdata};

  always_comb begin
    sram_wmask = '0;
    case (command_lane)
      2'd0:    sram_wmask[8:0]   = 9'h1ff;
      2'd1:    sram_wmask[17:9]  = 9'h1ff;
      default: sram_wmask[26:18] = 9'h1ff;
    endcase
  end

  // Scan shift must not disturb the memory
  sfdec_sram u_sram (
    .clk    (sram_clk),
    .enable (command_valid & ~scan_en),
    .write  (command_write),
    .addr   (command_row),
    .wdata  (sram_wdata),
    .wmask  (sram_wmask),
    .rdata  (sram_rdata)
  );

  // Read tag travels beside the access
  logic [OWNER_BITS-1:0] access_owner;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
    end else begin
      access_read <= command_valid & ~command_write;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (command_valid) begin
      access_owner <= command_owner;
    end
  end

  // ---------------------------------------------------------------------------
  // Read register (E3), placed at the SRAM's data pins
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= access_read;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (access_read) begin
      rd_owner <= access_owner;
      rd_data  <= sram_rdata[WORD_BITS-1:0];
    end
  end

endmodule
