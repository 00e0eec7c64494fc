// =============================================================================
// sfdec_ownership_tb.sv : superframe ownership against an apply's decision
// =============================================================================

module sfdec_ownership_tb;
  import sfdec_tb_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int CORE_RESET      = 60;     // clk cycles
  localparam int RING_RESET      = 14;     // ring_clk cycles
  localparam int POLLS           = 40;
  localparam int SNAPSHOT_POLLS  = 4;
  localparam int LAST_GAP        = 3;      // clk cycles between the last bytes
  localparam int SUPERFRAME_WAIT = 1500;   // clk cycles after the owner's last byte
  localparam int READOUT_WAIT    = 400;    // clk cycles
  localparam int LINK_WAIT       = 20000;  // clk cycles

  // Offsets d, clk cycles from the CONTROL write to the owner's last byte
  localparam int COARSE_FIRST    = 16;
  localparam int COARSE_STEP     = 8;
  localparam int COARSE_LAST     = 160;

  // The writer's grant of a byte comes three cycles after the cycle in which
  // the byte is accepted, and a switch in any of those three cycles takes
  // priority over the frame. Up to three offsets in a row may therefore lose
  // the superframe.
  localparam int MAX_LOST        = 3;

  // The clk cycles from the write to the apply's arrival in the core depend
  // on where the ring_clk edges fall in the clk period. The CONTROL packet
  // starts on an edge in this part of the period, away from the two phases at
  // which the count changes, so the decision keeps one offset from the write.
  localparam real PHASE_LOW      = 0.76;
  localparam real PHASE_HIGH     = 0.84;

  // Subchannels, sizes and bases (word address / 8)
  localparam int OWNER             = 2;
  localparam int OWNER_SIZE        = 1;
  localparam int OWNER_BASE        = 0;
  localparam int OWNER_MOVED       = 128;
  localparam int SEARCHED [2]      = '{3, 1};
  localparam int SEARCHED_SIZE [2] = '{2, 4};
  localparam int SEARCHED_BASE [2] = '{256, 384};
  localparam int NEWCOMER          = 4;
  localparam int NEWCOMER_CLEAR    = 64;
  localparam int NEWCOMER_BUSY     = 0;

  // Restart case, s = 1 throughout. The former user leaves frames that pass
  // the header test in the region that the mover takes.
  localparam int MOVER           = 7;
  localparam int MOVER_BASE      = 320;
  localparam int MOVER_MOVED     = 384;
  localparam int FORMER          = 5;
  localparam int QUEUED          = 5;      // subchannels 0 to 4, tested ahead of the mover
  localparam int QUEUED_STEP     = 64;     // subchannel c at base 64c
  localparam int NEXT_FIRST      = 4;      // clk cycles from frame X's last byte to the strobe
  localparam int NEXT_GAP        = 3;      // clk cycles between bytes of frame X + 1
  localparam int LOCK_WAIT       = 1500;   // clk cycles after the CONTROL write
  localparam int LATER_FRAMES    = 6;

  // Offsets w, clk cycles from frame X's last byte to the CONTROL write
  localparam int RESTART_FIRST   = -21;
  localparam int RESTART_STEP    = 14;
  localparam int RESTART_LAST    = 77;

  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_LOCK_MISSES = 8'h02;
  localparam logic [7:0] REG_STATUS      = 8'h03;
  localparam logic [7:0] REG_DROPPED     = 8'h04;
  localparam logic [7:0] REG_SUBCH       = 8'h10;

  // Cases
  typedef enum int {
    BUSY_DEFERRED,
    BUSY_REFUSED,
    IDLE_DEFERRED
  } case_t;

  // Outcome of one trial, in the order that they must follow along d
  typedef enum int {
    HELD,
    LOST,
    DROPPED,
    WRONG
  } outcome_t;

  int  seed;
  real period_ns;
  real ring_period_ns;
  int  mismatches;
  int  trials;

  rng_t rng;

  // ===========================================================================
  // Clocks, ports and the design
  // ===========================================================================

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;

  logic        vit_valid = 1'b0;
  logic [7:0]  vit_data = '0;
  logic        vit_erasure = 1'b0;
  logic [2:0]  vit_subch = '0;
  logic        vit_cif = 1'b0;
  logic        vit_ready;

  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [3:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b0;

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [5:0]  scan_in = '0;
  logic [5:0]  scan_out;

  sfdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vit_valid      (vit_valid),
    .vit_data       (vit_data),
    .vit_erasure    (vit_erasure),
    .vit_subch      (vit_subch),
    .vit_cif        (vit_cif),
    .vit_ready      (vit_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    period_ns = 8.7;
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns * 0.25);
    forever
      #(period_ns / 2.0) clk = ~clk;
  end

  // Offset so that the two clocks never share an edge
  initial begin
    ring_period_ns = 40.0;
    #(3.37);
    forever
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20)
      $error("%0.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // ===========================================================================
  // Viterbi link driver
  // ===========================================================================

  // Entry: {mark, cif, subch[2:0], erasure, data[7:0]}. A byte is presented
  // no earlier than the edge before its due cycle, so it is accepted at that
  // cycle when the link is free. Marked bytes record their acceptance cycle.
  logic [13:0] link_queue [$];
  longint      link_due [$];
  longint      marked_cycles [$];
  longint      cycle = 0;
  realtime     clk_rise = 0.0;
  logic        vit_marked = 1'b0;

  always @(posedge clk) begin
    cycle++;
    clk_rise = $realtime;

    if (vit_valid === 1'b1 && vit_ready === 1'b1 && vit_marked)
      marked_cycles.push_back(cycle);

    if (!vit_valid || vit_ready === 1'b1) begin
      if (rst_n && link_queue.size() > 0 && link_due[0] <= cycle + 1) begin
        vit_valid   <= 1'b1;
        vit_marked  <= link_queue[0][13];
        vit_cif     <= link_queue[0][12];
        vit_subch   <= link_queue[0][11:9];
        vit_erasure <= link_queue[0][8];
        vit_data    <= link_queue[0][7:0];
        void'(link_queue.pop_front());
        void'(link_due.pop_front());
      end else begin
        vit_valid  <= 1'b0;
        vit_marked <= 1'b0;
        vit_cif    <= 1'b0;
      end
    end
  end

  task automatic queue_byte(int c, sym_t symbol, bit cif, bit mark, longint due);
    link_queue.push_back({mark, cif, 3'(c), symbol});
    link_due.push_back(due);
  endtask

  task automatic wait_link_idle();
    int waited;

    waited = 0;
    while ((link_queue.size() != 0 || vit_valid !== 1'b0) && waited < LINK_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited == LINK_WAIT)
      $fatal(1, "link stalled for %0d cycles", LINK_WAIT);
  endtask

  // ===========================================================================
  // Stream monitor
  // ===========================================================================

  // One expected superframe at a time. Where strays are counted, a
  // superframe that is not expected is counted instead of ending the run.
  logic [7:0]  expected [$];
  bit          expecting;
  int          stream_subch = OWNER;
  int          beat;
  bit          stalled;
  logic [40:0] stalled_beat;
  bit          strays_counted = 1'b0;
  int          strays;
  logic [3:0]  stray_tuser;

  always @(posedge clk) begin
    logic [3:0] keep;
    logic       last;
    int         bytes;

    if (!rst_n) begin
      stalled = 0;
      beat = 0;
    end else begin
      if (stalled && (m_axis_tvalid !== 1'b1 ||
                      {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stalled_beat))
        mismatch($sformatf("stalled beat changed: valid %b tuser %h", m_axis_tvalid, m_axis_tuser));
      stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

      if (m_axis_tvalid === 1'b1 && !expecting) begin
        if (!strays_counted)
          $fatal(1, "superframe with tuser %h on the stream, none expected", m_axis_tuser);
        if (m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) begin
          strays++;
          stray_tuser = m_axis_tuser;
        end
      end else if (m_axis_tvalid === 1'b1) begin
        if (m_axis_tuser !== 4'(stream_subch))
          mismatch($sformatf("beat %0d: tuser %h, expected %h", beat, m_axis_tuser,
                             4'(stream_subch)));
        if (m_axis_tready === 1'b1) begin
          bytes = 110 * OWNER_SIZE;
          keep = 4 * beat + 4 <= bytes ? 4'hF : 4'h3;
          last = 4 * beat + 4 >= bytes;
          if (m_axis_tkeep !== keep || m_axis_tlast !== last)
            mismatch($sformatf("beat %0d: tkeep %h tlast %b, expected %h %b", beat, m_axis_tkeep,
                               m_axis_tlast, keep, last));
          for (int i = 0; i < 4; i++)
            if (4 * beat + i < bytes && m_axis_tdata[8 * i +: 8] !== expected[4 * beat + i])
              mismatch($sformatf("byte %0d: %h, expected %h", 4 * beat + i, m_axis_tdata[8 * i +: 8],
                                 expected[4 * beat + i]));
          beat++;
          if (last) begin
            expecting = 0;
            beat = 0;
          end
        end
      end
    end
  end

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  logic [7:0] ring_returned [6];
  int         ring_count;
  longint     served_cycle;
  event       served;
  bit         control_written;
  longint     control_cycle;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first)
        ring_count = 0;
      if (ring_count < 6)
        ring_returned[ring_count] = ring_out_data;
      ring_count++;
    end

  // One packet to the only node, hop count 0. The node serves a write on the
  // edge that takes the last data byte, and the first clk edge after it is
  // recorded as the write's cycle.
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data_in,
                             output logic [31:0] data_out);
    logic [7:0] packet [6];
    int         waited;

    packet[0] = {write, 7'h00};
    packet[1] = address;
    packet[2] = data_in[31:24];
    packet[3] = data_in[23:16];
    packet[4] = data_in[15:8];
    packet[5] = data_in[7:0];
    ring_count = 6;
    ring_returned[0] = 8'h00;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = i == 0;
      ring_in_data  = packet[i];
    end
    @(posedge ring_clk);
    served_cycle = cycle + 1;
    -> served;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;

    waited = 0;
    while (!(ring_count == 6 && ring_returned[0][6]) && waited < 20) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_count != 6 || ring_returned[0] != {write, 7'h40})
      $fatal(1, "ring packet to 0x%02h not served: header %h", address, ring_returned[0]);
    data_out = {ring_returned[2], ring_returned[3], ring_returned[4], ring_returned[5]};
  endtask

  task automatic ring_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] echo;
    ring_access(1'b1, address, data, echo);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  // CONTROL = 1 written in the background; returns once the node serves it,
  // with its cycle in control_cycle
  task automatic start_control_write();
    control_written = 0;
    fork
      begin
        ring_write(REG_CONTROL, 32'h1);
        control_written = 1;
      end
    join_none
    @(served);
    control_cycle = served_cycle;
  endtask

  function automatic logic [31:0] subch_word(int base, int size);
    return {7'h0, 9'(base), 3'h0, 5'(size), 7'h0, 1'b1};
  endfunction

  task automatic wait_apply(output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < POLLS);
    if (status[1])
      $fatal(1, "apply still in flight after %0d reads of STATUS", polls);
  endtask

  // STATUS read until the owner's DEFERRED bit, and its LOCK bit where
  // asked, has the wanted value, since a snapshot can lag the core
  task automatic read_owner_status(bit deferred, bit check_lock, bit lock,
                                   output logic [31:0] status);
    int polls;

    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while ((status[16 + OWNER] != deferred || (check_lock && status[8 + OWNER] != lock)) &&
               polls < SNAPSHOT_POLLS);
  endtask

  // Next ring_clk edge in the chosen part of the clk period
  task automatic align_ring();
    real phase;

    do begin
      @(posedge ring_clk);
      phase = ($realtime - clk_rise) / period_ns;
    end while (phase < PHASE_LOW || phase >= PHASE_HIGH);
  endtask

  // ===========================================================================
  // One trial
  // ===========================================================================

  function automatic string case_name(case_t test);
    case (test)
      BUSY_DEFERRED: return "search busy, change deferred";
      BUSY_REFUSED:  return "search busy, busy apply";
      default:       return "search idle, change deferred";
    endcase
  endfunction

  function automatic string outcome_name(outcome_t outcome, case_t test);
    case (outcome)
      HELD:    return test == BUSY_REFUSED ? "refused" : "deferred";
      LOST:    return "lost";
      DROPPED: return "dropped";
      default: return "wrong";
    endcase
  endfunction

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(negedge clk);
  endtask

  // Written SUBCH values, so that a trial rewrites only what differs
  logic [31:0] written [8];

  task automatic write_subch(int c, logic [31:0] value);
    if (written[c] !== value) begin
      ring_write(REG_SUBCH + 8'(c), value);
      written[c] = value;
    end
  endtask

  task automatic run_trial(case_t test, int d, output outcome_t outcome);
    logic [7:0] clean [];
    sym_t       received [];
    frame_t     owner_frames [$];
    frame_t     frames [3][5];
    frame_t     frame;
    logic [31:0] status;
    logic [31:0] result;
    logic [31:0] dropped;
    longint     planned [$];
    longint     last_cycle;
    int         subch [3];
    int         count;
    int         k;
    int         first_beat;
    int         waited;
    bit         searching;
    string      trial;

    trials++;
    searching = test != IDLE_DEFERRED;
    trial = $sformatf("%s, d = %0d", case_name(test), d);
    outcome = WRONG;

    // Superframe of the owner, clean, and frames that fail the Fire code
    sfcode::make_superframe(rng, OWNER_SIZE, 0, 0, clean);
    sfcode::inject(rng, OWNER_SIZE, clean, null, received);
    sfcode::split_frames(OWNER_SIZE, received, owner_frames);
    expected.delete();
    for (int n = 0; n < 110 * OWNER_SIZE; n++)
      expected.push_back(clean[n]);
    subch[0] = OWNER;
    for (int f = 0; f < 5; f++)
      frames[0][f] = owner_frames[f];
    count = 1;
    if (searching) begin
      for (int j = 0; j < 2; j++) begin
        subch[j + 1] = SEARCHED[j];
        for (int f = 0; f < 5; f++)
          frames[j + 1][f] = sfcode::junk_frame(rng, SEARCHED_SIZE[j]);
      end
      count = 3;
    end

    // Core reset and the starting configuration
    m_axis_tready = 1'b0;
    expecting = 0;
    stream_subch = OWNER;
    core_reset();
    write_subch(OWNER, subch_word(OWNER_BASE, OWNER_SIZE));
    for (int j = 0; j < 2; j++)
      write_subch(SEARCHED[j], searching ? subch_word(SEARCHED_BASE[j], SEARCHED_SIZE[j]) : 32'h0);
    write_subch(NEWCOMER, 32'h0);
    ring_write(REG_CONTROL, 32'h1);
    wait_apply(status);
    if (!status[3])
      $fatal(1, "%s: starting configuration refused, STATUS %h", trial, status);

    // Four frames whole, the fifth without its last byte, and meanwhile the
    // new values of the apply under test
    for (int f = 0; f < 5; f++)
      for (int j = 0; j < count; j++) begin
        frame = frames[j][f];
        for (int i = 0; i < frame.bytes.size() - (f == 4 ? 1 : 0); i++)
          queue_byte(subch[j], frame.bytes[i], j == 0 && i == 0, 0, 0);
      end
    expecting = 1;
    fork
      wait_link_idle();
      begin
        write_subch(OWNER, subch_word(OWNER_MOVED, OWNER_SIZE));
        if (test == BUSY_DEFERRED)
          write_subch(NEWCOMER, subch_word(NEWCOMER_CLEAR, 1));
        else if (test == BUSY_REFUSED)
          write_subch(NEWCOMER, subch_word(NEWCOMER_BUSY, 1));
      end
    join

    // CONTROL write, and the last bytes timed from its cycle: the searched
    // subchannels first, the owner last at d
    align_ring();
    start_control_write();
    marked_cycles.delete();
    for (int p = 0; p < count; p++) begin
      k = (p + 1) % count;
      frame = frames[k][4];
      planned.push_back(control_cycle + d - LAST_GAP * (count - 1 - p));
      queue_byte(subch[k], frame.bytes[frame.bytes.size() - 1], 0, 1, planned[p]);
    end
    wait (control_written);
    wait_apply(result);
    wait_link_idle();
    if (marked_cycles != planned) begin
      mismatch($sformatf("%s: last bytes taken at cycles %p, planned %p", trial, marked_cycles,
                         planned));
      return;
    end
    last_cycle = planned[count - 1];

    // Superframe held in readout, or none
    while (m_axis_tvalid !== 1'b1 && cycle < last_cycle + SUPERFRAME_WAIT)
      @(negedge clk);
    first_beat = int'(cycle - last_cycle);

    if (result[2]) begin

      // Refused: nothing changes in the core
      if (test != BUSY_REFUSED || result[6:4] != 3'd4) begin
        mismatch($sformatf("%s: apply refused with reason %0d", trial, result[6:4]));
        return;
      end
      if (m_axis_tvalid !== 1'b1) begin
        mismatch($sformatf("%s: apply refused, but the superframe never left", trial));
        return;
      end
      ring_read(REG_STATUS, status);
      if (status[16 + OWNER] !== 1'b0 || status[8 + OWNER] !== 1'b1) begin
        mismatch($sformatf("%s: refused, but DEFERRED %b LOCK %b", trial, status[23:16],
                           status[15:8]));
        return;
      end

      // A byte for the newcomer is counted only if the apply enabled it
      queue_byte(NEWCOMER, 9'h0A5, 0, 0, 0);
      wait_link_idle();
      repeat (40)
        @(posedge ring_clk);
      ring_read(REG_DROPPED, dropped);
      if (dropped !== 32'h0) begin
        mismatch($sformatf("%s: refused, but DROPPED %0d after a byte for subchannel %0d", trial,
                           dropped, NEWCOMER));
        return;
      end

    end else begin

      if (!result[3]) begin
        mismatch($sformatf("%s: no apply result, STATUS %h", trial, result));
        return;
      end
      if (m_axis_tvalid !== 1'b1) begin

        // No superframe: the owner switched before the completion
        ring_read(REG_STATUS, status);
        ring_read(REG_DROPPED, dropped);
        if (status[16 + OWNER] !== 1'b0 || status[8 + OWNER] !== 1'b0 || dropped > 1) begin
          mismatch($sformatf("%s: no superframe, DEFERRED %b LOCK %b DROPPED %0d", trial,
                             status[23:16], status[15:8], dropped));
          return;
        end
        outcome = dropped == 1 ? DROPPED : LOST;
        expecting = 0;
        $display("TRIAL case=%0d d=%0d outcome=%s", int'(test) + 1, d, outcome_name(outcome, test));
        return;
      end

      // Superframe held, so the change must be deferred
      if (test == BUSY_REFUSED) begin
        mismatch($sformatf("%s: busy apply accepted while the superframe is held", trial));
        return;
      end
      read_owner_status(1'b1, 1'b0, 1'b0, status);
      ring_read(REG_DROPPED, dropped);
      if (status[16 + OWNER] !== 1'b1 || dropped !== 32'h0) begin
        mismatch($sformatf("%s: superframe held, but DEFERRED %b DROPPED %0d", trial,
                           status[23:16], dropped));
        return;
      end

    end

    // Readout with the old values, then the switch of a deferred change
    m_axis_tready = 1'b1;
    waited = 0;
    while (expecting && waited < READOUT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    m_axis_tready = 1'b0;
    if (expecting) begin
      mismatch($sformatf("%s: readout did not end", trial));
      return;
    end
    // A snapshot can fall between the release and the restart
    read_owner_status(1'b0, 1'b1, test == BUSY_REFUSED, status);
    if (status[16 + OWNER] !== 1'b0 || status[8 + OWNER] !== (test == BUSY_REFUSED)) begin
      mismatch($sformatf("%s: after the readout DEFERRED %b LOCK %b", trial, status[23:16],
                         status[15:8]));
      return;
    end
    outcome = HELD;
    $display("TRIAL case=%0d d=%0d outcome=%s first_beat=%0d", int'(test) + 1, d,
             outcome_name(outcome, test), first_beat);
  endtask

  // ===========================================================================
  // Sweep of one case
  // ===========================================================================

  // The outcomes must run held, then at most MAX_LOST offsets lost, then
  // dropped. A coarse pass finds the first offset that is not held, and a
  // fine pass walks from the last held offset in steps of one.
  task automatic sweep(case_t test);
    outcome_t seen [int];
    outcome_t outcome;
    outcome_t previous;
    int       last_held;
    int       first_lost;
    int       last_lost;
    int       first_dropped;
    int       lost_run;
    int       widest;
    int       highest;
    bit       ordered;
    bit       wrong;
    string    name;

    name = case_name(test);

    // Coarse
    last_held = -1;
    for (int d = COARSE_FIRST; d <= COARSE_LAST; d += COARSE_STEP) begin
      run_trial(test, d, outcome);
      seen[d] = outcome;
      if (outcome == WRONG || outcome == DROPPED)
        break;
      if (outcome == HELD)
        last_held = d;
    end

    // Fine, until the first drop or a lost run over the limit
    wrong = 0;
    foreach (seen[d])
      wrong |= seen[d] == WRONG;
    if (last_held >= 0 && !wrong) begin
      lost_run = 0;
      for (int d = last_held + 1; d <= COARSE_LAST; d++) begin
        if (!seen.exists(d)) begin
          run_trial(test, d, outcome);
          seen[d] = outcome;
        end
        wrong |= seen[d] == WRONG;
        if (seen[d] == WRONG || seen[d] == DROPPED)
          break;
        if (seen[d] == LOST) begin
          lost_run++;
          if (lost_run > MAX_LOST)
            break;
        end else
          lost_run = 0;
      end
    end

    // Order along d, both ends, and the widest run of lost offsets
    ordered = 1;
    previous = HELD;
    first_lost = -1;
    last_lost = -1;
    first_dropped = -1;
    widest = 0;
    foreach (seen[d]) begin
      highest = d;
      if (seen[d] == WRONG)
        continue;
      if (seen[d] < previous)
        ordered = 0;
      previous = seen[d];
      if (seen[d] == LOST && first_lost < 0)
        first_lost = d;
      if (seen[d] == LOST)
        last_lost = d;
      if (seen[d] == DROPPED && first_dropped < 0)
        first_dropped = d;
    end
    if (first_lost >= 0)
      widest = (first_dropped >= 0 ? first_dropped : highest + 1) - first_lost;

    $display("SWEEP case=%0d trials=%0d last_held=%0d first_lost=%0d first_dropped=%0d lost_width=%0d",
             int'(test) + 1, seen.size(), last_held, first_lost, first_dropped, widest);

    if (wrong)
      return;
    if (seen[COARSE_FIRST] != HELD)
      mismatch($sformatf("%s: first offset d = %0d is %s, expected %s", name, COARSE_FIRST,
                         outcome_name(seen[COARSE_FIRST], test), outcome_name(HELD, test)));
    else if (first_dropped < 0)
      mismatch($sformatf("%s: no offset up to d = %0d dropped the last byte", name, COARSE_LAST));
    else if (!ordered)
      mismatch($sformatf("%s: outcomes out of order along d", name));
    else if (widest > MAX_LOST)
      mismatch($sformatf("%s: superframe lost from d = %0d to d = %0d, %0d or more offsets in a row, at most %0d allowed",
                         name, first_lost, last_lost, last_lost - first_lost + 1, MAX_LOST));
  endtask

  // ===========================================================================
  // Restart against a held frame event
  // ===========================================================================

  // Superframe of s = 1 whose five frames all pass the header test
  function automatic void header_superframe(output logic [7:0] sf []);
    cw_t         cw;
    logic [7:0]  head [11];
    logic [15:0] crc;

    sfcode::make_superframe(rng, 1, 0, 0, sf);
    for (int f = 1; f < 5; f++) begin
      for (int n = 0; n < 11; n++)
        head[n] = sf[24 * f + n];
      if (head[3] == 0 && head[4] == 0)
        head[4] = rng.byte_nonzero();
      crc = sfcode::fire_crc(head);
      sf[24 * f]     = crc[15:8];
      sf[24 * f + 1] = crc[7:0];
      sf[24 * f + 4] = head[4];
    end
    for (int k = 0; k < 110; k++)
      cw[k] = sf[k];
    sfcode::rs_encode(cw);
    for (int k = 110; k < 120; k++)
      sf[k] = cw[k];
  endfunction

  function automatic logic [31:0] restart_subch(int c, bit moved);
    if (c < QUEUED)
      return subch_word(QUEUED_STEP * c, 1);
    if (c == MOVER)
      return subch_word(moved ? MOVER_MOVED : MOVER_BASE, 1);
    return 32'h0;
  endfunction

  // Frame X of the mover completes at cycle T and waits in the search behind
  // the frames of the queued subchannels, so the event of frame X + 1 is
  // held at the writer. The CONTROL write at T + w moves the mover.
  task automatic run_restart_trial(int offset, output bit failed);
    logic [7:0]  former_sf [];
    logic [7:0]  spare_sf [];
    sym_t        received [];
    frame_t      former_frames [$];
    frame_t      spare_frames [$];
    frame_t      frames [QUEUED + 1];
    frame_t      next_frame;
    frame_t      frame;
    logic [31:0] status;
    logic [31:0] result;
    longint      planned [$];
    longint      start_cycle;
    longint      write_cycle;
    longint      last_cycle;
    real         start_phase;
    real         phase;
    int          subch [QUEUED + 1];
    int          lead;
    int          waited;
    bit          lock_after_switch;
    string       trial;

    trials++;
    failed = 1;
    trial = $sformatf("restart, w = %0d", offset);

    // Core reset and the former user alone
    m_axis_tready = 1'b0;
    expecting = 0;
    strays_counted = 0;
    core_reset();
    for (int c = 0; c < 8; c++)
      write_subch(c, c == FORMER ? subch_word(MOVER_MOVED, 1) : 32'h0);
    ring_write(REG_CONTROL, 32'h1);
    wait_apply(status);
    if (!status[3])
      $fatal(1, "%s: configuration of subchannel %0d refused, STATUS %h", trial, FORMER, status);

    // Six frames that pass the header test: one superframe, which is sent
    // whole, and the first frame of the next
    header_superframe(former_sf);
    sfcode::inject(rng, 1, former_sf, null, received);
    sfcode::split_frames(1, received, former_frames);
    sfcode::make_superframe(rng, 1, 0, 0, spare_sf);
    sfcode::inject(rng, 1, spare_sf, null, received);
    sfcode::split_frames(1, received, spare_frames);
    former_frames.push_back(spare_frames[0]);
    expected.delete();
    for (int n = 0; n < 110; n++)
      expected.push_back(former_sf[n]);
    stream_subch = FORMER;
    expecting = 1;
    m_axis_tready = 1'b1;
    foreach (former_frames[f])
      for (int i = 0; i < 24; i++)
        queue_byte(FORMER, former_frames[f].bytes[i], i == 0, 0, 0);
    wait_link_idle();
    waited = 0;
    while (expecting && waited < SUPERFRAME_WAIT + READOUT_WAIT) begin
      @(negedge clk);
      waited++;
    end
    if (expecting) begin
      mismatch($sformatf("%s: no superframe of subchannel %0d", trial, FORMER));
      expecting = 0;
      return;
    end
    strays_counted = 1;
    strays = 0;

    // The former user leaves, and the queued subchannels and the mover start
    for (int c = 0; c < 8; c++)
      write_subch(c, restart_subch(c, 0));
    ring_write(REG_CONTROL, 32'h1);
    wait_apply(status);
    if (!status[3])
      $fatal(1, "%s: starting configuration refused, STATUS %h", trial, status);

    // One CIF with every frame but its last byte, frames that fail the test
    for (int j = 0; j <= QUEUED; j++) begin
      subch[j] = j < QUEUED ? j : MOVER;
      frames[j] = sfcode::junk_frame(rng, 1);
      for (int i = 0; i < 23; i++)
        queue_byte(subch[j], frames[j].bytes[i], j == 0 && i == 0, 0, 0);
    end
    next_frame = sfcode::junk_frame(rng, 1);
    wait_link_idle();
    write_subch(MOVER, restart_subch(MOVER, 1));

    // The CONTROL packet starts on an edge in the chosen part of the clk
    // period, picked far enough ahead for the last bytes to come before the
    // write. Both clock periods are exact, so the write's cycle follows from
    // the phase.
    align_ring();
    start_cycle = cycle;
    start_phase = ($realtime - clk_rise) / period_ns;
    lead = -1;
    do begin
      lead++;
      phase = start_phase + lead * ring_period_ns / period_ns;
      phase = phase - $floor(phase);
      write_cycle = start_cycle + 1 +
                    longint'($floor(start_phase + (lead + 6) * ring_period_ns / period_ns));
      last_cycle = write_cycle - offset;
    end while (phase < PHASE_LOW || phase >= PHASE_HIGH ||
               last_cycle - LAST_GAP * QUEUED < start_cycle + 3);

    // Last bytes of frame X, then frame X + 1 whole from its CIF strobe.
    // The strobe keeps the writer one cycle longer than a byte.
    marked_cycles.delete();
    for (int j = 0; j <= QUEUED; j++) begin
      planned.push_back(last_cycle - LAST_GAP * (QUEUED - j));
      queue_byte(subch[j], frames[j].bytes[23], 0, 1, planned[j]);
    end
    for (int i = 0; i < 24; i++) begin
      planned.push_back(last_cycle + NEXT_FIRST + NEXT_GAP * i + (i > 0 ? 1 : 0));
      queue_byte(MOVER, next_frame.bytes[i], i == 0, 1, planned[QUEUED + 1 + i]);
    end

    repeat (lead)
      @(posedge ring_clk);
    start_control_write();
    wait (control_written);
    wait_apply(result);
    wait_link_idle();
    if (control_cycle != write_cycle || marked_cycles != planned) begin
      mismatch($sformatf("%s: stimulus off plan, write at %0d (planned %0d), bytes at %p, planned %p",
                         trial, control_cycle, write_cycle, marked_cycles, planned));
      return;
    end
    if (result[2] || !result[3] || !result[0]) begin
      mismatch($sformatf("%s: apply not accepted, STATUS %h", trial, result));
      return;
    end

    // No lock while no frame arrives after the switch. Meanwhile the queued
    // subchannels are disabled, which leaves the mover as it is and spares
    // their padding at the later strobes.
    for (int c = 0; c < QUEUED; c++)
      write_subch(c, 32'h0);
    ring_write(REG_CONTROL, 32'h1);
    wait_apply(status);
    if (!status[3])
      $fatal(1, "%s: apply disabling subchannels 0 to %0d refused, STATUS %h", trial, QUEUED - 1,
             status);
    while (cycle < write_cycle + LOCK_WAIT)
      @(negedge clk);
    ring_read(REG_STATUS, status);
    lock_after_switch = status[8 + MOVER];
    if (status[8 + MOVER] !== 1'b0 || status[16 + MOVER] !== 1'b0)
      mismatch($sformatf("%s: %0d cycles after the write, LOCK %b DEFERRED %b", trial, LOCK_WAIT,
                         status[15:8], status[23:16]));

    // Frames after the switch, all failing the test, form no superframe
    for (int f = 0; f < LATER_FRAMES; f++) begin
      frame = sfcode::junk_frame(rng, 1);
      for (int i = 0; i < 24; i++)
        queue_byte(MOVER, frame.bytes[i], i == 0, 0, 0);
    end
    wait_link_idle();
    repeat (SUPERFRAME_WAIT)
      @(negedge clk);
    ring_read(REG_STATUS, status);
    if (strays != 0)
      mismatch($sformatf("%s: %0d superframes on the stream after the switch, last with tuser %h",
                         trial, strays, stray_tuser));
    if (status[8 + MOVER] !== 1'b0)
      mismatch($sformatf("%s: after %0d frames, LOCK %b", trial, LATER_FRAMES, status[15:8]));
    failed = lock_after_switch || strays != 0 || status[8 + MOVER] !== 1'b0;
    strays_counted = 0;
    m_axis_tready = 1'b0;
    $display("TRIAL case=4 w=%0d lock_after_switch=%b lock_after_frames=%b superframes=%0d", offset,
             lock_after_switch, status[8 + MOVER], strays);
  endtask

  task automatic sweep_restart();
    int count;
    int failures;
    bit failed;

    count = 0;
    failures = 0;
    for (int w = RESTART_FIRST; w <= RESTART_LAST; w += RESTART_STEP) begin
      run_restart_trial(w, failed);
      count++;
      failures += failed;
    end
    $display("SWEEP case=4 trials=%0d failed=%0d", count, failures);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  // Both resets fall before the first clock edge
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET)
      @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b1;
  end

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    sfcode::gf_init();
    $display("sfdec_ownership_tb: seed %0d", seed);
    foreach (written[c])
      written[c] = 32'h0;

    repeat (CORE_RESET)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    repeat (6)
      @(posedge ring_clk);
    ring_write(REG_LOCK_MISSES, 32'h3);

    sweep(BUSY_DEFERRED);
    sweep(BUSY_REFUSED);
    sweep(IDLE_DEFERRED);
    sweep_restart();

    $display("SUMMARY seed=%0d trials=%0d mismatches=%0d", seed, trials, mismatches);
    if (mismatches != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(4_000_000.0);
    $fatal(1, "watchdog: 4 ms of simulated time");
  end

endmodule
