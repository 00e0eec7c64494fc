// =============================================================================
// sfdec_writer.sv : input writer for logical frames
// =============================================================================

module sfdec_writer
  import sfdec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Viterbi link
  input  logic                                  vit_valid,
  input  logic [7:0]                            vit_data,
  input  logic                                  vit_erasure,
  input  logic [2:0]                            vit_subch,
  input  logic                                  vit_cif,
  output logic                                  vit_ready,

  // Applied configuration
  input  logic [SUBCHANNELS-1:0]                cfg_enable,
  input  logic [SUBCHANNELS-1:0][4:0]           cfg_size,
  input  logic [SUBCHANNELS-1:0][ROW_BITS-1:0]  cfg_base,
  input  logic [SUBCHANNELS-1:0]                cfg_restart,

  // Slot ownership
  input  logic [SUBCHANNELS-1:0]                own_valid,
  input  logic [SUBCHANNELS-1:0][2:0]           own_slot,

  // Bank request port
  output logic                                  req_valid,
  output logic                                  req_write,
  output logic [ADDR_BITS-1:0]                  req_addr,
  output logic [1:0]                            req_lane,
  output logic [8:0]                            req_wdata,
  input  logic                                  req_grant,

  // Events
  output logic                                  frame_done_valid,
  input  logic                                  frame_done_ready,
  output logic [2:0]                            frame_done_subch,
  output logic [2:0]                            frame_done_slot,
  output logic                                  ev_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    PAD,
    WRITE
  } state_t;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  logic       accept;
  logic       consume;
  logic       strobe_taken;
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_erasure;
  logic [2:0] in_subch;
  logic       in_cif;

  assign accept = vit_valid & vit_ready;

  // Ready drops for the cycle after every accepted byte, so the input
  // register never needs a second entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      vit_ready <= 1'b0;
    end else begin
      in_valid  <= accept | (in_valid & ~consume);
      vit_ready <= ~accept & (~in_valid | consume);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data    <= 8'd0;
      in_erasure <= 1'b0;
      in_subch   <= 3'd0;
      in_cif     <= 1'b0;
    end else if (accept) begin
      in_data    <= vit_data;
      in_erasure <= vit_erasure;
      in_subch   <= vit_subch;
      in_cif     <= vit_cif;
    end else if (strobe_taken) begin
      in_cif     <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Unit clock
  // ---------------------------------------------------------------------------

  // The input register above stays on clk, because it samples the link in
  // every cycle. Every other register of the writer runs on unit_clk.
  logic       unit_clk;
  logic       unit_enable;
  logic       in_reset;
  logic       wake_byte;
  logic       wake_restart;
  logic       busy_state;
  logic       busy_frame_done;
  logic       busy_dropped;
  state_t     state;

  // Reset asserted. The gate stays open in reset, because a simulation
  // that starts in reset sees no reset edge to clear the registers.
  assign in_reset        = ~rst_n;

  // Byte captured from the link
  assign wake_byte       = in_valid;

  // Subchannel restart
  assign wake_restart    = |cfg_restart;

  // Padding or write in flight
  assign busy_state      = state != IDLE;

  // Frame event not yet taken
  assign busy_frame_done = frame_done_valid;

  // Dropped byte strobe
  assign busy_dropped    = ev_dropped;

  assign unit_enable = in_reset
                     | wake_byte
                     | wake_restart
                     | busy_state
                     | busy_frame_done
                     | busy_dropped;

  sfdec_clkgate u_unit_clkgate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // ---------------------------------------------------------------------------
  // Subchannel state
  // ---------------------------------------------------------------------------

  logic       padding;
  logic [2:0] held_subch;

  logic [SUBCHANNELS-1:0]               started;
  logic [SUBCHANNELS-1:0]               complete;
  logic [SUBCHANNELS-1:0]               pad_pending;
  logic [SUBCHANNELS-1:0]               init_pending;

  // Write position: column_addr holds the column's first word over 8
  logic [SUBCHANNELS-1:0][ROW_BITS-1:0] column_addr;
  logic [SUBCHANNELS-1:0][4:0]          column;
  logic [SUBCHANNELS-1:0][2:0]          word;
  logic [SUBCHANNELS-1:0][1:0]          lane;
  logic [SUBCHANNELS-1:0][2:0]          slot;

  // Lowest subchannel still to pad or start
  logic [SUBCHANNELS-1:0] pad_work;
  logic [2:0]             pad_pick;

  assign pad_work = pad_pending | init_pending;

  always_comb begin
    pad_pick = 3'd0;
    for (int c = SUBCHANNELS - 1; c >= 0; c--) begin
      if (pad_work[c]) begin
        pad_pick = 3'(c);
      end
    end
  end

  logic [2:0] current;

  always_comb begin
    case (state)
      WRITE:   current = held_subch;
      PAD:     current = pad_pick;
      default: current = in_subch;
    endcase
  end

  // Selected subchannel
  logic                current_enable;
  logic                current_started;
  logic                current_complete;
  logic                current_restart;
  logic                current_init;
  logic [4:0]          current_size;
  logic [ROW_BITS-1:0] current_base;
  logic [ROW_BITS-1:0] current_addr;
  logic [4:0]          current_column;
  logic [2:0]          current_word;
  logic [1:0]          current_lane;
  logic [2:0]          current_slot;
  logic [2:0]          free_slot;
  logic                current_owned;

  assign current_enable   = cfg_enable[current];
  assign current_started  = started[current];
  assign current_complete = complete[current];
  assign current_restart  = cfg_restart[current];
  assign current_init     = init_pending[current];
  assign current_size     = cfg_size[current];
  assign current_base     = cfg_base[current];
  assign current_addr     = column_addr[current];
  assign current_column   = column[current];
  assign current_word     = word[current];
  assign current_lane     = lane[current];
  assign current_slot     = slot[current];

  // The slot before the owned five is the only one left free
  assign free_slot = (own_slot[current] == 3'd0) ? 3'd5 : own_slot[current] - 3'd1;
  assign current_owned = own_valid[current] & (current_slot != free_slot);

  // ---------------------------------------------------------------------------
  // Position step
  // ---------------------------------------------------------------------------

  logic [4:0]          column_inc;
  logic                column_last;
  logic                row_last;
  logic                frame_last;
  logic [ROW_BITS-1:0] next_addr;
  logic [4:0]          next_column;
  logic [2:0]          next_word;
  logic [1:0]          next_lane;
  logic [2:0]          next_slot;

  assign column_inc  = current_column + 5'd1;
  assign column_last = column_inc == current_size;
  assign row_last    = (current_word == 3'd7) & (current_lane == 2'd2);
  assign frame_last  = column_last & row_last;

  always_comb begin
    next_addr   = current_addr + ROW_BITS'(1);
    next_column = column_inc;
    next_word   = current_word;
    next_lane   = current_lane;
    next_slot   = current_slot;
    if (column_last) begin
      next_addr   = current_addr - ROW_BITS'(current_column);
      next_column = 5'd0;
      if (current_lane == 2'd2) begin
        next_lane = 2'd0;
        next_word = current_word + 3'd1;
      end else begin
        next_lane = current_lane + 2'd1;
      end
      if (row_last) begin
        if (current_slot == 3'd5) begin
          next_addr = current_base;
          next_slot = 3'd0;
        end else begin
          next_addr = current_addr + ROW_BITS'(1);
          next_slot = current_slot + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic byte_ready;
  logic byte_disabled;
  logic byte_dropped;
  logic byte_write;
  logic pad_write;
  logic init_now;
  logic issue;
  logic step;

  assign byte_ready    = (state == IDLE) & in_valid & ~in_cif;
  assign byte_disabled = ~current_enable;
  assign byte_dropped  = current_enable & (~current_started | current_restart | current_complete);
  assign byte_write    = current_enable & current_started & ~current_restart & ~current_complete & ~current_owned;
  assign strobe_taken  = (state == IDLE) & in_valid & in_cif;

  assign init_now  = (state == PAD) & (|pad_work) & current_init;
  assign pad_write = (state == PAD) & (|pad_work) & ~current_init & ~current_restart & ~current_owned;
  // A frame event not yet taken by the search holds the next write back
  logic frame_held;

  assign frame_held = frame_done_valid & ~frame_done_ready;
  assign issue      = ((byte_ready & byte_write) | pad_write) & ~frame_held;
  assign consume    = byte_ready & (byte_disabled | byte_dropped | (byte_write & ~frame_held));

  // A write for a subchannel restarted meanwhile moves nothing on
  assign step = (state == WRITE) & req_grant & current_started & ~current_restart;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      padding <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (strobe_taken) begin
            state <= PAD;
          end else if (issue) begin
            state   <= WRITE;
            padding <= 1'b0;
          end
        end
        PAD: begin
          if (~|pad_work) begin
            state <= IDLE;
          end else if (issue) begin
            state   <= WRITE;
            padding <= 1'b1;
          end
        end
        default: begin
          if (req_grant) begin
            state <= padding ? PAD : IDLE;
          end
        end
      endcase
    end
  end

  // Subchannel flags
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= '0;
      complete     <= '0;
      pad_pending  <= '0;
      init_pending <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (cfg_restart[c]) begin
          started[c]      <= 1'b0;
          complete[c]     <= 1'b0;
          pad_pending[c]  <= 1'b0;
          init_pending[c] <= 1'b0;
        end else begin
          if (strobe_taken) begin
            complete[c]     <= 1'b0;
            pad_pending[c]  <= cfg_enable[c] & started[c] & ~complete[c];
            init_pending[c] <= cfg_enable[c] & ~started[c];
          end
          if (init_now && current == 3'(c)) begin
            started[c]      <= 1'b1;
            init_pending[c] <= 1'b0;
          end
          if (step && frame_last && current == 3'(c)) begin
            if (padding) begin
              pad_pending[c] <= 1'b0;
            end else begin
              complete[c]    <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Write position, loaded at the frame start or stepped after a grant
  logic load;

  assign load = init_now | step;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_addr <= '0;
      column      <= '0;
      word        <= '0;
      lane        <= '0;
      slot        <= '0;
    end else begin
      for (int c = 0; c < SUBCHANNELS; c++) begin
        if (load && current == 3'(c)) begin
          column_addr[c] <= init_now ? current_base : next_addr;
          column[c]      <= init_now ? 5'd0 : next_column;
          word[c]        <= init_now ? 3'd0 : next_word;
          lane[c]        <= init_now ? 2'd0 : next_lane;
          slot[c]        <= init_now ? 3'd0 : next_slot;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank request (E0)
  // ---------------------------------------------------------------------------

  assign req_write = 1'b1;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (issue) begin
      req_valid <= 1'b1;
    end else if (req_grant) begin
      req_valid <= 1'b0;
    end
  end

  // Padding is an erased zero byte
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_addr   <= '0;
      req_lane   <= 2'd0;
      req_wdata  <= 9'd0;
      held_subch <= 3'd0;
    end else if (issue) begin
      req_addr   <= {current_addr, current_word};
      req_lane   <= current_lane;
      req_wdata  <= (state == PAD) ? 9'h100 : {in_erasure, in_data};
      held_subch <= current;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // A held event belongs to the subchannel's old values, so its restart
  // drops it together with the search's pending one.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_valid <= 1'b0;
      ev_dropped       <= 1'b0;
    end else begin
      frame_done_valid <= (step & frame_last) | (frame_held & ~cfg_restart[frame_done_subch]);
      ev_dropped       <= byte_ready & byte_dropped;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_done_subch <= 3'd0;
      frame_done_slot  <= 3'd0;
    end else if (step && frame_last) begin
      frame_done_subch <= current;
      frame_done_slot  <= current_slot;
    end
  end

endmodule
