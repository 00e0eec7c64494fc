// =============================================================================
// sfdec_sched.sv : bank scheduler with hub and job queue
// =============================================================================

module sfdec_sched
  import sfdec_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Configuration
  input  logic [SUBCHANNELS-1:0][4:0]            cfg_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0]   cfg_base,
  input  logic [SUBCHANNELS-1:0]                 cfg_restart,

  // Bank requests
  input  logic [LANES+2:0]                       req_valid,
  input  logic [LANES+2:0]                       req_write,
  input  logic [LANES+2:0][ADDR_BITS-1:0]        req_addr,
  input  logic [LANES+2:0][1:0]                  req_lane,
  input  logic [LANES+2:0][8:0]                  req_wdata,
  output logic [LANES+2:0]                       req_grant,
  output logic [LANES+2:0]                       rsp_valid,
  output logic [LANES+2:0][WORD_BITS-1:0]        rsp_data,

  // Bank ports
  output logic [BANKS-1:0]                       bank_cmd_valid,
  output logic [BANKS-1:0]                       bank_cmd_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]         bank_cmd_row,
  output logic [BANKS-1:0][1:0]                  bank_cmd_lane,
  output logic [BANKS-1:0][8:0]                  bank_cmd_wdata,
  output logic [BANKS-1:0][OWNER_BITS-1:0]       bank_cmd_owner,
  input  logic [BANKS-1:0]                       bank_rd_valid,
  input  logic [BANKS-1:0][OWNER_BITS-1:0]       bank_rd_owner,
  input  logic [BANKS-1:0][WORD_BITS-1:0]        bank_rd_data,

  // Search
  input  logic                                   sf_start_valid,
  output logic                                   sf_start_ready,
  input  logic [2:0]                             sf_start_subch,
  input  logic [2:0]                             sf_start_slot,
  output logic                                   chk_valid,
  input  logic                                   chk_ready,
  output logic [2:0]                             chk_subch,
  output logic [2:0]                             chk_slot,
  input  logic                                   chk_done,
  // The superframe is read out whether its header passed or not, and the
  // lock that follows from the result is kept by the search.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                   chk_pass,
  /* verilator lint_on UNUSEDSIGNAL */

  // Lanes
  output logic [LANES-1:0]                       job_valid,
  input  logic [LANES-1:0]                       job_ready,
  output logic [LANES-1:0][2:0]                  job_subch,
  output logic [LANES-1:0][ROW_BITS-1:0]         job_base,
  output logic [LANES-1:0][4:0]                  job_size,
  output logic [LANES-1:0][2:0]                  job_slot,
  output logic [LANES-1:0][4:0]                  job_column,
  input  logic [LANES-1:0]                       done_valid,
  input  logic [LANES-1:0][2:0]                  done_subch,
  input  logic [LANES-1:0]                       done_corrected,
  input  logic [LANES-1:0]                       done_uncorrectable,

  // Reader
  output logic                                   rd_start_valid,
  input  logic                                   rd_start_ready,
  output logic [2:0]                             rd_subch,
  output logic [ROW_BITS-1:0]                    rd_base,
  output logic [4:0]                             rd_size,
  output logic [2:0]                             rd_slot,
  output logic                                   rd_uncorrectable,
  input  logic                                   rd_done,

  // Ownership and events
  output logic [SUBCHANNELS-1:0]                 own_valid,
  output logic [SUBCHANNELS-1:0][2:0]            own_slot,
  output logic [1:0]                             ev_corrected,
  output logic [1:0]                             ev_uncorrectable
);

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;
  logic reset_active;
  logic hub_enable;
  logic jobs_enable;

  // reset
  assign reset_active = ~rst_n;

  assign unit_enable  = reset_active | hub_enable | jobs_enable;

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Hub and return crossbar
  // ---------------------------------------------------------------------------

  sfdec_hub #(
    .REQUESTERS (LANES + 3)
  ) u_hub (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_lane       (req_lane),
    .req_wdata      (req_wdata),
    .req_grant      (req_grant),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .bank_cmd_valid (bank_cmd_valid),
    .bank_cmd_write (bank_cmd_write),
    .bank_cmd_row   (bank_cmd_row),
    .bank_cmd_lane  (bank_cmd_lane),
    .bank_cmd_wdata (bank_cmd_wdata),
    .bank_cmd_owner (bank_cmd_owner),
    .bank_rd_valid  (bank_rd_valid),
    .bank_rd_owner  (bank_rd_owner),
    .bank_rd_data   (bank_rd_data),
    .clock_enable   (hub_enable)
  );

  // ---------------------------------------------------------------------------
  // Job queue, dispatch and ownership
  // ---------------------------------------------------------------------------

  sfdec_jobs #(
    .LANES (LANES)
  ) u_jobs (
    .clk                (unit_clk),
    .rst_n              (rst_n),
    .cfg_size           (cfg_size),
    .cfg_base           (cfg_base),
    .cfg_restart        (cfg_restart),
    .sf_start_valid     (sf_start_valid),
    .sf_start_ready     (sf_start_ready),
    .sf_start_subch     (sf_start_subch),
    .sf_start_slot      (sf_start_slot),
    .chk_valid          (chk_valid),
    .chk_ready          (chk_ready),
    .chk_subch          (chk_subch),
    .chk_slot           (chk_slot),
    .chk_done           (chk_done),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_subch          (job_subch),
    .job_base           (job_base),
    .job_size           (job_size),
    .job_slot           (job_slot),
    .job_column         (job_column),
    .done_valid         (done_valid),
    .done_subch         (done_subch),
    .done_corrected     (done_corrected),
    .done_uncorrectable (done_uncorrectable),
    .rd_start_valid     (rd_start_valid),
    .rd_start_ready     (rd_start_ready),
    .rd_subch           (rd_subch),
    .rd_base            (rd_base),
    .rd_size            (rd_size),
    .rd_slot            (rd_slot),
    .rd_uncorrectable   (rd_uncorrectable),
    .rd_done            (rd_done),
    .own_valid          (own_valid),
    .own_slot           (own_slot),
    .ev_corrected       (ev_corrected),
    .ev_uncorrectable   (ev_uncorrectable),
    .clock_enable       (jobs_enable)
  );

endmodule
