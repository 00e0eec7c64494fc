// =============================================================================
// sfdec_search.sv : superframe search, lock and header check
// =============================================================================

module sfdec_search
  import sfdec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Applied configuration
  input  logic [SUBCHANNELS-1:0]                cfg_enable,
  input  logic [SUBCHANNELS-1:0][4:0]           cfg_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0]  cfg_base,
  input  logic [3:0]                            cfg_misses,
  input  logic [SUBCHANNELS-1:0]                cfg_restart,

  // Completed frames
  input  logic                                  frame_done_valid,
  output logic                                  frame_done_ready,
  input  logic [2:0]                            frame_done_subch,
  input  logic [2:0]                            frame_done_slot,

  // Superframe start
  output logic                                  sf_start_valid,
  input  logic                                  sf_start_ready,
  output logic [2:0]                            sf_start_subch,
  output logic [2:0]                            sf_start_slot,

  // Header check after correction
  input  logic                                  chk_valid,
  output logic                                  chk_ready,
  input  logic [2:0]                            chk_subch,
  input  logic [2:0]                            chk_slot,
  output logic                                  chk_done,
  output logic                                  chk_pass,

  output logic [SUBCHANNELS-1:0]                lock,
  output logic [SUBCHANNELS-1:0]                sf_formed,

  // Bank request port
  output logic                                  req_valid,
  output logic                                  req_write,
  output logic [ADDR_BITS-1:0]                  req_addr,
  output logic [1:0]                            req_lane,
  output logic [8:0]                            req_wdata,
  input  logic                                  req_grant,
  input  logic                                  rsp_valid,
  input  logic [WORD_BITS-1:0]                  rsp_data
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    READ,
    RESULT
  } state_t;

  localparam logic [3:0] HEADER_BYTES = 4'd11;

  state_t                 state;
  logic [SUBCHANNELS-1:0] pending;

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  logic unit_clk;
  logic unit_enable;
  logic in_reset;
  logic wake_frame_done;
  logic wake_check;
  logic wake_restart;
  logic busy_sequence;
  logic busy_pending;
  logic busy_start;
  logic busy_check_done;

  // Reset asserted. The gate stays open in reset, because a simulation
  // that starts in reset sees no reset edge to clear the registers.
  assign in_reset        = ~rst_n;

  // Frame event from the writer
  assign wake_frame_done = frame_done_valid;

  // Header check request
  assign wake_check      = chk_valid;

  // Subchannel restart
  assign wake_restart    = |cfg_restart;

  // Test in progress
  assign busy_sequence   = state != IDLE;

  // Frame events waiting
  assign busy_pending    = |pending;

  // Superframe start strobe
  assign busy_start      = sf_start_valid;

  // Check result strobe
  assign busy_check_done = chk_done;

  assign unit_enable = in_reset
                     | wake_frame_done
                     | wake_check
                     | wake_restart
                     | busy_sequence
                     | busy_pending
                     | busy_start
                     | busy_check_done;

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Frame events
  // ---------------------------------------------------------------------------

  logic [SUBCHANNELS-1:0][2:0] pending_slot;
  logic [SUBCHANNELS-1:0][2:0] frame_count;
  logic [SUBCHANNELS-1:0][3:0] misses;

  logic [2:0] event_subch;
  logic [2:0] event_slot;
  logic       take_check;
  logic       take_event;
  logic       event_live;
  logic       event_locked;
  logic       event_test;
  logic       superframe_done;

  always_comb begin
    event_subch = 3'd0;
    for (int c = SUBCHANNELS - 1; c >= 0; c--) begin
      if (pending[c]) begin
        event_subch = 3'(c);
      end
    end
  end

  assign event_slot = pending_slot[event_subch];

  // One frame event per subchannel waits; the writer holds a second one
  assign frame_done_ready = ~pending[frame_done_subch];

  // Checks go first, and frames wait while a superframe start is unanswered
  assign chk_ready  = (state == IDLE);
  assign take_check = chk_ready & chk_valid;
  assign take_event = chk_ready & ~chk_valid & (|pending) & ~sf_start_valid;

  assign event_live      = take_event & ~cfg_restart[event_subch];
  assign event_locked    = lock[event_subch];
  assign event_test      = event_live & ~event_locked;
  assign superframe_done = event_live & event_locked & (frame_count[event_subch] == 3'd4);

  // ---------------------------------------------------------------------------
  // Test set-up
  // ---------------------------------------------------------------------------

  logic                test_check;
  logic                test_cancel;
  logic [2:0]          test_subch;
  logic [2:0]          test_slot;
  logic [4:0]          size;
  logic [ROW_BITS-1:0] frame_addr;
  logic [7:0]          slot_offset;
  logic [4:0]          setup_size;

  assign setup_size = cfg_size[test_subch];

  // size * slot for slot 0 to 5, by shift and add
  always_comb begin
    slot_offset = 8'd0;
    if (test_slot[2]) begin
      slot_offset = {1'b0, setup_size, 2'b00};
    end else if (test_slot[1]) begin
      slot_offset = {2'b00, setup_size, 1'b0};
    end
    if (test_slot[0]) begin
      slot_offset = slot_offset + {3'b000, setup_size};
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      test_check  <= 1'b0;
      test_cancel <= 1'b0;
      test_subch  <= 3'd0;
      test_slot   <= 3'd0;
      size        <= 5'd0;
      frame_addr  <= '0;
    end else begin
      if (take_check) begin
        test_check  <= 1'b1;
        test_cancel <= 1'b0;
        test_subch  <= chk_subch;
        test_slot   <= chk_slot;
      end else if (event_test) begin
        test_check  <= 1'b0;
        test_cancel <= 1'b0;
        test_subch  <= event_subch;
        test_slot   <= event_slot;
      end else if (state != IDLE && cfg_restart[test_subch]) begin
        test_cancel <= 1'b1;
      end
      if (state == SETUP) begin
        size       <= setup_size;
        frame_addr <= cfg_base[test_subch] + ROW_BITS'(slot_offset);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header reads, bytes 0 to 10
  // ---------------------------------------------------------------------------

  logic       issue;
  logic [3:0] issue_count;
  logic       issue_done;
  logic [4:0] column;
  logic [4:0] column_inc;
  logic [2:0] word;
  logic [1:0] lane;

  logic [2:0]      tag_count;
  logic [3:0][1:0] tag_lane;
  logic [1:0]      tag_write;
  logic [1:0]      tag_read;

  assign issue_done = issue_count == HEADER_BYTES;
  assign issue      = (state == READ) & ~issue_done & (~req_valid | req_grant) & (tag_count != 3'd4);
  assign column_inc = column + 5'd1;

  // Byte m sits at row m / size, column m mod size
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= 4'd0;
      column      <= 5'd0;
      word        <= 3'd0;
      lane        <= 2'd0;
    end else if (state == SETUP) begin
      issue_count <= 4'd0;
      column      <= 5'd0;
      word        <= 3'd0;
      lane        <= 2'd0;
    end else if (issue) begin
      issue_count <= issue_count + 4'd1;
      if (column_inc == size) begin
        column <= 5'd0;
        if (lane == 2'd2) begin
          lane <= 2'd0;
          word <= word + 3'd1;
        end else begin
          lane <= lane + 2'd1;
        end
      end else begin
        column <= column_inc;
      end
    end
  end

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

  // Lane of every read in flight, in issue order
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= 3'd0;
      tag_lane  <= '0;
      tag_write <= 2'd0;
      tag_read  <= 2'd0;
    end else begin
      if (issue) begin
        tag_lane[tag_write] <= lane;
        tag_write           <= tag_write + 2'd1;
      end
      if (rsp_valid) begin
        tag_read <= tag_read + 2'd1;
      end
      tag_count <= tag_count + {2'd0, issue} - {2'd0, rsp_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Response register (E4) and header test
  // ---------------------------------------------------------------------------

  logic       byte_valid;
  logic [8:0] byte_data;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= 9'd0;
    end else begin
      byte_valid <= rsp_valid;
      if (rsp_valid) begin
        case (tag_lane[tag_read])
          2'd0:    byte_data <= rsp_data[8:0];
          2'd1:    byte_data <= rsp_data[17:9];
          default: byte_data <= rsp_data[26:18];
        endcase
      end
    end
  end

  logic [3:0]  byte_count;
  logic [15:0] header;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        erased;
  logic        byte3_zero;
  logic        both_zero;
  logic        pass;

  sfdec_fire u_fire (
    .crc      (crc),
    .data     (byte_data[7:0]),
    .crc_next (crc_next)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 4'd0;
      header     <= 16'd0;
      crc        <= 16'd0;
      erased     <= 1'b0;
      byte3_zero <= 1'b0;
      both_zero  <= 1'b0;
    end else if (state == SETUP) begin
      byte_count <= 4'd0;
      crc        <= 16'd0;
      erased     <= 1'b0;
      both_zero  <= 1'b0;
    end else if (byte_valid) begin
      byte_count <= byte_count + 4'd1;
      erased     <= erased | byte_data[8];
      case (byte_count)
        4'd0:    header[15:8] <= byte_data[7:0];
        4'd1:    header[7:0]  <= byte_data[7:0];
        default: crc          <= crc_next;
      endcase
      if (byte_count == 4'd3) begin
        byte3_zero <= byte_data[7:0] == 8'd0;
      end
      if (byte_count == 4'd4) begin
        both_zero <= byte3_zero & (byte_data[7:0] == 8'd0);
      end
    end
  end

  assign pass = (crc == header) & ~erased & ~both_zero;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_check || event_test) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= READ;
        end
        READ: begin
          if (byte_valid && byte_count == HEADER_BYTES - 4'd1) begin
            state <= RESULT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      chk_done <= 1'b0;
      chk_pass <= 1'b0;
    end else begin
      chk_done <= (state == RESULT) & test_check;
      if (state == RESULT) begin
        chk_pass <= pass;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lock per subchannel
  // ---------------------------------------------------------------------------

  logic [3:0] miss_limit;
  logic [4:0] miss_next;
  logic       result_live;

  assign miss_limit  = (cfg_misses == 4'd0) ? 4'd1 : cfg_misses;
  assign miss_next   = {1'b0, misses[test_subch]} + 5'd1;
  assign result_live = (state == RESULT) & ~test_cancel & ~cfg_restart[test_subch];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending      <= '0;
      pending_slot <= '0;
      lock         <= '0;
      frame_count  <= '0;
      misses       <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (cfg_restart[c]) begin
          pending[c]     <= 1'b0;
          lock[c]        <= 1'b0;
          frame_count[c] <= 3'd0;
          misses[c]      <= 4'd0;
        end else begin
          if (frame_done_valid && frame_done_ready && frame_done_subch == 3'(c)) begin
            pending[c]      <= 1'b1;
            pending_slot[c] <= frame_done_slot;
          end else if (take_event && event_subch == 3'(c)) begin
            pending[c]      <= 1'b0;
          end

          // Frames of the superframe being formed
          if (event_live && event_locked && event_subch == 3'(c)) begin
            frame_count[c] <= superframe_done ? 3'd0 : frame_count[c] + 3'd1;
          end

          if (result_live && test_subch == 3'(c)) begin
            if (test_check) begin
              if (pass) begin
                misses[c] <= 4'd0;
              end else if (miss_next >= {1'b0, miss_limit}) begin
                lock[c]        <= 1'b0;
                frame_count[c] <= 3'd0;
                misses[c]      <= 4'd0;
              end else begin
                misses[c] <= miss_next[3:0];
              end
            end else if (pass && cfg_enable[c]) begin
              lock[c]        <= 1'b1;
              frame_count[c] <= 3'd1;
              misses[c]      <= 4'd0;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Formed superframes
  // ---------------------------------------------------------------------------

  // A superframe is owned from the completion of its fifth frame, but the
  // scheduler holds it only from the start register on. Until then its fifth
  // frame's event waits at the writer or in pending, and the configuration's
  // decision reads it here. With an event pending, the writer's is the next
  // frame but one of the count.
  logic [SUBCHANNELS-1:0] writer_event;
  logic [SUBCHANNELS-1:0] fifth_pending;
  logic [SUBCHANNELS-1:0] fifth_at_writer;
  logic [SUBCHANNELS-1:0] start_held;

  always_comb begin
    for (int c = 0; c < SUBCHANNELS; c++) begin
      writer_event[c]    = frame_done_valid & (frame_done_subch == 3'(c));
      fifth_pending[c]   = pending[c] & (frame_count[c] == 3'd4);
      fifth_at_writer[c] = writer_event[c] & (frame_count[c] == (pending[c] ? 3'd3 : 3'd4));
      start_held[c]      = sf_start_valid & (sf_start_subch == 3'(c));
      sf_formed[c]       = (lock[c] & (fifth_pending[c] | fifth_at_writer[c])) | start_held[c];
    end
  end

  // First slot is four frames back from the frame just completed
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_start_valid <= 1'b0;
      sf_start_subch <= 3'd0;
      sf_start_slot  <= 3'd0;
    end else if (superframe_done) begin
      sf_start_valid <= 1'b1;
      sf_start_subch <= event_subch;
      sf_start_slot  <= (event_slot >= 3'd4) ? event_slot - 3'd4 : event_slot + 3'd2;
    end else if (sf_start_ready || cfg_restart[sf_start_subch]) begin
      sf_start_valid <= 1'b0;
    end
  end

endmodule
