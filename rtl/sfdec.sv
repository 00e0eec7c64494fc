// =============================================================================
// sfdec.sv : DAB+ superframe recovery and RS(120,110) decoder
// =============================================================================

module sfdec
  import sfdec_pkg::*;
#(
  parameter int LANES = 2
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Viterbi link
  input  logic        vit_valid,
  input  logic [7:0]  vit_data,
  input  logic        vit_erasure,
  input  logic [2:0]  vit_subch,
  input  logic        vit_cif,
  output logic        vit_ready,

  // Corrected stream
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser,
  input  logic        m_axis_tready,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  localparam int REQUESTERS = LANES + 3;
  localparam int REQ_READER = LANES + 2;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_clk_mux;
  logic ring_rst_sync_n;

  sfdec_clkrst u_clkrst (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .test_mode       (test_mode),
    .core_rst_n      (core_rst_n),
    .ring_clk_mux    (ring_clk_mux),
    .ring_rst_sync_n (ring_rst_sync_n)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Register ring and configuration
  // ---------------------------------------------------------------------------

  logic                     reg_write;
  logic [7:0]               reg_addr;
  logic [31:0]              reg_wdata;
  logic [31:0]              reg_rdata;

  logic [SUBCHANNELS-1:0]                cfg_enable;
  logic [SUBCHANNELS-1:0][4:0]           cfg_size;
  logic [SUBCHANNELS-1:0][ROW_BITS-1:0]  cfg_base;
  logic [3:0]                            cfg_misses;
  logic [SUBCHANNELS-1:0]                cfg_restart;

  logic [SUBCHANNELS-1:0]   sf_owned;
  logic [SUBCHANNELS-1:0]   lock;
  logic                     ev_dropped;
  logic [1:0]               ev_corrected;
  logic [1:0]               ev_uncorrectable;
  logic                     ev_superframe;

  sfdec_ring u_ring (
    .clk        (ring_clk_mux),
    .rst_n      (ring_rst_sync_n),
    .scan_en    (scan_en),
    .in_valid   (ring_in_valid),
    .in_first   (ring_in_first),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_first  (ring_out_first),
    .out_data   (ring_out_data),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  sfdec_regs u_regs (
    .ring_clk         (ring_clk_mux),
    .ring_rst_n       (ring_rst_sync_n),
    .scan_en          (scan_en),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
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

  // ---------------------------------------------------------------------------
  // Bank requesters
  // ---------------------------------------------------------------------------

  logic [REQUESTERS-1:0]                 req_valid;
  logic [REQUESTERS-1:0]                 req_write;
  logic [REQUESTERS-1:0][ADDR_BITS-1:0]  req_addr;
  logic [REQUESTERS-1:0][1:0]            req_lane;
  logic [REQUESTERS-1:0][8:0]            req_wdata;
  logic [REQUESTERS-1:0]                 req_grant;
  logic [REQUESTERS-1:0]                 rsp_valid;
  logic [REQUESTERS-1:0][WORD_BITS-1:0]  rsp_data;

  // Slot ownership and superframe flow
  logic [SUBCHANNELS-1:0]        own_valid;
  logic [SUBCHANNELS-1:0][2:0]   own_slot;

  logic        frame_done_valid;
  logic        frame_done_ready;
  logic [2:0]  frame_done_subch;
  logic [2:0]  frame_done_slot;

  logic [SUBCHANNELS-1:0]        sf_formed;

  logic        sf_start_valid;
  logic        sf_start_ready;
  logic [2:0]  sf_start_subch;
  logic [2:0]  sf_start_slot;

  logic        chk_valid;
  logic        chk_ready;
  logic [2:0]  chk_subch;
  logic [2:0]  chk_slot;
  logic        chk_done;
  logic        chk_pass;

  logic                  rd_start_valid;
  logic                  rd_start_ready;
  logic [2:0]            rd_subch;
  logic [ROW_BITS-1:0]   rd_base;
  logic [4:0]            rd_size;
  logic [2:0]            rd_slot;
  logic                  rd_uncorrectable;
  logic                  rd_done;

  logic [LANES-1:0]                 job_valid;
  logic [LANES-1:0]                 job_ready;
  logic [LANES-1:0][2:0]            job_subch;
  logic [LANES-1:0][ROW_BITS-1:0]   job_base;
  logic [LANES-1:0][4:0]            job_size;
  logic [LANES-1:0][2:0]            job_slot;
  logic [LANES-1:0][4:0]            job_column;
  logic [LANES-1:0]                 done_valid;
  logic [LANES-1:0][2:0]            done_subch;
  logic [LANES-1:0]                 done_corrected;
  logic [LANES-1:0]                 done_uncorrectable;

  // Bank ports
  logic [BANKS-1:0]                   bank_cmd_valid;
  logic [BANKS-1:0]                   bank_cmd_write;
  logic [BANKS-1:0][ROW_BITS-1:0]     bank_cmd_row;
  logic [BANKS-1:0][1:0]              bank_cmd_lane;
  logic [BANKS-1:0][8:0]              bank_cmd_wdata;
  logic [BANKS-1:0][OWNER_BITS-1:0]   bank_cmd_owner;
  logic [BANKS-1:0]                   bank_rd_valid;
  logic [BANKS-1:0][OWNER_BITS-1:0]   bank_rd_owner;
  logic [BANKS-1:0][WORD_BITS-1:0]    bank_rd_data;

  // ---------------------------------------------------------------------------
  // Input writer
  // ---------------------------------------------------------------------------

  sfdec_writer u_writer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .vit_valid        (vit_valid),
    .vit_data         (vit_data),
    .vit_erasure      (vit_erasure),
    .vit_subch        (vit_subch),
    .vit_cif          (vit_cif),
    .vit_ready        (vit_ready),
    .cfg_enable       (cfg_enable),
    .cfg_size         (cfg_size),
    .cfg_base         (cfg_base),
    .cfg_restart      (cfg_restart),
    .own_valid        (own_valid),
    .own_slot         (own_slot),
    .req_valid        (req_valid[REQ_WRITER]),
    .req_write        (req_write[REQ_WRITER]),
    .req_addr         (req_addr[REQ_WRITER]),
    .req_lane         (req_lane[REQ_WRITER]),
    .req_wdata        (req_wdata[REQ_WRITER]),
    .req_grant        (req_grant[REQ_WRITER]),
    .frame_done_valid (frame_done_valid),
    .frame_done_ready (frame_done_ready),
    .frame_done_subch (frame_done_subch),
    .frame_done_slot  (frame_done_slot),
    .ev_dropped       (ev_dropped)
  );

  // ---------------------------------------------------------------------------
  // Superframe search and lock
  // ---------------------------------------------------------------------------

  sfdec_search u_search (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .cfg_size         (cfg_size),
    .cfg_base         (cfg_base),
    .cfg_misses       (cfg_misses),
    .cfg_restart      (cfg_restart),
    .frame_done_valid (frame_done_valid),
    .frame_done_ready (frame_done_ready),
    .frame_done_subch (frame_done_subch),
    .frame_done_slot  (frame_done_slot),
    .sf_start_valid   (sf_start_valid),
    .sf_start_ready   (sf_start_ready),
    .sf_start_subch   (sf_start_subch),
    .sf_start_slot    (sf_start_slot),
    .chk_valid        (chk_valid),
    .chk_ready        (chk_ready),
    .chk_subch        (chk_subch),
    .chk_slot         (chk_slot),
    .chk_done         (chk_done),
    .chk_pass         (chk_pass),
    .lock             (lock),
    .sf_formed        (sf_formed),
    .req_valid        (req_valid[REQ_SEARCH]),
    .req_write        (req_write[REQ_SEARCH]),
    .req_addr         (req_addr[REQ_SEARCH]),
    .req_lane         (req_lane[REQ_SEARCH]),
    .req_wdata        (req_wdata[REQ_SEARCH]),
    .req_grant        (req_grant[REQ_SEARCH]),
    .rsp_valid        (rsp_valid[REQ_SEARCH]),
    .rsp_data         (rsp_data[REQ_SEARCH])
  );

  // ---------------------------------------------------------------------------
  // Bank scheduler: hub, crossbar, job queue and dispatch
  // ---------------------------------------------------------------------------

  sfdec_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_size           (cfg_size),
    .cfg_base           (cfg_base),
    .cfg_restart        (cfg_restart),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_lane           (req_lane),
    .req_wdata          (req_wdata),
    .req_grant          (req_grant),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .bank_cmd_valid     (bank_cmd_valid),
    .bank_cmd_write     (bank_cmd_write),
    .bank_cmd_row       (bank_cmd_row),
    .bank_cmd_lane      (bank_cmd_lane),
    .bank_cmd_wdata     (bank_cmd_wdata),
    .bank_cmd_owner     (bank_cmd_owner),
    .bank_rd_valid      (bank_rd_valid),
    .bank_rd_owner      (bank_rd_owner),
    .bank_rd_data       (bank_rd_data),
    .sf_start_valid     (sf_start_valid),
    .sf_start_ready     (sf_start_ready),
    .sf_start_subch     (sf_start_subch),
    .sf_start_slot      (sf_start_slot),
    .chk_valid          (chk_valid),
    .chk_ready          (chk_ready),
    .chk_subch          (chk_subch),
    .chk_slot           (chk_slot),
    .chk_done           (chk_done),
    .chk_pass           (chk_pass),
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
    .ev_uncorrectable   (ev_uncorrectable)
  );

  // A superframe is owned from its fifth frame's completion until its last
  // beat, first while its event waits for the search and then while the
  // scheduler holds it
  assign sf_owned = sf_formed | own_valid;

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  sfdec_bank u_bank [BANKS-1:0] (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .cmd_valid  (bank_cmd_valid),
    .cmd_write  (bank_cmd_write),
    .cmd_row    (bank_cmd_row),
    .cmd_lane   (bank_cmd_lane),
    .cmd_wdata  (bank_cmd_wdata),
    .cmd_owner  (bank_cmd_owner),
    .rd_valid   (bank_rd_valid),
    .rd_owner   (bank_rd_owner),
    .rd_data    (bank_rd_data)
  );

  // ---------------------------------------------------------------------------
  // RS lanes
  // ---------------------------------------------------------------------------

  sfdec_lane u_lane [LANES-1:0] (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_subch          (job_subch),
    .job_base           (job_base),
    .job_size           (job_size),
    .job_slot           (job_slot),
    .job_column         (job_column),
    .req_valid          (req_valid[REQ_LANE0 +: LANES]),
    .req_write          (req_write[REQ_LANE0 +: LANES]),
    .req_addr           (req_addr[REQ_LANE0 +: LANES]),
    .req_lane           (req_lane[REQ_LANE0 +: LANES]),
    .req_wdata          (req_wdata[REQ_LANE0 +: LANES]),
    .req_grant          (req_grant[REQ_LANE0 +: LANES]),
    .rsp_valid          (rsp_valid[REQ_LANE0 +: LANES]),
    .rsp_data           (rsp_data[REQ_LANE0 +: LANES]),
    .done_valid         (done_valid),
    .done_subch         (done_subch),
    .done_corrected     (done_corrected),
    .done_uncorrectable (done_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Output reader
  // ---------------------------------------------------------------------------

  sfdec_reader u_reader (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .rd_start_valid   (rd_start_valid),
    .rd_start_ready   (rd_start_ready),
    .rd_subch         (rd_subch),
    .rd_base          (rd_base),
    .rd_size          (rd_size),
    .rd_slot          (rd_slot),
    .rd_uncorrectable (rd_uncorrectable),
    .rd_done          (rd_done),
    .req_valid        (req_valid[REQ_READER]),
    .req_write        (req_write[REQ_READER]),
    .req_addr         (req_addr[REQ_READER]),
    .req_lane         (req_lane[REQ_READER]),
    .req_wdata        (req_wdata[REQ_READER]),
    .req_grant        (req_grant[REQ_READER]),
    .rsp_valid        (rsp_valid[REQ_READER]),
    .rsp_data         (rsp_data[REQ_READER]),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tuser     (m_axis_tuser),
    .m_axis_tready    (m_axis_tready)
  );

  assign ev_superframe = rd_done;

endmodule
