// =============================================================================
// sfdec_regs_ring.sv : ring-side registers and status copy
// =============================================================================

module sfdec_regs_ring
  import sfdec_pkg::*;
#(
  parameter int APPLY_BITS  = 15 * SUBCHANNELS + 4,
  parameter int STATUS_BITS = 2 * SUBCHANNELS + 65
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Ring node
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  // Reserved bits of written values are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]            reg_rdata,

  // Apply crossing
  output logic                   apply_req,
  output logic [APPLY_BITS-1:0]  apply_bundle,
  input  logic                   apply_ack,
  input  logic [3:0]             apply_result,

  // Status crossing
  input  logic                   status_req,
  input  logic [STATUS_BITS-1:0] status_bundle,
  output logic                   status_ack
);

  // Register map
  localparam logic [7:0]  ADDR_ID            = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL       = 8'h01;
  localparam logic [7:0]  ADDR_LOCK_MISSES   = 8'h02;
  localparam logic [7:0]  ADDR_STATUS        = 8'h03;
  localparam logic [7:0]  ADDR_DROPPED       = 8'h04;
  localparam logic [7:0]  ADDR_CORRECTED     = 8'h05;
  localparam logic [7:0]  ADDR_UNCORRECTABLE = 8'h06;
  localparam logic [7:0]  ADDR_SUPERFRAMES   = 8'h07;
  localparam logic [4:0]  ADDR_SUBCH         = 5'b00010;
  localparam logic [23:0] ID_DESIGN          = 24'h5F_DEC1;
  localparam logic [3:0]  ALL_LAYER_REVISION = 4'h5;
  localparam logic [3:0]  METAL_REVISION     = 4'h0;

  // ---------------------------------------------------------------------------
  // Configuration copies
  // ---------------------------------------------------------------------------

  logic [SUBCHANNELS-1:0]               subch_enable;
  logic [SUBCHANNELS-1:0][4:0]          subch_size;
  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] subch_base;
  logic [3:0]                           lock_misses;

  logic subch_write;
  logic misses_write;

  assign subch_write  = reg_write & (reg_addr[7:3] == ADDR_SUBCH);
  assign misses_write = reg_write & (reg_addr == ADDR_LOCK_MISSES);

  // The gated clocks also run while reset is asserted, as in the ring node
  logic config_clk;

  sfdec_clkgate u_config_clkgate (
    .clk     (clk),
    .enable  (subch_write | misses_write | ~rst_n),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      subch_enable <= '0;
      subch_size   <= '0;
      subch_base   <= '0;
    end else if (subch_write) begin
      subch_enable[reg_addr[2:0]] <= reg_wdata[0];
      subch_size[reg_addr[2:0]]   <= reg_wdata[12:8];
      subch_base[reg_addr[2:0]]   <= reg_wdata[24:16];
    end
  end

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_misses <= 4'd3;
    end else if (misses_write) begin
      lock_misses <= reg_wdata[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Apply
  // ---------------------------------------------------------------------------

  logic                  apply_start;
  logic                  apply_busy;
  logic                  apply_capture;
  logic                  apply_done;
  logic [APPLY_BITS-1:0] apply_data;
  logic [3:0]            result_held;
  logic                  last_accepted;
  logic                  last_refused;
  logic [2:0]            refuse_reason;

  assign apply_start = reg_write & (reg_addr == ADDR_CONTROL) & reg_wdata[0];

  always_comb begin
    apply_data = '0;
    for (int c = 0; c < SUBCHANNELS; c++) begin
      apply_data[15*c +: 15] = {subch_base[c], subch_size[c], subch_enable[c]};
    end
    apply_data[15*SUBCHANNELS +: 4] = lock_misses;
  end

  sfdec_handshake_sender #(
    .WIDTH      (APPLY_BITS),
    .CLOCK_GATE (1'b1)
  ) u_apply_tx (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .send    (apply_start),
    .data    (apply_data),
    .busy    (apply_busy),
    .capture (apply_capture),
    .done    (apply_done),
    .req     (apply_req),
    .bundle  (apply_bundle),
    .ack     (apply_ack),
    .active  ()
  );

  // Result registers clock only as the acknowledge is taken and committed
  logic result_clk;

  sfdec_clkgate u_result_clkgate (
    .clk     (clk),
    .enable  (apply_capture | apply_done | ~rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_held <= '0;
    end else if (apply_capture) begin
      result_held <= apply_result;
    end
  end

  // Result is {accepted, reason}
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_accepted <= 1'b0;
      last_refused  <= 1'b0;
      refuse_reason <= '0;
    end else if (apply_done) begin
      last_accepted <= result_held[3];
      last_refused  <= ~result_held[3];
      refuse_reason <= result_held[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy
  // ---------------------------------------------------------------------------

  logic [STATUS_BITS-1:0] status_data;
  logic                   status_commit;
  logic [STATUS_BITS-1:0] status;

  sfdec_handshake_receiver #(
    .WIDTH      (STATUS_BITS),
    .CLOCK_GATE (1'b1)
  ) u_status_rx (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .req     (status_req),
    .bundle  (status_bundle),
    .ack     (status_ack),
    .data    (status_data),
    .commit  (status_commit),
    .done    (1'b1),
    .active  ()
  );

  // Snapshot clocked at its commit
  logic status_clk;

  sfdec_clkgate u_status_clkgate (
    .clk     (clk),
    .enable  (status_commit | ~rst_n),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else if (status_commit) begin
      status <= status_data;
    end
  end

  // Snapshot fields
  logic [SUBCHANNELS-1:0] status_lock;
  logic                   status_configured;
  logic [SUBCHANNELS-1:0] status_deferred;
  logic [15:0]            count_dropped;
  logic [15:0]            count_corrected;
  logic [15:0]            count_uncorrectable;
  logic [15:0]            count_superframes;

  assign status_lock         = status[7:0];
  assign status_configured   = status[8];
  assign status_deferred     = status[16:9];
  assign count_dropped       = status[32:17];
  assign count_corrected     = status[48:33];
  assign count_uncorrectable = status[64:49];
  assign count_superframes   = status[80:65];

  // ---------------------------------------------------------------------------
  // Revision
  // ---------------------------------------------------------------------------

  // Bits 7:4 count the layouts made on all layers, bits 3:0 the metal-only
  // changes of the current one. Every bit has tie cells of its own, so that
  // a metal-only change can set any bit without spare cells.
  localparam logic [7:0] REVISION = {ALL_LAYER_REVISION, METAL_REVISION};

  logic [7:0] revision;

  for (genvar i = 0; i < 8; i++) begin : g_revision
    sfdec_revision #(
      .VALUE (REVISION[i])
    ) u_revision (
      .value (revision[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------

  always_comb begin
    reg_rdata = '0;
    case (reg_addr)
      ADDR_ID:            reg_rdata = {ID_DESIGN, revision};
      ADDR_CONTROL:       reg_rdata[0] = apply_busy;
      ADDR_LOCK_MISSES:   reg_rdata[3:0] = lock_misses;
      ADDR_STATUS: begin
        reg_rdata[0]     = status_configured;
        reg_rdata[1]     = apply_busy;
        reg_rdata[2]     = last_refused;
        reg_rdata[3]     = last_accepted;
        reg_rdata[6:4]   = refuse_reason;
        reg_rdata[15:8]  = status_lock;
        reg_rdata[23:16] = status_deferred;
      end
      ADDR_DROPPED:       reg_rdata[15:0] = count_dropped;
      ADDR_CORRECTED:     reg_rdata[15:0] = count_corrected;
      ADDR_UNCORRECTABLE: reg_rdata[15:0] = count_uncorrectable;
      ADDR_SUPERFRAMES:   reg_rdata[15:0] = count_superframes;
      default: begin
        if (reg_addr[7:3] == ADDR_SUBCH) begin
          reg_rdata[0]     = subch_enable[reg_addr[2:0]];
          reg_rdata[12:8]  = subch_size[reg_addr[2:0]];
          reg_rdata[24:16] = subch_base[reg_addr[2:0]];
        end
      end
    endcase
  end

endmodule
