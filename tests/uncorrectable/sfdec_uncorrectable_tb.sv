// =============================================================================
// sfdec_uncorrectable_tb.sv : uncorrectable marks and a deferred switch
// =============================================================================

// =============================================================================
// Edge counts of the clock gate cells
// =============================================================================

package sfdec_gate_edges_pkg;
  bit counting;
  int edges [string];
endpackage

// Bound to the gate cell rather than to the units, because the mutant runs
// simulate a flattened netlist in which only the cell instances keep the
// units' names
module sfdec_gate_edges (
  input logic GCLK
);
  string path;

  initial begin
    path = $sformatf("%m");
    sfdec_gate_edges_pkg::edges[path] = 0;
  end

  always @(posedge GCLK)
    if (sfdec_gate_edges_pkg::counting)
      sfdec_gate_edges_pkg::edges[path]++;
endmodule

bind sg13g2_slgcp_1 sfdec_gate_edges u_gate_edges (.GCLK(GCLK));

// =============================================================================
// Bench
// =============================================================================

module sfdec_uncorrectable_tb;
  import sfdec_tb_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam int ROUNDS      = 15;
  localparam int READY_PCT   = 80;
  localparam int CORE_RESET  = 60;    // clk cycles
  localparam int RING_RESET  = 14;    // ring_clk cycles
  localparam int POLLS       = 100;
  localparam int IDLE_WINDOW = 4000;  // clk cycles

  // Odd and even sizes, 36 units in all
  localparam int SIZES [8] = '{3, 1, 6, 2, 5, 8, 4, 7};

  // Deferred switch of one subchannel. The strobe offsets count clk cycles
  // after the last beat, and the bases are word addresses / 8. Every move
  // from the first base to the second overlaps the region that the
  // subchannel owns.
  localparam int SWITCH_SUBCH       = 0;
  localparam int SWITCH_SIZE        = 2;
  localparam int SWITCH_FIRST       = 4;
  localparam int SWITCH_LAST        = 60;
  localparam int SWITCH_BASES [3]   = '{0, 1, 250};
  localparam int SNAPSHOT_WAIT      = 30;     // ring_clk cycles, two snapshots and margin
  localparam int SNAPSHOT_POLLS     = 4;
  localparam int READOUT_WAIT       = 20000;  // clk cycles

  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_DROPPED       = 8'h04;
  localparam logic [7:0] REG_CORRECTED     = 8'h05;
  localparam logic [7:0] REG_UNCORRECTABLE = 8'h06;
  localparam logic [7:0] REG_SUPERFRAMES   = 8'h07;
  localparam logic [7:0] REG_SUBCH         = 8'h10;

  int  seed;
  real period_ns;
  real ring_period_ns;
  int  mismatches;
  int  beats_checked;

  rng_t rng;
  rng_t rng_link;
  rng_t rng_ready;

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

  // Only the first mismatches are printed, the count goes on
  function automatic void mismatch(string text);
    mismatches++;
    if (mismatches <= 20)
      $error("%0.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // ===========================================================================
  // Expected stream, one queue per subchannel
  // ===========================================================================

  expect_t expected [8][$];
  int      bad_codewords;
  int      corrected_codewords;
  int      superframes_planned;
  int      marked_planned;

  // Frames to send, one queue per subchannel
  frame_t  plan [8][$];

  // A codeword with more than 10 erasures is left as received whatever its
  // data and errors, so uncorrectable codewords get 11 to 16 erasures and no
  // miscorrection can clear their mark. Correctable ones keep 2e + f <= 10.
  function automatic void plan_superframe(int c, int s, int bad_list [$]);
    int         j;
    int         located;
    bit         marked;
    bit         bad [];
    logic [7:0] clean [];
    sym_t       received [];
    cw_t        word;
    cw_t        fixed;
    flags_t     erased;
    fault_t     fault;
    expect_t    item;

    bad = new[s];
    foreach (bad_list[i])
      bad[bad_list[i]] = 1;
    marked = bad_list.size() > 0;

    // Fault pattern per codeword, header rows left clean
    fault = new();
    for (j = 0; j < s; j++)
      if (bad[j]) begin
        fault.errors.push_back(rng.range(0, 2));
        fault.erasures.push_back(rng.range(11, 16));
      end else if (rng.chance(70)) begin
        fault.errors.push_back(rng.range(0, 3));
        fault.erasures.push_back(rng.range(0, 10 - 2 * fault.errors[j]));
      end else begin
        fault.errors.push_back(0);
        fault.erasures.push_back(0);
      end

    sfcode::make_superframe(rng, s, 0, 0, clean);
    sfcode::inject(rng, s, clean, fault, received);

    // Expected bytes, cross-checked with the reference decoder
    item = new();
    item.subch = c;
    item.size = s;
    item.uncorrectable = marked;
    item.serial = superframes_planned++;
    for (j = 0; j < s; j++) begin
      for (int k = 0; k < 120; k++) begin
        word[k] = received[k * s + j][7:0];
        erased[k] = received[k * s + j][8];
      end
      if (sfcode::rs_decode(word, erased, fixed, located) == bad[j])
        $fatal(1, "bench: reference decoder disagrees on codeword %0d of subchannel %0d", j, c);
      for (int k = 0; k < 120 && !bad[j]; k++)
        if (fixed[k] != clean[k * s + j])
          $fatal(1, "bench: reference decoder miscorrects codeword %0d of subchannel %0d", j, c);
      if (bad[j])
        bad_codewords++;
      else if (fault.errors[j] + fault.erasures[j] > 0)
        corrected_codewords++;
    end
    for (int n = 0; n < 110 * s; n++)
      item.data.push_back(bad[n % s] ? received[n][7:0] : clean[n]);
    expected[c].push_back(item);
    marked_planned += marked;

    sfcode::split_frames(s, received, plan[c]);
  endfunction

  // A lone uncorrectable codeword leaves the mark to the one lane that
  // decodes it, so four of every five marked superframes carry exactly one.
  // Its column alternates between the start and the end, one step further in
  // each time, to reach even and odd, early and late columns.
  int marked_count [8];
  int lone_count [8];

  function automatic void pick_bad(int c, ref int bad_list [$]);
    int s;
    int j;
    int k;
    int picks;

    s = SIZES[c];
    marked_count[c]++;

    // Two or three
    if (marked_count[c] % 5 == 3) begin
      picks = rng.range(2, 3);
      if (picks > s)
        picks = s;
      while (bad_list.size() < picks) begin
        j = rng.below(s);
        if (!(j inside {bad_list}))
          bad_list.push_back(j);
      end
      return;
    end

    // One, walking in from both ends
    k = lone_count[c];
    lone_count[c]++;
    j = (k / 2) % s;
    bad_list.push_back(k % 2 == 0 ? j : s - 1 - j);
  endfunction

  // ===========================================================================
  // Viterbi link driver
  // ===========================================================================

  // Entry: {cif, subch[2:0], erasure, data[7:0]}
  logic [12:0] link_queue [$];
  bit          link_steady = 1'b0;
  int          strobes_taken = 0;
  realtime     strobe_time = 0.0;

  always @(posedge clk) begin
    if (vit_valid === 1'b1 && vit_ready === 1'b1 && vit_cif === 1'b1) begin
      strobes_taken++;
      strobe_time = $realtime;
    end

    if (!vit_valid || vit_ready === 1'b1) begin
      if (rst_n && link_queue.size() > 0 && (link_steady || !rng_link.chance(10))) begin
        vit_valid   <= 1'b1;
        vit_cif     <= link_queue[0][12];
        vit_subch   <= link_queue[0][11:9];
        vit_erasure <= link_queue[0][8];
        vit_data    <= link_queue[0][7:0];
        void'(link_queue.pop_front());
      end else begin
        vit_valid <= 1'b0;
        vit_cif   <= 1'b0;
      end
    end
  end

  // One CIF: every subchannel's next frame, bytes of the subchannels mixed.
  // In the CIF that closes the superframes, each frame goes before the mixed
  // bytes, among them or after them at random, so the superframes complete
  // at different times and find the lanes idle or busy.
  task automatic send_cif(bit closing);
    frame_t frame;
    sym_t   lists [8][$];
    int     group [8];
    int     left;
    int     pick;
    int     c;
    bit     first;

    for (c = 0; c < 8; c++) begin
      frame = plan[c].pop_front();
      foreach (frame.bytes[i])
        lists[c].push_back(frame.bytes[i]);
      group[c] = closing ? rng.below(3) : 1;
    end

    // Early frames, mixed bytes, late frames
    first = 1;
    for (int g = 0; g < 3; g++) begin
      left = 0;
      for (c = 0; c < 8; c++)
        if (group[c] == g)
          left += lists[c].size();
      while (left > 0) begin
        pick = rng.below(left);
        c = 0;
        while (group[c] != g || pick >= lists[c].size()) begin
          if (group[c] == g)
            pick -= lists[c].size();
          c++;
        end
        link_queue.push_back({first, 3'(c), lists[c].pop_front()});
        first = 0;
        left--;
      end
    end
  endtask

  // ===========================================================================
  // Stream monitor
  // ===========================================================================

  int          core_age;
  int          open_subch = -1;
  int          open_beat;
  bit          stalled;
  logic [40:0] stalled_beat;
  int          superframes_sent [8] = '{default: 0};
  realtime     last_beat_time [8] = '{default: 0.0};

  always @(posedge clk) begin
    logic [3:0] user;
    logic [3:0] keep;
    logic       last;
    int         bytes;
    expect_t    item;

    if (!rst_n)
      core_age = 0;
    else if (core_age < 100)
      core_age++;

    if (core_age > 2) begin
      if ($isunknown(m_axis_tvalid))
        mismatch("m_axis_tvalid unknown after reset");

      // A stalled beat stays as it was
      if (stalled && (m_axis_tvalid !== 1'b1 ||
                      {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== stalled_beat))
        mismatch($sformatf("stalled beat changed: valid %b tuser %h, was tuser %h", m_axis_tvalid,
                           m_axis_tuser, stalled_beat[40:37]));
      stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      stalled_beat = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};

      if (m_axis_tvalid === 1'b1) begin
        if (open_subch < 0) begin
          if ($isunknown(m_axis_tuser[2:0]) || expected[int'(m_axis_tuser[2:0])].size() == 0)
            $fatal(1, "superframe with tuser %h on the stream, none expected", m_axis_tuser);
          open_subch = int'(m_axis_tuser[2:0]);
          open_beat = 0;
        end
        item = expected[open_subch][0];
        bytes = 110 * item.size;

        // Mark and subchannel on every presented beat
        user = {item.uncorrectable, 3'(item.subch)};
        if (m_axis_tuser !== user)
          mismatch($sformatf("subchannel %0d superframe %0d beat %0d: tuser %h, expected %h (mark %0d)",
                             item.subch, item.serial, open_beat, m_axis_tuser, user,
                             item.uncorrectable));

        if (m_axis_tready === 1'b1) begin
          beats_checked++;
          keep = 4 * open_beat + 4 <= bytes ? 4'hF : 4'h3;
          last = 4 * open_beat + 4 >= bytes;
          if (m_axis_tkeep !== keep || m_axis_tlast !== last)
            mismatch($sformatf("subchannel %0d superframe %0d beat %0d: tkeep %h tlast %b, expected %h %b",
                               item.subch, item.serial, open_beat, m_axis_tkeep, m_axis_tlast,
                               keep, last));
          for (int i = 0; i < 4; i++)
            if (4 * open_beat + i < bytes && m_axis_tdata[8 * i +: 8] !== item.data[4 * open_beat + i])
              mismatch($sformatf("subchannel %0d superframe %0d byte %0d: %h, expected %h",
                                 item.subch, item.serial, 4 * open_beat + i,
                                 m_axis_tdata[8 * i +: 8], item.data[4 * open_beat + i]));
          open_beat++;
          if (last) begin
            superframes_sent[open_subch]++;
            last_beat_time[open_subch] = $realtime;
            void'(expected[open_subch].pop_front());
            open_subch = -1;
          end
        end
      end
    end
  end

  // Held at a fixed level while ready_forced is set
  bit ready_forced = 1'b0;
  bit ready_level = 1'b0;

  always @(posedge clk)
    m_axis_tready <= ready_forced ? ready_level : rng_ready.chance(READY_PCT);

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  logic [7:0] ring_returned [6];
  int         ring_count;

  // Bytes of the packet coming back
  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first)
        ring_count = 0;
      if (ring_count < 6)
        ring_returned[ring_count] = ring_out_data;
      ring_count++;
    end

  // One packet to the only node, hop count 0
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
    // Driven on the falling edge, away from the node's sampling edge
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_first = i == 0;
      ring_in_data  = packet[i];
    end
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

  // Subchannel register: BASE in words / 8, SIZE and ENABLE
  function automatic logic [31:0] subch_word(int base, int size);
    return {7'h0, 9'(base), 3'h0, 5'(size), 7'h0, 1'b1};
  endfunction

  task automatic apply_config();
    logic [31:0] status;
    int          polls;

    ring_write(REG_CONTROL, 32'h1);
    polls = 0;
    do begin
      ring_read(REG_STATUS, status);
      polls++;
    end while (status[1] && polls < POLLS);
    if (status[1] || !status[3] || status[2])
      $fatal(1, "apply not accepted: STATUS %h", status);
  endtask

  task automatic check_counter(logic [7:0] address, string name, int wanted);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== 32'(wanted))
      mismatch($sformatf("%s reads %0d, expected %0d", name, value, wanted));
  endtask

  // Lock, deferred changes and counters after the snapshots have caught up
  task automatic check_status(logic [7:0] locked);
    logic [31:0] status;

    repeat (80)
      @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[15:8] !== locked || status[23:16] !== 8'h00)
      mismatch($sformatf("STATUS.LOCK %b DEFERRED %b, expected %b and none", status[15:8],
                         status[23:16], locked));
    check_counter(REG_DROPPED, "DROPPED", 0);
    check_counter(REG_UNCORRECTABLE, "UNCORRECTABLE", bad_codewords);
    check_counter(REG_CORRECTED, "CORRECTED", corrected_codewords);
    check_counter(REG_SUPERFRAMES, "SUPERFRAMES", superframes_planned);
  endtask

  // ===========================================================================
  // Unit clock gates in an idle window
  // ===========================================================================

  // Position of part in text, or -1
  function automatic int find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  // Unit of a gate cell, empty for a gate that is not a unit gate. A
  // flattened netlist escapes the instance name, hence the backslash.
  function automatic string gate_unit(string path);
    int top;
    int gate;
    string unit;

    top = find(path, ".dut.");
    gate = find(path, ".u_unit_clkgate");
    if (top < 0 || gate < top + 5)
      return "";
    unit = path.substr(top + 5, gate - 1);
    if (unit.len() > 0 && unit[0] == "\\")
      unit = unit.substr(1, unit.len() - 1);
    return unit;
  endfunction

  // With the link and the stream idle only the status transfer has work.
  // Every other unit gate must stay closed for the whole window.
  task automatic check_idle_gates();
    string units [$];
    int    seen [string];
    bit    known [string];
    int    status_edges;
    int    snapshots;
    int    bound;
    int    traffic;
    int    other_edges;
    int    opened;
    int    unknown;
    string unit;

    units = '{"u_writer", "u_search", "u_sched", "u_reader", "u_regs.u_core_side"};
    for (int b = 0; b < 8; b++)
      units.push_back($sformatf("u_bank[%0d]", b));
    for (int l = 0; l < 2; l++)
      units.push_back($sformatf("u_lane[%0d]", l));
    foreach (units[i])
      known[units[i]] = 1;

    // Counted between falling edges, so that every rising edge of the window
    // is counted once
    @(negedge clk);
    foreach (sfdec_gate_edges_pkg::edges[path])
      sfdec_gate_edges_pkg::edges[path] = 0;
    sfdec_gate_edges_pkg::counting = 1;
    traffic = 0;
    repeat (IDLE_WINDOW) begin
      @(negedge clk);
      if (vit_valid !== 1'b0 || m_axis_tvalid !== 1'b0)
        traffic++;
    end
    sfdec_gate_edges_pkg::counting = 0;

    // The core-side gate opens for six edges of each status snapshot: the
    // load, the rise of the request and four acknowledge counts. A snapshot
    // takes at least eight ring_clk cycles, six from the request to the
    // ring side's acknowledge and two for the request's fall to reach it,
    // so the window holds at most that many snapshots and one cut at its
    // ends.
    snapshots = int'($ceil(IDLE_WINDOW * period_ns / (8.0 * ring_period_ns))) + 1;
    bound = 6 * snapshots;

    // Every unit gate against its limit
    status_edges = -1;
    other_edges = 0;
    opened = 0;
    unknown = 0;
    foreach (sfdec_gate_edges_pkg::edges[path]) begin
      unit = gate_unit(path);
      if (unit == "")
        continue;
      if (!known.exists(unit)) begin
        unknown++;
        $display("idle window: unit gate of an unknown unit, %s", path);
        continue;
      end
      seen[unit]++;
      if (unit == "u_regs.u_core_side") begin
        status_edges = sfdec_gate_edges_pkg::edges[path];
        if (status_edges > bound) begin
          opened++;
          $display("idle window: %s gated clock rose %0d times in %0d cycles, at most %0d allowed",
                   unit, status_edges, IDLE_WINDOW, bound);
        end
      end else if (sfdec_gate_edges_pkg::edges[path] != 0) begin
        other_edges += sfdec_gate_edges_pkg::edges[path];
        opened++;
        $display("idle window: %s gated clock rose %0d times in %0d cycles, expected none",
                 unit, sfdec_gate_edges_pkg::edges[path], IDLE_WINDOW);
      end
    end
    $display("IDLE_GATES window=%0d units=%0d core_side_edges=%0d bound=%0d other_edges=%0d",
             IDLE_WINDOW, seen.size(), status_edges, bound, other_edges);

    if (traffic != 0)
      mismatch($sformatf("idle window: link or stream busy in %0d cycles", traffic));
    if (opened != 0)
      mismatch($sformatf("idle window: %0d unit gates opened, listed above", opened));

    // A gate missing, or no status transfer seen, means that the count failed
    if (unknown != 0)
      mismatch($sformatf("idle window: %0d unit gates of unknown units, listed above", unknown));
    foreach (units[i])
      if (!seen.exists(units[i]) || seen[units[i]] != 1)
        mismatch($sformatf("idle window: %0d unit gates found for %s, expected 1",
                           seen.exists(units[i]) ? seen[units[i]] : 0, units[i]));
    if (status_edges == 0)
      mismatch("idle window: no edge of the core-side registers' gate, the status transfer stopped");
  endtask

  // ===========================================================================
  // Deferred switch and a CIF strobe after the last beat
  // ===========================================================================

  // Bytes first to last of a frame, its byte 0 with the strobe
  task automatic queue_frame(int c, frame_t frame, int first, int last);
    for (int i = first; i <= last; i++)
      link_queue.push_back({i == 0, 3'(c), frame.bytes[i]});
  endtask

  task automatic wait_link_idle();
    while (link_queue.size() != 0 || vit_valid !== 1'b0)
      @(negedge clk);
  endtask

  // A changed subchannel that owns a superframe switches in the first cycle
  // in which it owns none, at most two cycles after its last beat, and its
  // restart ends in the next cycle. A strobe taken four or more cycles after
  // the last beat therefore starts the first frame at the new base, and no
  // byte of that frame is dropped.
  task automatic check_deferred_switch();
    logic [31:0] status;
    logic [31:0] dropped;
    frame_t      frame;
    int          bad_list [$];
    int          c;
    int          base_index;
    int          mismatches_before;
    int          sent;
    int          strobes;
    int          taken;
    int          waited;
    int          polls;
    int          switches;

    c = SWITCH_SUBCH;
    link_steady = 1;
    ready_forced = 1;
    ready_level = 0;

    // Subchannel 0 alone at its new size
    base_index = 0;
    for (int k = 0; k < 8; k++)
      ring_write(REG_SUBCH + 8'(k), k == c ? subch_word(SWITCH_BASES[0], SWITCH_SIZE) : 32'h0);
    apply_config();

    // First superframe
    plan_superframe(c, SWITCH_SIZE, bad_list);
    for (int f = 0; f < 5; f++) begin
      frame = plan[c].pop_front();
      queue_frame(c, frame, 0, frame.bytes.size() - 1);
    end

    switches = 0;
    for (int offset = SWITCH_FIRST; offset <= SWITCH_LAST; offset++) begin
      mismatches_before = mismatches;

      // Superframe held in readout
      waited = 0;
      while (m_axis_tvalid !== 1'b1 && waited < READOUT_WAIT) begin
        @(negedge clk);
        waited++;
      end
      if (m_axis_tvalid !== 1'b1) begin
        mismatch($sformatf("deferred switch, offset %0d: no superframe in readout", offset));
        break;
      end

      // New base, deferred
      base_index = (base_index + 1) % 3;
      ring_write(REG_SUBCH + 8'(c), subch_word(SWITCH_BASES[base_index], SWITCH_SIZE));
      apply_config();
      polls = 0;
      do begin
        ring_read(REG_STATUS, status);
        polls++;
      end while (!status[16 + c] && polls < SNAPSHOT_POLLS);
      if (!status[16 + c]) begin
        mismatch($sformatf("deferred switch, offset %0d: DEFERRED %b with a superframe in readout",
                           offset, status[23:16]));
        break;
      end
      plan_superframe(c, SWITCH_SIZE, bad_list);

      // Last beat at edge T
      sent = superframes_sent[c];
      ready_level = 1;
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (superframes_sent[c] == sent && waited < READOUT_WAIT);
      ready_level = 0;
      if (superframes_sent[c] == sent) begin
        mismatch($sformatf("deferred switch, offset %0d: readout did not end", offset));
        break;
      end

      // Strobe queued before edge T + offset - 1, so taken at T + offset
      repeat (offset - 2)
        @(negedge clk);
      frame = plan[c].pop_front();
      strobes = strobes_taken;
      queue_frame(c, frame, 0, 0);
      wait_link_idle();
      taken = int'((strobe_time - last_beat_time[c]) / period_ns);
      if (strobes_taken != strobes + 1 || taken != offset)
        mismatch($sformatf("deferred switch, offset %0d: strobe taken %0d cycles after the last beat",
                           offset, taken));

      // Switched, so the lock is cleared while the first frame is open
      repeat (SNAPSHOT_WAIT)
        @(posedge ring_clk);
      ring_read(REG_STATUS, status);
      if (status[16 + c] !== 1'b0 || status[8 + c] !== 1'b0)
        mismatch($sformatf("deferred switch, offset %0d: DEFERRED %b LOCK %b after the switch, %s",
                           offset, status[16 + c], status[8 + c], "expected both clear"));

      // Rest of the first frame, locked on and stored whole
      queue_frame(c, frame, 1, frame.bytes.size() - 1);
      wait_link_idle();
      polls = 0;
      do begin
        ring_read(REG_STATUS, status);
        polls++;
      end while (!status[8 + c] && polls < SNAPSHOT_POLLS);
      ring_read(REG_DROPPED, dropped);
      if (status[8 + c] !== 1'b1 || dropped !== 32'h0)
        mismatch($sformatf("deferred switch, offset %0d: LOCK %b DROPPED %0d after the first frame, %s",
                           offset, status[8 + c], dropped, "expected 1 and 0"));
      if (mismatches != mismatches_before)
        break;

      // Frames 1 to 4
      for (int f = 1; f < 5; f++) begin
        frame = plan[c].pop_front();
        queue_frame(c, frame, 0, frame.bytes.size() - 1);
      end
      switches++;
    end

    // Drain at random back-pressure
    ready_forced = 0;
    waited = 0;
    while ((open_subch >= 0 || expected[c].size() != 0) && waited < READOUT_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (expected[c].size() != 0)
      mismatch($sformatf("deferred switch: %0d superframes of subchannel %0d never left",
                         expected[c].size(), c));
    link_steady = 0;

    $display("DEFERRED_SWITCH subchannel=%0d size=%0d offsets=%0d..%0d switches=%0d",
             c, SWITCH_SIZE, SWITCH_FIRST, SWITCH_LAST, switches);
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
    int bad_list [$];
    int base;
    int waited;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    rng_link = new(seed + 17);
    rng_ready = new(seed + 29);
    sfcode::gf_init();

    // One unmarked superframe in three, out of step between subchannels
    for (int r = 0; r < ROUNDS; r++)
      for (int c = 0; c < 8; c++) begin
        bad_list.delete();
        if ((r + c) % 3 != 0)
          pick_bad(c, bad_list);
        plan_superframe(c, SIZES[c], bad_list);
      end
    $display("sfdec_uncorrectable_tb: seed %0d, %0d superframes, %0d marked, %0d uncorrectable codewords",
             seed, superframes_planned, marked_planned, bad_codewords);

    // Resets
    repeat (CORE_RESET)
      @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    repeat (6)
      @(posedge ring_clk);

    // Consecutive regions, then apply
    base = 0;
    for (int c = 0; c < 8; c++) begin
      ring_write(REG_SUBCH + 8'(c), subch_word(base / 8, SIZES[c]));
      base += 48 * SIZES[c];
    end
    apply_config();

    // Traffic
    for (int f = 0; f < 5 * ROUNDS; f++) begin
      while (link_queue.size() > 32)
        @(posedge clk);
      send_cif(f % 5 == 4);
    end

    // Drain
    waited = 0;
    while (waited < 200000 && (open_subch >= 0 || expected[0].size() + expected[1].size() +
           expected[2].size() + expected[3].size() + expected[4].size() + expected[5].size() +
           expected[6].size() + expected[7].size() != 0)) begin
      @(posedge clk);
      waited++;
    end
    for (int c = 0; c < 8; c++)
      if (expected[c].size() != 0)
        mismatch($sformatf("subchannel %0d: %0d superframes never left", c, expected[c].size()));

    // Every subchannel locked
    check_status(8'hFF);

    check_idle_gates();

    // Subchannel 0 alone, then locked alone
    check_deferred_switch();
    check_status(8'h01);

    $display("SUMMARY seed=%0d superframes=%0d marked=%0d beats=%0d mismatches=%0d",
             seed, superframes_planned, marked_planned, beats_checked, mismatches);
    if (mismatches != 0)
      $fatal(1, "BENCH FAIL");
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog, about twice the run
  initial begin
    #(8_000_000.0);
    $fatal(1, "watchdog: 8 ms of simulated time");
  end

endmodule
