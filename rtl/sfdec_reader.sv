// =============================================================================
// sfdec_reader.sv : superframe readout to the AXI4-Stream port
// =============================================================================

module sfdec_reader
  import sfdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Superframe to send
  input  logic                 rd_start_valid,
  output logic                 rd_start_ready,
  input  logic [2:0]           rd_subch,
  input  logic [ROW_BITS-1:0]  rd_base,
  input  logic [4:0]           rd_size,
  input  logic [2:0]           rd_slot,
  input  logic                 rd_uncorrectable,
  output logic                 rd_done,

  // Bank request port
  output logic                 req_valid,
  output logic                 req_write,
  output logic [ADDR_BITS-1:0] req_addr,
  output logic [1:0]           req_lane,
  output logic [8:0]           req_wdata,
  input  logic                 req_grant,
  input  logic                 rsp_valid,
  // Erasure flags are not sent on the stream
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0] rsp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Corrected stream
  output logic                 m_axis_tvalid,
  output logic [31:0]          m_axis_tdata,
  output logic [3:0]           m_axis_tkeep,
  output logic                 m_axis_tlast,
  output logic [3:0]           m_axis_tuser,
  input  logic                 m_axis_tready
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  // Bytes requested but not yet sent may fill the assembly and output beats
  localparam logic [3:0] CREDIT = 4'd8;

  state_t state;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;
  logic reset_active;
  logic superframe_busy;
  logic done_pending;
  logic start_offered;

  // reset
  assign reset_active    = ~rst_n;

  // busy: a superframe in setup or readout
  assign superframe_busy = (state != IDLE);

  // busy: the done strobe still high
  assign done_pending    = rd_done;

  // wake: the scheduler offers a superframe
  assign start_offered   = rd_start_valid;

  assign unit_enable     = reset_active | superframe_busy | done_pending | start_offered;

  // A beat waiting on m_axis_tready only occurs in RUN, so the gate stays
  // open for it without a path from the port into the enable.
  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Superframe parameters
  // ---------------------------------------------------------------------------

  logic                take_start;
  logic [ROW_BITS-1:0] base;
  logic [4:0]          size;
  logic [2:0]          first_slot;
  logic [3:0]          user;

  assign rd_start_ready = (state == IDLE);
  assign take_start     = rd_start_valid & rd_start_ready;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      base       <= '0;
      size       <= 5'd0;
      first_slot <= 3'd0;
      user       <= 4'd0;
    end else if (take_start) begin
      base       <= rd_base;
      size       <= rd_size;
      first_slot <= rd_slot;
      user       <= {rd_uncorrectable, rd_subch};
    end
  end

  // size * slot for slot 0 to 5, by shift and add
  logic [7:0] slot_offset;

  always_comb begin
    slot_offset = 8'd0;
    if (first_slot[2]) begin
      slot_offset = {1'b0, size, 2'b00};
    end else if (first_slot[1]) begin
      slot_offset = {2'b00, size, 1'b0};
    end
    if (first_slot[0]) begin
      slot_offset = slot_offset + {3'b000, size};
    end
  end

  // ---------------------------------------------------------------------------
  // Read position
  // ---------------------------------------------------------------------------

  logic                issue;
  logic                issue_done;
  logic [3:0]          credit;
  logic [ROW_BITS-1:0] frame_addr;
  logic [2:0]          slot;
  logic [2:0]          frame;
  logic [4:0]          column;
  logic [4:0]          column_inc;
  logic                column_last;
  logic [2:0]          word;
  logic [1:0]          lane;
  logic                row_last;
  logic                byte_last;
  logic [2:0]          tag_count;
  logic                beat_taken;

  assign column_inc  = column + 5'd1;
  assign column_last = column_inc == size;
  assign row_last    = (word == 3'd7) & (lane == 2'd2);

  // Superframe row 109 is row 13 of the fifth frame
  assign byte_last = column_last & (frame == 3'd4) & (word == 3'd4) & (lane == 2'd1);

  assign issue = (state == RUN) & ~issue_done & (credit != 4'd0) & (tag_count != 3'd4)
               & (~req_valid | req_grant);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_addr <= '0;
      slot       <= 3'd0;
      frame      <= 3'd0;
      column     <= 5'd0;
      word       <= 3'd0;
      lane       <= 2'd0;
      issue_done <= 1'b0;
    end else if (state == SETUP) begin
      frame_addr <= base + ROW_BITS'(slot_offset);
      slot       <= first_slot;
      frame      <= 3'd0;
      column     <= 5'd0;
      word       <= 3'd0;
      lane       <= 2'd0;
      issue_done <= 1'b0;
    end else if (issue) begin
      issue_done <= byte_last;
      if (!column_last) begin
        column <= column_inc;
      end else begin
        column <= 5'd0;
        if (lane == 2'd2) begin
          lane <= 2'd0;
          word <= word + 3'd1;
        end else begin
          lane <= lane + 2'd1;
        end
        if (row_last) begin
          frame <= frame + 3'd1;
          if (slot == 3'd5) begin
            slot       <= 3'd0;
            frame_addr <= base;
          end else begin
            slot       <= slot + 3'd1;
            frame_addr <= frame_addr + ROW_BITS'(size);
          end
        end
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 4'd0;
    end else if (state == SETUP) begin
      credit <= CREDIT;
    end else begin
      credit <= credit - {3'd0, issue} + (beat_taken ? 4'd4 : 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Bank request (E0)
  // ---------------------------------------------------------------------------

  assign req_write = 1'b0;
  assign req_lane  = 2'd0;
  assign req_wdata = 9'd0;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_addr  <= '0;
    end else if (issue) begin
      req_valid <= 1'b1;
      req_addr  <= {frame_addr + ROW_BITS'(column), word};
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  // Lane and last flag of every read in flight, in issue order
  logic [3:0][2:0] tags;
  logic [1:0]      tag_write;
  logic [1:0]      tag_read;
  logic [2:0]      tag_head;

  assign tag_head = tags[tag_read];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tags      <= '0;
      tag_write <= 2'd0;
      tag_read  <= 2'd0;
      tag_count <= 3'd0;
    end else begin
      if (issue) begin
        tags[tag_write] <= {byte_last, lane};
        tag_write       <= tag_write + 2'd1;
      end
      if (rsp_valid) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + {2'd0, issue} - {2'd0, rsp_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Response register (E4)
  // ---------------------------------------------------------------------------

  logic       byte_valid;
  logic       byte_final;
  logic [7:0] byte_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_final <= 1'b0;
      byte_data  <= 8'd0;
    end else begin
      byte_valid <= rsp_valid;
      if (rsp_valid) begin
        byte_final <= tag_head[2];
        case (tag_head[1:0])
          2'd0:    byte_data <= rsp_data[7:0];
          2'd1:    byte_data <= rsp_data[16:9];
          default: byte_data <= rsp_data[25:18];
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat assembly
  // ---------------------------------------------------------------------------

  logic [31:0] pack_data;
  logic [1:0]  pack_count;
  logic        pack_full;
  logic        pack_last;
  logic [3:0]  pack_keep;
  logic        pack_move;
  logic        beat_complete;

  assign beat_taken    = m_axis_tvalid & m_axis_tready;
  assign pack_move     = pack_full & (~m_axis_tvalid | m_axis_tready);
  assign beat_complete = byte_valid & ((pack_count == 2'd3) | byte_final);

  // Byte placed in the beat, upper bytes cleared at a beat's start
  logic [31:0] pack_next;

  always_comb begin
    pack_next = pack_data;
    case (pack_count)
      2'd0:    pack_next         = {24'd0, byte_data};
      2'd1:    pack_next[15:8]   = byte_data;
      2'd2:    pack_next[23:16]  = byte_data;
      default: pack_next[31:24]  = byte_data;
    endcase
  end

  // The credit keeps a byte from arriving while a full beat waits, so the
  // byte path never looks at tready.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_data  <= 32'd0;
      pack_count <= 2'd0;
    end else if (byte_valid) begin
      pack_data  <= pack_next;
      pack_count <= byte_final ? 2'd0 : pack_count + 2'd1;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_full <= 1'b0;
      pack_last <= 1'b0;
      pack_keep <= 4'h0;
    end else begin
      if (beat_complete) begin
        pack_full <= 1'b1;
        pack_last <= byte_final;
        pack_keep <= (pack_count == 2'd1) ? 4'h3 : 4'hf;
      end else if (pack_move) begin
        pack_full <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stream output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 32'd0;
      m_axis_tkeep  <= 4'h0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 4'h0;
    end else if (pack_move) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= pack_data;
      m_axis_tkeep  <= pack_keep;
      m_axis_tlast  <= pack_last;
      m_axis_tuser  <= user;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic sent_last;

  assign sent_last = beat_taken & m_axis_tlast;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      rd_done <= 1'b0;
    end else begin
      rd_done <= sent_last;
      case (state)
        IDLE: begin
          if (take_start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        default: begin
          if (sent_last) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The checks are off during reset. This use of rst_n is no synchronous
  // reset, so the lint warning on it is waived.
  /* verilator lint_off SYNCASYNCNET */

  assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid | pack_full | byte_valid | req_valid | (tag_count != 3'd0) |-> state == RUN)
    else $error("stream or read work outside a readout");

  /* verilator lint_on SYNCASYNCNET */

endmodule
