// =============================================================================
// sfdec_regs.sv : configuration and status registers across both clocks
// =============================================================================

module sfdec_regs
  import sfdec_pkg::*;
(
  // Clock gates of both sides
  input  logic                                scan_en,

  // Ring side
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                reg_write,
  input  logic [7:0]                          reg_addr,
  input  logic [31:0]                         reg_wdata,
  output logic [31:0]                         reg_rdata,

  // Core side
  input  logic                                clk,
  input  logic                                rst_n,
  output logic [SUBCHANNELS-1:0]              cfg_enable,
  output logic [SUBCHANNELS-1:0][4:0]         cfg_size,
  output logic [SUBCHANNELS-1:0][ROW_BITS-1:0] cfg_base,
  output logic [3:0]                          cfg_misses,
  output logic [SUBCHANNELS-1:0]              cfg_restart,
  input  logic [SUBCHANNELS-1:0]              sf_owned,
  input  logic [SUBCHANNELS-1:0]              lock,
  input  logic                                ev_dropped,
  input  logic [1:0]                          ev_corrected,
  input  logic [1:0]                          ev_uncorrectable,
  input  logic                                ev_superframe
);

  // Bundles: eight subchannels of {base, size, enable} and the miss count,
  // and the snapshot of lock, configured, deferred and four counters
  localparam int APPLY_BITS  = 15 * SUBCHANNELS + 4;
  localparam int STATUS_BITS = 2 * SUBCHANNELS + 65;

  // Crossings, synchronized inside the handshake blocks
  logic                   apply_req;
  logic [APPLY_BITS-1:0]  apply_bundle;
  logic                   apply_ack;
  logic [3:0]             apply_result;
  logic                   status_req;
  logic [STATUS_BITS-1:0] status_bundle;
  logic                   status_ack;

  // ---------------------------------------------------------------------------
  // Ring clock domain
  // ---------------------------------------------------------------------------

  sfdec_regs_ring #(
    .APPLY_BITS  (APPLY_BITS),
    .STATUS_BITS (STATUS_BITS)
  ) u_ring_side (
    .clk           (ring_clk),
    .rst_n         (ring_rst_n),
    .scan_en       (scan_en),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .apply_req     (apply_req),
    .apply_bundle  (apply_bundle),
    .apply_ack     (apply_ack),
    .apply_result  (apply_result),
    .status_req    (status_req),
    .status_bundle (status_bundle),
    .status_ack    (status_ack)
  );

  // ---------------------------------------------------------------------------
  // Core clock domain
  // ---------------------------------------------------------------------------

  sfdec_regs_core #(
    .APPLY_BITS  (APPLY_BITS),
    .STATUS_BITS (STATUS_BITS)
  ) u_core_side (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .apply_req        (apply_req),
    .apply_bundle     (apply_bundle),
    .apply_ack        (apply_ack),
    .apply_result     (apply_result),
    .status_req       (status_req),
    .status_bundle    (status_bundle),
    .status_ack       (status_ack),
    .cfg_enable       (cfg_enable),
    .cfg_size         (cfg_size),
    .cfg_base         (cfg_base),
    .cfg_misses       (cfg_misses),
    .cfg_restart      (cfg_restart),
    .sf_owned         (sf_owned),
    .lock             (lock),
    .ev_dropped       (ev_dropped),
    .ev_corrected     (ev_corrected),
    .ev_uncorrectable (ev_uncorrectable),
    .ev_superframe    (ev_superframe)
  );

endmodule
