// =============================================================================
// lane_port_miter.sv : lane port against a mutant, behind hub and banks
// =============================================================================

module lane_port_miter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lane side of both ports
  input  logic             read_want,
  input  logic [11:0]      read_addr,
  input  logic             fix_want,
  input  logic             fix_write,
  input  logic [11:0]      fix_addr,
  input  logic [1:0]       fix_lane,
  input  logic [8:0]       fix_wdata,

  // Other requesters, left free to cover any traffic of the writer, the
  // search, lane 1 and the reader
  input  logic [4:0]       other_valid,
  input  logic [4:0]       other_write,
  input  logic [4:0][11:0] other_addr,
  input  logic [4:0][1:0]  other_lane,
  input  logic [4:0][8:0]  other_wdata
);

  localparam int LANE0 = 2;  // hub requester of lane 0

  // ---------------------------------------------------------------------------
  // Original port on lane 0's requester
  // ---------------------------------------------------------------------------

  logic              original_read_take;
  logic              original_fix_take;
  logic              original_fix_granted;
  logic              original_word_valid_read;
  logic              original_word_valid_fix;
  logic [26:0]       original_word_data;
  logic              original_req_valid;
  logic              original_req_write;
  logic [11:0]       original_req_addr;
  logic [1:0]        original_req_lane;
  logic [8:0]        original_req_wdata;

  logic [4:0]        req_valid;
  logic [4:0]        req_write;
  logic [4:0][11:0]  req_addr;
  logic [4:0][1:0]   req_lane;
  logic [4:0][8:0]   req_wdata;
  logic [4:0]        req_grant;
  logic [4:0]        rsp_valid;
  logic [4:0][26:0]  rsp_data;

  sfdec_lane_port u_original (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_want       (read_want),
    .read_addr       (read_addr),
    .read_take       (original_read_take),
    .fix_want        (fix_want),
    .fix_write       (fix_write),
    .fix_addr        (fix_addr),
    .fix_lane        (fix_lane),
    .fix_wdata       (fix_wdata),
    .fix_take        (original_fix_take),
    .fix_granted     (original_fix_granted),
    .word_valid_read (original_word_valid_read),
    .word_valid_fix  (original_word_valid_fix),
    .word_data       (original_word_data),
    .req_valid       (original_req_valid),
    .req_write       (original_req_write),
    .req_addr        (original_req_addr),
    .req_lane        (original_req_lane),
    .req_wdata       (original_req_wdata),
    .req_grant       (req_grant[LANE0]),
    .rsp_valid       (rsp_valid[LANE0]),
    .rsp_data        (rsp_data[LANE0])
  );

  always_comb begin
    req_valid        = other_valid;
    req_write        = other_write;
    req_addr         = other_addr;
    req_lane         = other_lane;
    req_wdata        = other_wdata;
    req_valid[LANE0] = original_req_valid;
    req_write[LANE0] = original_req_write;
    req_addr[LANE0]  = original_req_addr;
    req_lane[LANE0]  = original_req_lane;
    req_wdata[LANE0] = original_req_wdata;
  end

  // ---------------------------------------------------------------------------
  // Hub and banks
  // ---------------------------------------------------------------------------

  logic [7:0]        bank_cmd_valid;
  logic [7:0]        bank_cmd_write;
  logic [7:0][8:0]   bank_cmd_row;
  logic [7:0][1:0]   bank_cmd_lane;
  logic [7:0][8:0]   bank_cmd_wdata;
  logic [7:0][2:0]   bank_cmd_owner;
  logic [7:0]        bank_rd_valid;
  logic [7:0][2:0]   bank_rd_owner;
  logic [7:0][26:0]  bank_rd_data;

  sfdec_hub u_hub (
    .clk            (clk),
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
    .bank_rd_data   (bank_rd_data)
  );

  // The proof cuts out the SRAM macros, because only their read data
  // depends on them, not when a word returns
  for (genvar b = 0; b < 8; b++) begin : g_bank
    sfdec_bank u_bank (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .cmd_valid (bank_cmd_valid[b]),
      .cmd_write (bank_cmd_write[b]),
      .cmd_row   (bank_cmd_row[b]),
      .cmd_lane  (bank_cmd_lane[b]),
      .cmd_wdata (bank_cmd_wdata[b]),
      .cmd_owner (bank_cmd_owner[b]),
      .rd_valid  (bank_rd_valid[b]),
      .rd_owner  (bank_rd_owner[b]),
      .rd_data   (bank_rd_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Mutant port on the same inputs
  // ---------------------------------------------------------------------------

  logic              mutant_read_take;
  logic              mutant_fix_take;
  logic              mutant_fix_granted;
  logic              mutant_word_valid_read;
  logic              mutant_word_valid_fix;
  logic [26:0]       mutant_word_data;
  logic              mutant_req_valid;
  logic              mutant_req_write;
  logic [11:0]       mutant_req_addr;
  logic [1:0]        mutant_req_lane;
  logic [8:0]        mutant_req_wdata;

  // The mutant takes the original's grant and response. Where their outputs
  // agree in every cycle, the hub and banks answer it exactly as they
  // answer the original.
  sfdec_lane_port_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .read_want       (read_want),
    .read_addr       (read_addr),
    .read_take       (mutant_read_take),
    .fix_want        (fix_want),
    .fix_write       (fix_write),
    .fix_addr        (fix_addr),
    .fix_lane        (fix_lane),
    .fix_wdata       (fix_wdata),
    .fix_take        (mutant_fix_take),
    .fix_granted     (mutant_fix_granted),
    .word_valid_read (mutant_word_valid_read),
    .word_valid_fix  (mutant_word_valid_fix),
    .word_data       (mutant_word_data),
    .req_valid       (mutant_req_valid),
    .req_write       (mutant_req_write),
    .req_addr        (mutant_req_addr),
    .req_lane        (mutant_req_lane),
    .req_wdata       (mutant_req_wdata),
    .req_grant       (req_grant[LANE0]),
    .rsp_valid       (rsp_valid[LANE0]),
    .rsp_data        (rsp_data[LANE0])
  );

  // ---------------------------------------------------------------------------
  // Every output equal in every cycle
  // ---------------------------------------------------------------------------

  always_comb begin
    assert (mutant_read_take       == original_read_take);
    assert (mutant_fix_take        == original_fix_take);
    assert (mutant_fix_granted     == original_fix_granted);
    assert (mutant_word_valid_read == original_word_valid_read);
    assert (mutant_word_valid_fix  == original_word_valid_fix);
    assert (mutant_word_data       == original_word_data);
    assert (mutant_req_valid       == original_req_valid);
    assert (mutant_req_write       == original_req_write);
    assert (mutant_req_addr        == original_req_addr);
    assert (mutant_req_lane        == original_req_lane);
    assert (mutant_req_wdata       == original_req_wdata);
  end

endmodule
