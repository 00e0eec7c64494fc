// =============================================================================
// sfdec_tb.sv : self-checking top-level testbench of sfdec
// =============================================================================

module sfdec_tb;
  import sfdec_tb_pkg::*;

  // ===========================================================================
  // Run settings
  // ===========================================================================

  localparam logic [23:0] ID_DESIGN         = 24'h5F_DEC1;
  localparam int          CORRECTION_LIMIT  = 2000;
  localparam int          CODEWORD_LIMIT    = 128;

  localparam logic [7:0]  REG_ID            = 8'h00;
  localparam logic [7:0]  REG_CONTROL       = 8'h01;
  localparam logic [7:0]  REG_LOCK_MISSES   = 8'h02;
  localparam logic [7:0]  REG_STATUS        = 8'h03;
  localparam logic [7:0]  REG_DROPPED       = 8'h04;
  localparam logic [7:0]  REG_CORRECTED     = 8'h05;
  localparam logic [7:0]  REG_UNCORRECTABLE = 8'h06;
  localparam logic [7:0]  REG_SUPERFRAMES   = 8'h07;
  localparam logic [7:0]  REG_SUBCH         = 8'h10;

  string  test_name;
  int     seed;
  real    period_ns;
  real    ring_period_ns;
  real    watchdog_us;
  string  id_revision;  // bits 7:0 of the ID, two hex digits
  logic [31:0] id_value;

  rng_t   rng;        // stimulus content
  rng_t   rng_vit;    // link idle cycles
  rng_t   rng_axis;   // stream back-pressure
  rng_t   rng_ring;   // gaps inside ring packets

  int     errors;
  int     checks;
  bit     monitors_on;

  // ===========================================================================
  // Clocks, resets and the design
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
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The ring clock starts at a fraction of a core period, so the two clocks
  // never share edges at 8.7 ns.
  initial begin
    ring_period_ns = 40.0;
    #(3.37);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
    end
  end

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("%0.3f us  BENCH ERROR: %s", $realtime / 1000.0, text);
    else if (errors == 41)
      $display("%0.3f us  BENCH ERROR: further errors not printed", $realtime / 1000.0);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint wanted);
    checks++;
    if (actual != wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, wanted));
  endfunction

  function automatic void note(string text);
    $display("%0.3f us  %s", $realtime / 1000.0, text);
  endfunction

  // ===========================================================================
  // Model of the block at the ports
  // ===========================================================================

  // Applied configuration
  bit         m_enable [8];
  int         m_size [8];
  int         m_base [8];
  int         m_misses;
  bit         m_configured;

  // Deferred changes
  bit         m_pending [8];
  bit         m_pending_enable [8];
  int         m_pending_size [8];
  int         m_pending_base [8];

  // Writer and search state
  bit         m_started [8];
  int         m_fill [8];
  sym_t       m_frame [8][576];
  bit         m_locked [8];
  int         m_frames [8];
  sym_t       m_superframe [8][2880];
  int         m_miss [8];
  expect_t    m_drop_guard [8];

  // Counters since core reset
  int         m_dropped;
  int         m_corrected;
  int         m_uncorrectable;
  int         m_superframes;

  expect_t    expected [8][$];
  int         serial;
  bit         vectors_mode;
  bit         ambiguity_check = 1'b1;

  longint     cycle;

  // Correction time of lone superframes, by size
  int         latency_24 [$];
  int         latency_2 [$];
  int         sent_superframes;
  int         sent_beats;

  function automatic void model_restart(int c);
    m_started[c] = 0;
    m_fill[c] = 0;
    m_locked[c] = 0;
    m_frames[c] = 0;
    m_miss[c] = 0;
    m_drop_guard[c] = null;
    if (expected[c].size() != 0 && !vectors_mode)
      fail($sformatf("bench: subchannel %0d restarted while it owns a superframe", c));
  endfunction

  function automatic void model_core_reset();
    for (int c = 0; c < 8; c++) begin
      m_enable[c] = 0;
      m_size[c] = 0;
      m_base[c] = 0;
      m_pending[c] = 0;
      expected[c].delete();
      model_restart(c);
    end
    m_misses = 0;
    m_configured = 0;
    m_dropped = 0;
    m_corrected = 0;
    m_uncorrectable = 0;
    m_superframes = 0;
  endfunction

  function automatic bit model_owned(int c);
    return expected[c].size() != 0;
  endfunction

  // Refuse reason of an apply: 0 accepted, 1 size, 2 range, 3 overlap, 4 busy
  function automatic int model_evaluate(bit enable [8], int size [8], int base [8]);
    int low;
    int high;
    for (int c = 0; c < 8; c++)
      if (enable[c] && (size[c] < 1 || size[c] > 24))
        return 1;
    for (int c = 0; c < 8; c++)
      if (enable[c] && base[c] * 8 + 48 * size[c] > 4096)
        return 2;
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 8; d++)
        if (c != d && enable[c] && enable[d]) begin
          low = base[c] * 8;
          high = low + 48 * size[c];
          if (base[d] * 8 < high && base[d] * 8 + 48 * size[d] > low)
            return 3;
        end
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 8; d++)
        if (c != d && enable[c] && model_owned(d)) begin
          low = base[c] * 8;
          high = low + 48 * size[c];
          if (m_base[d] * 8 < high && m_base[d] * 8 + 48 * m_size[d] > low)
            return 4;
        end
    return 0;
  endfunction

  function automatic void model_switch(int c);
    m_enable[c] = m_pending_enable[c];
    m_size[c] = m_pending_size[c];
    m_base[c] = m_pending_base[c];
    m_pending[c] = 0;
    model_restart(c);
  endfunction

  function automatic void model_apply(bit enable [8], int size [8], int base [8], int misses);
    m_misses = misses;
    m_configured = 1;
    for (int c = 0; c < 8; c++)
      if (enable[c] != m_enable[c] || size[c] != m_size[c] || base[c] != m_base[c]) begin
        m_pending[c] = 1;
        m_pending_enable[c] = enable[c];
        m_pending_size[c] = size[c];
        m_pending_base[c] = base[c];
        if (!model_owned(c))
          model_switch(c);
      end
  endfunction

  // Decode, queue the expected output and check the corrected header
  function automatic void model_form_superframe(int c);
    int      s;
    int      located;
    int      limit;
    bit      ok;
    cw_t     word;
    cw_t     fixed;
    flags_t  erased;
    sym_t    corrected [];
    sym_t    head [11];
    expect_t item;

    s = m_size[c];
    item = new();
    item.subch = c;
    item.size = s;
    item.formed_cycle = cycle;
    item.serial = serial++;
    corrected = new[120 * s];

    for (int j = 0; j < s; j++) begin
      for (int k = 0; k < 120; k++) begin
        word[k] = m_superframe[c][k * s + j][7:0];
        erased[k] = m_superframe[c][k * s + j][8];
      end
      ok = sfcode::rs_decode(word, erased, fixed, located);
      if (ok) begin
        if (!sfcode::rs_is_codeword(fixed))
          fail("bench: reference decoder returned a word with nonzero syndromes");
        if (located > 0)
          m_corrected++;
        for (int k = 0; k < 120; k++)
          corrected[k * s + j] = {1'b0, fixed[k]};
      end else begin
        m_uncorrectable++;
        item.uncorrectable = 1;
        for (int k = 0; k < 120; k++)
          corrected[k * s + j] = m_superframe[c][k * s + j];
      end
    end
    for (int n = 0; n < 110 * s; n++)
      item.data.push_back(corrected[n][7:0]);

    // Lone: nothing else owned, and nothing else formed before its first beat
    item.lone = 1;
    for (int d = 0; d < 8; d++)
      if (d != c) begin
        if (expected[d].size() != 0)
          item.lone = 0;
        for (int i = 0; i < expected[d].size(); i++)
          if (expected[d][i].first_cycle < 0)
            expected[d][i].lone = 0;
      end

    // Check of the corrected header
    for (int n = 0; n < 11; n++)
      head[n] = corrected[n];
    limit = m_misses == 0 ? 1 : m_misses;
    if (sfcode::header_pass(head))
      m_miss[c] = 0;
    else begin
      m_miss[c]++;
      if (m_miss[c] >= limit) begin
        m_locked[c] = 0;
        m_miss[c] = 0;
        m_drop_guard[c] = item;
      end
    end
    expected[c].push_back(item);
  endfunction

  function automatic void model_frame_done(int c);
    int   s;
    sym_t head [11];

    s = m_size[c];
    for (int n = 0; n < 11; n++)
      head[n] = m_frame[c][n];

    // A header after a predicted drop may fall before or after the drop
    if (m_drop_guard[c] != null && sfcode::header_pass(head) && ambiguity_check)
      fail($sformatf("bench: stimulus of subchannel %0d is ambiguous after a lock drop", c));

    if (!m_locked[c]) begin
      if (!sfcode::header_pass(head))
        return;
      m_locked[c] = 1;
      m_frames[c] = 0;
      m_miss[c] = 0;
    end
    for (int m = 0; m < 24 * s; m++)
      m_superframe[c][m_frames[c] * 24 * s + m] = m_frame[c][m];
    m_frames[c]++;
    if (m_frames[c] == 5) begin
      m_frames[c] = 0;
      model_form_superframe(c);
    end
  endfunction

  // One byte accepted on the link: {cif, subch[2:0], erasure, data[7:0]}
  function automatic void model_byte(logic [12:0] entry);
    int c;
    int s;

    if (entry[12]) begin
      for (int d = 0; d < 8; d++)
        if (m_enable[d]) begin
          if (m_started[d] && m_fill[d] < 24 * m_size[d]) begin
            while (m_fill[d] < 24 * m_size[d]) begin
              m_frame[d][m_fill[d]] = 9'h100;
              m_fill[d]++;
            end
            model_frame_done(d);
          end
          m_started[d] = 1;
          m_fill[d] = 0;
        end
    end

    c = int'(entry[11:9]);
    s = m_size[c];
    if (!m_enable[c])
      return;
    if (!m_started[c] || m_fill[c] >= 24 * s) begin
      m_dropped++;
      return;
    end
    m_frame[c][m_fill[c]] = entry[8:0];
    m_fill[c]++;
    if (m_fill[c] == 24 * s)
      model_frame_done(c);
  endfunction

  // ===========================================================================
  // Viterbi link driver and stream monitor
  // ===========================================================================

  logic [12:0] vit_queue [$];
  logic [12:0] vit_current;
  int          vit_idle_pct = 10;
  bit          vit_hold;
  int          vit_accepted;
  int          core_age;

  // Back-pressure: ready percentage, and an optional hold after the first
  // beat of one subchannel
  int          ready_pct = 100;
  int          ready_burst;
  bit          hold_armed;
  int          hold_subch;
  bit          hold_active;

  // Kept in an object: the handle of the current superframe did not persist
  // between calls when it was a plain module variable in Verilator 5.046.
  class stream_state_t;
    expect_t item;
    int      beat;
    bit      unexpected;
    int      faults;
  endclass

  stream_state_t stream = new();
  logic [47:0] vector_beats [8][$];

  function automatic void stream_done(int c);
    expect_t item;
    item = expected[c].pop_front();
    m_superframes++;
    sent_superframes++;
    if (m_drop_guard[c] == item)
      m_drop_guard[c] = null;
    if (item.lone && ready_pct == 100 && !hold_armed) begin
      if (item.size == 24)
        latency_24.push_back(int'(item.first_cycle - item.formed_cycle));
      if (item.size == 2)
        latency_2.push_back(int'(item.first_cycle - item.formed_cycle));
    end
    if (m_pending[c])
      model_switch(c);
  endfunction

  function automatic void stream_beat_model();
    int         c;
    int         n;
    int         b;
    logic [3:0] keep;
    logic       last;
    logic [3:0] user;

    c = int'(m_axis_tuser[2:0]);
    if (stream.item == null && !stream.unexpected) begin
      if (expected[c].size() == 0) begin
        fail($sformatf("superframe of subchannel %0d on the stream, none expected", c));
        stream.unexpected = 1;
      end else begin
        stream.item = expected[c][0];
        stream.beat = 0;
        stream.faults = 0;
        if (stream.item.first_cycle < 0)
          stream.item.first_cycle = cycle;
      end
    end
    if (!m_axis_tready)
      return;

    if (stream.unexpected) begin
      if (m_axis_tlast)
        stream.unexpected = 0;
      return;
    end

    sent_beats++;
    n = 110 * stream.item.size;
    b = stream.beat;
    keep = (4 * b + 4 <= n) ? 4'hF : 4'h3;
    last = (4 * b + 4 >= n);
    user = {stream.item.uncorrectable, 3'(stream.item.subch)};
    checks++;
    if (m_axis_tuser != user || m_axis_tkeep != keep || m_axis_tlast != last) begin
      if (stream.faults++ < 3)
        fail($sformatf("subchannel %0d superframe %0d beat %0d: tuser %h tkeep %h tlast %b, expected %h %h %b",
                       stream.item.subch, stream.item.serial, b, m_axis_tuser, m_axis_tkeep,
                       m_axis_tlast, user, keep, last));
    end
    for (int i = 0; i < 4; i++)
      if (4 * b + i < n && m_axis_tdata[8 * i +: 8] != stream.item.data[4 * b + i]) begin
        if (stream.faults++ < 3)
          fail($sformatf("subchannel %0d superframe %0d byte %0d: 0x%02h, expected 0x%02h",
                         stream.item.subch, stream.item.serial, 4 * b + i,
                         m_axis_tdata[8 * i +: 8], stream.item.data[4 * b + i]));
      end
    stream.beat++;
    if (last) begin
      stream.item = null;
      stream_done(c);
    end
  endfunction

  // Vectors of the reference model, compared beat by beat per subchannel
  function automatic void stream_beat_vectors();
    int          c;
    logic [47:0] beat;
    logic [47:0] seen;
    if (!m_axis_tready)
      return;
    c = int'(m_axis_tuser[2:0]);
    sent_beats++;
    checks++;
    seen = {11'h0, m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (vector_beats[c].size() == 0) begin
      fail($sformatf("vectors: beat of subchannel %0d not in the vectors", c));
      return;
    end
    beat = vector_beats[c].pop_front();
    if (m_axis_tkeep != 4'hF)
      for (int i = 0; i < 4; i++)
        if (!beat[32 + i]) begin
          seen[8 * i +: 8] = 8'h00;
          beat[8 * i +: 8] = 8'h00;
        end
    if (seen != beat)
      fail($sformatf("vectors: subchannel %0d beat 0x%012h, expected 0x%012h", c, seen, beat));
    if (m_axis_tlast) begin
      m_superframes++;
      sent_superframes++;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_age = 0;
    else if (core_age < 1000)
      core_age++;

    if (monitors_on) begin
      // Reset behaviour at the ports
      if (!rst_n || core_age <= 2) begin
        checks++;
        if (vit_ready !== 1'b0)
          fail("vit_ready is not low during core reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low during core reset");
      end else begin
        if ($isunknown({vit_ready, m_axis_tvalid}))
          fail("vit_ready or m_axis_tvalid unknown after reset");
        if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast, m_axis_tuser}))
          fail("stream payload unknown while valid");
        if (scan_out !== 6'h00)
          fail("scan_out is not zero in functional mode");
      end

      // Link transfer
      if (vit_valid && vit_ready === 1'b1 && rst_n) begin
        model_byte(vit_current);
        vit_accepted++;
      end

      // Stream beat
      if (rst_n && core_age > 2 && m_axis_tvalid === 1'b1) begin
        if (vectors_mode)
          stream_beat_vectors();
        else
          stream_beat_model();
        if (m_axis_tready && hold_armed && int'(m_axis_tuser[2:0]) == hold_subch)
          hold_active = 1;
      end
      if (!rst_n) begin
        stream.item = null;
        stream.unexpected = 0;
      end
    end

    // Next byte on the link
    if (!vit_valid || vit_ready === 1'b1) begin
      if (vit_queue.size() > 0 && !vit_hold && !rng_vit.chance(vit_idle_pct)) begin
        vit_current = vit_queue.pop_front();
        vit_valid   <= 1'b1;
        vit_cif     <= vit_current[12];
        vit_subch   <= vit_current[11:9];
        vit_erasure <= vit_current[8];
        vit_data    <= vit_current[7:0];
      end else begin
        vit_valid   <= 1'b0;
        vit_cif     <= 1'b0;
        vit_data    <= 8'(rng_vit.next());
      end
    end

    // Next ready
    if (hold_active && hold_armed)
      m_axis_tready <= 1'b0;
    else if (ready_burst > 0) begin
      ready_burst--;
      m_axis_tready <= 1'b0;
    end else if (ready_pct >= 100)
      m_axis_tready <= 1'b1;
    else if (rng_axis.chance(100 - ready_pct)) begin
      ready_burst = rng_axis.chance(10) ? rng_axis.range(8, 60) : 0;
      m_axis_tready <= 1'b0;
    end else
      m_axis_tready <= 1'b1;
  end

  // Stream rules
  property stream_held;
    @(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid;
  endproperty

  property stream_stable;
    @(posedge clk) disable iff (!rst_n)
      m_axis_tvalid && !m_axis_tready |=>
        $stable(m_axis_tdata) && $stable(m_axis_tkeep) && $stable(m_axis_tlast) && $stable(m_axis_tuser);
  endproperty

  stream_held_check : assert property (stream_held)
    else fail("m_axis_tvalid dropped before m_axis_tready");

  stream_stable_check : assert property (stream_stable)
    else fail("stream payload changed while stalled");

  // ===========================================================================
  // Register ring driver and monitor
  // ===========================================================================

  typedef struct {
    bit         first;
    logic [7:0] data;
    int         gap;
    int         packet;
    int         index;
  } ring_byte_t;

  typedef struct {
    longint     due;
    bit         first;
    logic [7:0] data;
    bit         check;
    bit         maybe;
    int         packet;
    int         index;
  } ring_expect_t;

  ring_byte_t   ring_tx [$];
  ring_expect_t ring_expected [$];
  ring_byte_t   ring_wire;
  longint       ring_edge;
  int           ring_age;
  int           ring_packets;
  bit           ring_strays_allowed;

  logic [7:0]   response [1024][6];
  bit           response_done [1024];
  bit           response_lost [1024];
  bit           sampled_last [1024];

  // Node mirror
  int           node_index;
  bit           node_serve;
  bit           node_write;
  bit           node_maybe;
  logic [7:0]   node_addr;
  logic [31:0]  node_wdata;
  bit           node_known;
  logic [31:0]  node_value;

  // Ring-side register copies
  logic [31:0]  ring_subch [8];
  logic [3:0]   ring_misses;

  function automatic void ring_side_reset();
    for (int c = 0; c < 8; c++)
      ring_subch[c] = 0;
    ring_misses = 4'd3;
    node_index = 0;
  endfunction

  function automatic void ring_expect_value(logic [7:0] addr, output bit known, output logic [31:0] value);
    known = 1;
    value = 0;
    if (addr == REG_ID)
      value = id_value;
    else if (addr == REG_LOCK_MISSES)
      value = {28'h0, ring_misses};
    else if (addr >= REG_SUBCH && addr < REG_SUBCH + 8)
      value = ring_subch[addr - REG_SUBCH];
    else if (addr <= REG_SUPERFRAMES)
      known = 0;
  endfunction

  function automatic void ring_register_written(logic [7:0] addr, logic [31:0] data);
    if (addr == REG_LOCK_MISSES)
      ring_misses = data[3:0];
    else if (addr >= REG_SUBCH && addr < REG_SUBCH + 8)
      ring_subch[addr - REG_SUBCH] = data & 32'h01FF_1F01;
  endfunction

  // The node samples one byte
  function automatic void ring_sample(ring_byte_t b);
    ring_expect_t item;
    bit           uncertain;
    logic [7:0]   h;

    if (b.packet >= 0 && b.index == 5)
      sampled_last[b.packet] = 1;
    if (!ring_rst_n) begin
      node_index = 0;
      return;
    end

    // The release of the ring reset passes two flops
    uncertain = ring_age <= 2;
    item.due = ring_edge + 2;
    item.first = b.first;
    item.data = b.data;
    item.check = 1;
    item.packet = b.packet;
    item.index = b.index;

    if (b.first) begin
      h = b.data;
      node_index = 1;
      node_maybe = uncertain;
      node_serve = !h[6] && h[5:0] == 0;
      node_write = h[7];
      if (!h[6])
        item.data = h[5:0] == 0 ? (h | 8'h40) : {h[7:6], h[5:0] - 6'd1};
    end else if (node_index == 0 || node_index >= 6) begin
      node_index = 0;
    end else begin
      node_index++;
      if (node_index == 2) begin
        node_addr = b.data;
        ring_expect_value(b.data, node_known, node_value);
      end else begin
        if (node_serve && !node_write) begin
          item.data = node_value[8 * (6 - node_index) +: 8];
          item.check = node_known;
        end
        node_wdata = {node_wdata[23:0], b.data};
        if (node_index == 6 && node_serve && node_write && !node_maybe)
          ring_register_written(node_addr, node_wdata);
      end
    end
    item.maybe = uncertain || (node_index != 0 && node_maybe);
    ring_expected.push_back(item);
  endfunction

  function automatic void ring_lose_pending();
    foreach (ring_expected[i])
      if (ring_expected[i].packet >= 0) begin
        response_lost[ring_expected[i].packet] = 1;
        response_done[ring_expected[i].packet] = 1;
      end
    ring_expected.delete();
  endfunction

  function automatic void ring_check_output();
    ring_expect_t item;
    if (!ring_rst_n) begin
      checks++;
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low during ring reset");
      ring_lose_pending();
      node_index = 0;
      return;
    end
    if (ring_expected.size() > 0 && ring_expected[0].due == ring_edge) begin
      item = ring_expected.pop_front();
      checks++;
      if (!item.maybe) begin
        if (ring_out_valid !== 1'b1)
          fail($sformatf("ring byte %0d of packet %0d did not leave two cycles after it arrived",
                         item.index, item.packet));
        else if (ring_out_first !== item.first || (item.check && ring_out_data !== item.data))
          fail($sformatf("ring byte %0d of packet %0d: first %b data 0x%02h, expected %b 0x%02h",
                         item.index, item.packet, ring_out_first, ring_out_data, item.first, item.data));
      end
      if (item.packet >= 0) begin
        response[item.packet][item.index] = ring_out_data;
        if (item.maybe && ring_out_valid !== 1'b1)
          response_lost[item.packet] = 1;
        if (item.index == 5)
          response_done[item.packet] = 1;
      end
    end else if (ring_out_valid === 1'b1 && !ring_strays_allowed)
      fail($sformatf("ring byte 0x%02h left the node with no byte behind it", ring_out_data));
    else if (ring_out_valid === 1'bx)
      fail("ring_out_valid unknown after ring reset");
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n)
      ring_age = 0;
    else if (ring_age < 1000)
      ring_age++;

    if (monitors_on) begin
      if (ring_in_valid)
        ring_sample(ring_wire);
      ring_check_output();
    end

    if (ring_tx.size() > 0 && ring_tx[0].gap > 0) begin
      ring_tx[0].gap--;
      ring_in_valid <= 1'b0;
    end else if (ring_tx.size() > 0) begin
      ring_wire = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_first <= ring_wire.first;
      ring_in_data  <= ring_wire.data;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      ring_in_data  <= 8'(rng_ring.next());
    end
  end

  // Queue one packet; returns its number
  function automatic int ring_post(bit write, logic [7:0] addr, logic [31:0] wdata,
                                   logic [7:0] header, int bytes = 6, bit spaced = 1);
    int         packet;
    logic [7:0] content [6];
    ring_byte_t b;

    packet = ring_packets % 1024;
    ring_packets++;
    response_done[packet] = 0;
    response_lost[packet] = 0;
    sampled_last[packet] = 0;
    content[0] = header;
    content[1] = addr;
    content[2] = wdata[31:24];
    content[3] = wdata[23:16];
    content[4] = wdata[15:8];
    content[5] = wdata[7:0];
    for (int i = 0; i < bytes; i++) begin
      b.first = i == 0;
      b.data = content[i];
      b.gap = spaced && rng_ring.chance(15) ? rng_ring.range(1, 3) : 0;
      b.packet = packet;
      b.index = i;
      ring_tx.push_back(b);
    end
    return packet;
  endfunction

  // One copy of the wait loop serves every caller
  bit          access_go;
  bit          access_done;
  int          access_packet;
  logic [31:0] access_data;
  bit          access_ok;

  initial forever begin
    int waited;
    wait (access_go);
    access_go = 0;
    waited = 0;
    while (!response_done[access_packet] && waited <= 400) begin
      @(posedge ring_clk);
      waited++;
    end
    if (!response_done[access_packet]) begin
      fail($sformatf("ring packet %0d never came back", access_packet));
      access_ok = 0;
      access_data = 0;
    end else begin
      access_ok = !response_lost[access_packet];
      access_data = {response[access_packet][2], response[access_packet][3],
                     response[access_packet][4], response[access_packet][5]};
    end
    access_done = 1;
  end

  task automatic ring_wait(int packet, output logic [31:0] data, output bit ok);
    access_packet = packet;
    access_done = 0;
    access_go = 1;
    wait (access_done);
    data = access_data;
    ok = access_ok;
  endtask

  task automatic ring_read(logic [7:0] addr, output logic [31:0] data);
    bit ok;
    ring_wait(ring_post(0, addr, 32'h0, 8'h00), data, ok);
    if (!ok)
      fail($sformatf("read of register 0x%02h lost", addr));
  endtask

  task automatic ring_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] echo;
    bit          ok;
    ring_wait(ring_post(1, addr, data, 8'h80), echo, ok);
    if (!ok)
      fail($sformatf("write of register 0x%02h lost", addr));
  endtask

  // ===========================================================================
  // Reset tasks
  // ===========================================================================

  // Reset drivers run as processes of their own, so that both resets can
  // overlap without fork: with split C++ functions Verilator 5.046 loses the
  // join of a fork inside a task.
  bit core_reset_go;
  bit core_reset_done = 1'b1;
  int core_reset_cycles;
  bit ring_reset_go;
  bit ring_reset_done = 1'b1;
  int ring_reset_cycles;
  bit ring_reset_access;
  int ring_reset_packet;

  initial forever begin
    wait (core_reset_go);
    core_reset_go = 0;
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    model_core_reset();
    repeat (core_reset_cycles)
      @(posedge clk);
    #(period_ns * 0.41);
    rst_n = 1'b1;
    core_reset_done = 1;
  end

  initial forever begin
    wait (ring_reset_go);
    ring_reset_go = 0;
    ring_reset_packet = -1;
    @(posedge ring_clk);
    #(ring_period_ns * 0.29);
    ring_rst_n = 1'b0;
    foreach (ring_tx[i])
      if (ring_tx[i].packet >= 0) begin
        response_lost[ring_tx[i].packet] = 1;
        response_done[ring_tx[i].packet] = 1;
      end
    ring_tx.delete();
    ring_side_reset();
    repeat (ring_reset_cycles - 1)
      @(posedge ring_clk);
    // Queued half a cycle ahead, so the header meets the first edge after release
    if (ring_reset_access) begin
      @(negedge ring_clk);
      ring_reset_packet = ring_post(0, REG_ID, 32'h0, 8'h00);
    end
    @(posedge ring_clk);
    #(ring_period_ns * 0.53);
    ring_rst_n = 1'b1;

    // The node leaves reset two edges later
    repeat (3)
      @(posedge ring_clk);
    ring_reset_done = 1;
  end

  task automatic start_core_reset(int cycles = 40);
    core_reset_cycles = cycles;
    core_reset_done = 0;
    core_reset_go = 1;
  endtask

  task automatic start_ring_reset(int cycles = 8, bit access_after = 0);
    ring_reset_cycles = cycles;
    ring_reset_access = access_after;
    ring_reset_done = 0;
    ring_reset_go = 1;
  endtask

  task automatic wait_resets();
    wait (core_reset_done && ring_reset_done);
  endtask

  task automatic core_reset(int cycles = 40);
    start_core_reset(cycles);
    wait_resets();
  endtask

  // ===========================================================================
  // Configuration and status
  // ===========================================================================

  typedef struct packed {
    logic [7:0]   deferred;
    logic [7:0]   lock;
    logic         reserved;
    logic [2:0]   reason;
    logic         accepted;
    logic         refused;
    logic         busy;
    logic         configured;
  } status_t;

  // Staged configuration, written to the ring copies by stage_write
  bit stage_enable [8];
  int stage_size [8];
  int stage_base [8];
  int stage_misses = 3;

  function automatic void stage_clear();
    for (int c = 0; c < 8; c++) begin
      stage_enable[c] = 0;
      stage_size[c] = 0;
      stage_base[c] = 0;
    end
  endfunction

  function automatic void stage_set(int c, bit enable, int size, int base_words);
    stage_enable[c] = enable;
    stage_size[c] = size;
    stage_base[c] = base_words / 8;
  endfunction

  // Consecutive regions in subchannel order
  function automatic void stage_layout(int sizes [8]);
    int base;
    base = 0;
    stage_clear();
    for (int c = 0; c < 8; c++)
      if (sizes[c] > 0) begin
        stage_set(c, 1, sizes[c], base);
        base += 48 * sizes[c];
      end
  endfunction

  function automatic logic [31:0] subch_word(int c);
    return {7'h0, 9'(stage_base[c]), 3'h0, 5'(stage_size[c]), 7'h0, stage_enable[c]};
  endfunction

  // Write the ring copies that differ from the stage
  task automatic do_stage_write();
    for (int c = 0; c < 8; c++)
      if (ring_subch[c] != subch_word(c))
        ring_write(REG_SUBCH + 8'(c), subch_word(c));
    if (ring_misses != 4'(stage_misses))
      ring_write(REG_LOCK_MISSES, 32'(stage_misses));
  endtask

  task automatic read_status(output status_t status);
    logic [31:0] word;
    ring_read(REG_STATUS, word);
    status = word[23:0];
    checks++;
    if (word[31:24] != 0 || word[7] != 0)
      fail($sformatf("STATUS reserved bits set: 0x%08h", word));
  endtask

  task automatic do_wait_apply_done(output status_t status);
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status.busy && polls < 60);
    if (status.busy)
      fail("APPLY_BUSY stays high");
  endtask

  task automatic do_wait_status_bit(int bit_index, bit value, string what);
    status_t     status;
    logic [23:0] word;
    int          polls;
    polls = 0;
    do begin
      read_status(status);
      word = status;
      polls++;
    end while (word[bit_index] != value && polls < 60);
    checks++;
    if (word[bit_index] != value)
      fail($sformatf("%s: STATUS bit %0d never became %0d", what, bit_index, value));
  endtask

  // Apply the ring copies; reason 0 expects acceptance
  task automatic do_apply(int reason, string what);
    status_t     status;
    logic [31:0] control;
    bit          enable [8];
    int          size [8];
    int          base [8];
    int          misses;
    int          model_reason;

    if (vit_queue.size() != 0 || vit_valid)
      fail("bench: apply while the link is busy");
    for (int c = 0; c < 8; c++) begin
      enable[c] = ring_subch[c][0];
      size[c] = int'(ring_subch[c][12:8]);
      base[c] = int'(ring_subch[c][24:16]);
    end
    misses = int'(ring_misses);

    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_CONTROL, control);
    expect_equal({what, ": CONTROL right after the apply"}, control, 32'h1);
    do_wait_apply_done(status);

    model_reason = model_evaluate(enable, size, base);
    if (model_reason != reason)
      fail($sformatf("bench: %s expects reason %0d, the model gives %0d", what, reason, model_reason));
    if (reason == 0) begin
      expect_equal({what, ": LAST_ACCEPTED"}, status.accepted, 1);
      expect_equal({what, ": LAST_REFUSED"}, status.refused, 0);
      model_apply(enable, size, base, misses);
      if (!status.configured)
        do_wait_status_bit(0, 1, what);
    end else begin
      expect_equal({what, ": LAST_ACCEPTED"}, status.accepted, 0);
      expect_equal({what, ": LAST_REFUSED"}, status.refused, 1);
      expect_equal({what, ": REFUSE_REASON"}, status.reason, reason);
      expect_equal({what, ": CONFIGURED"}, status.configured, m_configured);
    end
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================

  frame_t plan [8][$];
  int     cif_order [$];
  bit     interleave;
  int     strobe_subch = 7;
  int     cifs_sent;

  task automatic wait_link_idle();
    while (vit_queue.size() != 0 || vit_valid)
      @(posedge clk);
  endtask

  function automatic bit stream_idle();
    for (int c = 0; c < 8; c++)
      if (expected[c].size() != 0)
        return 0;
    return stream.item == null;
  endfunction

  // Wait for every expected superframe to leave
  task automatic do_drain(string what, int limit = 400000);
    int waited;
    wait_link_idle();
    waited = 0;
    while (!stream_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!stream_idle())
      for (int c = 0; c < 8; c++)
        for (int i = 0; i < expected[c].size(); i++)
          fail($sformatf("%s: superframe %0d of subchannel %0d formed at cycle %0d never left",
                         what, expected[c][i].serial, c, expected[c][i].formed_cycle));
  endtask

  function automatic void plan_superframe(int c, int s, fault_t fault,
                                          bit bad_fire = 0, bit zero_34 = 0, int erase_byte = -1);
    logic [7:0] clean [];
    sym_t       rx [];
    sfcode::make_superframe(rng, s, bad_fire, zero_34, clean);
    sfcode::inject(rng, s, clean, fault, rx);
    if (erase_byte >= 0) begin
      rx[erase_byte][8] = 1'b1;
      rx[erase_byte][7:0] = rx[erase_byte][7:0] ^ rng.byte_nonzero();
    end
    sfcode::split_frames(s, rx, plan[c]);
  endfunction

  function automatic void plan_junk(int c, int s, int count);
    for (int i = 0; i < count; i++)
      plan[c].push_back(sfcode::junk_frame(rng, s));
  endfunction

  function automatic void plan_empty(int c, int count);
    frame_t frame;
    for (int i = 0; i < count; i++) begin
      frame = new();
      plan[c].push_back(frame);
    end
  endfunction

  function automatic bit plan_left();
    for (int c = 0; c < 8; c++)
      if (plan[c].size() != 0)
        return 1;
    return 0;
  endfunction

  // Send one CIF per step until the plans are used up
  task automatic do_send_plan(int cifs = 1000);
    frame_t     frames [8];
    sym_t       lists [8][$];
    logic [12:0] entries [$];
    bit         drain_first;
    int         left;
    int         pick;
    int         c;

    while (plan_left() && cifs > 0) begin
      cifs--;
      drain_first = 0;
      for (int d = 0; d < 8; d++) begin
        frames[d] = plan[d].size() != 0 ? plan[d].pop_front() : null;
        lists[d].delete();
        if (frames[d] != null) begin
          drain_first |= frames[d].drain_before;
          foreach (frames[d].bytes[i])
            lists[d].push_back(frames[d].bytes[i]);
        end
      end
      if (drain_first)
        do_drain("pause before a CIF");

      entries.delete();
      if (interleave) begin
        left = 0;
        for (int d = 0; d < 8; d++)
          left += lists[d].size();
        while (left > 0) begin
          pick = rng.below(left);
          c = 0;
          while (pick >= lists[c].size()) begin
            pick -= lists[c].size();
            c++;
          end
          entries.push_back({1'b0, 3'(c), lists[c].pop_front()});
          left--;
        end
      end else begin
        foreach (cif_order[i]) begin
          c = cif_order[i];
          while (lists[c].size() != 0)
            entries.push_back({1'b0, 3'(c), lists[c].pop_front()});
        end
      end
      if (entries.size() == 0)
        entries.push_back({1'b0, 3'(strobe_subch), 9'h000});
      entries[0][12] = 1'b1;

      while (vit_queue.size() > 64)
        @(posedge clk);
      foreach (entries[i])
        vit_queue.push_back(entries[i]);
      cifs_sent++;
    end
  endtask

  // Bytes without a strobe, for one subchannel
  task automatic send_loose(int c, int count);
    for (int i = 0; i < count; i++)
      vit_queue.push_back({1'b0, 3'(c), 1'b0, 8'(rng.next())});
    wait_link_idle();
  endtask

  // ===========================================================================
  // Fault patterns
  // ===========================================================================

  // Light random faults, all correctable
  function automatic fault_t faults_light(int s, int percent);
    fault_t fault;
    int     e;
    fault = new();
    for (int j = 0; j < s; j++) begin
      e = rng.chance(percent) ? rng.range(1, 3) : 0;
      fault.errors.push_back(e);
      fault.erasures.push_back(rng.chance(percent) ? rng.range(1, 10 - 2 * e) : 0);
    end
    return fault;
  endfunction

  // 2e + f = 10 in every codeword, mostly erasures
  function automatic fault_t faults_full(int s);
    fault_t fault;
    int     e;
    fault = new();
    fault.corrupt_pct = 80;
    for (int j = 0; j < s; j++) begin
      e = rng.chance(40) ? 0 : rng.range(1, 5);
      fault.errors.push_back(e);
      fault.erasures.push_back(10 - 2 * e);
    end
    return fault;
  endfunction

  // Beyond the code: too many erasures, too many errors, and mixes
  function automatic fault_t faults_heavy(int s);
    fault_t fault;
    int     kind;
    fault = new();
    for (int j = 0; j < s; j++) begin
      kind = rng.below(6);
      case (kind)
        0: begin fault.errors.push_back(0); fault.erasures.push_back(rng.range(11, 30)); end
        1: begin fault.errors.push_back(rng.range(6, 9)); fault.erasures.push_back(0); end
        2: begin fault.errors.push_back(1); fault.erasures.push_back(10); end
        3: begin fault.errors.push_back(3); fault.erasures.push_back(5); end
        4: begin fault.errors.push_back(rng.range(0, 2)); fault.erasures.push_back(rng.range(0, 4)); end
        default: begin fault.errors.push_back(0); fault.erasures.push_back(11); end
      endcase
    end
    return fault;
  endfunction

  // ===========================================================================
  // Checks at rest
  // ===========================================================================

  // With the link and stream idle, the ring shows the core's state
  task automatic do_check_rest(string what);
    status_t     status;
    logic [31:0] word;
    logic [7:0]  lock;

    do_drain(what);
    repeat (60)
      @(posedge ring_clk);
    read_status(status);
    for (int c = 0; c < 8; c++)
      lock[c] = m_locked[c];
    expect_equal({what, ": STATUS.LOCK"}, status.lock, lock);
    expect_equal({what, ": STATUS.DEFERRED"}, status.deferred, 0);
    expect_equal({what, ": STATUS.CONFIGURED"}, status.configured, m_configured);
    ring_read(REG_DROPPED, word);
    expect_equal({what, ": DROPPED"}, word, 32'(m_dropped & 16'hFFFF));
    ring_read(REG_CORRECTED, word);
    expect_equal({what, ": CORRECTED"}, word, 32'(m_corrected & 16'hFFFF));
    ring_read(REG_UNCORRECTABLE, word);
    expect_equal({what, ": UNCORRECTABLE"}, word, 32'(m_uncorrectable & 16'hFFFF));
    ring_read(REG_SUPERFRAMES, word);
    expect_equal({what, ": SUPERFRAMES"}, word, 32'(m_superframes & 16'hFFFF));
    note($sformatf("%s: lock %08b, dropped %0d, corrected %0d, uncorrectable %0d, superframes %0d",
                   what, lock, m_dropped, m_corrected, m_uncorrectable, m_superframes));
  endtask

  // Minimum resets together, then the ring's reset values
  task automatic start_run();
    logic [31:0] word;
    status_t     status;

    start_core_reset(40);
    start_ring_reset(8);
    wait_resets();
    monitors_on = 1;
    repeat (4)
      @(posedge ring_clk);

    ring_read(REG_ID, word);
    ring_read(REG_LOCK_MISSES, word);
    ring_read(REG_SUBCH + 8'd3, word);
    ring_read(REG_CONTROL, word);
    expect_equal("CONTROL after reset", word, 0);
    repeat (40)
      @(posedge ring_clk);
    read_status(status);
    expect_equal("STATUS after reset", 32'(status), 0);
  endtask

  // ===========================================================================
  // Operation server
  // ===========================================================================

  // Long operations run in this one process, so each is compiled once
  typedef enum int {
    OP_STAGE_WRITE,
    OP_WAIT_APPLY_DONE,
    OP_WAIT_STATUS_BIT,
    OP_APPLY,
    OP_DRAIN,
    OP_SEND_PLAN,
    OP_CHECK_REST,
    OP_SWEEP_POINT,
    OP_DECISION_RESET
  } op_t;

  op_t     op_code;
  bit      op_go;
  bit      op_done;
  int      op_arg [3];
  string   op_text;
  status_t op_status;

  initial forever begin
    wait (op_go);
    op_go = 0;
    case (op_code)
      OP_STAGE_WRITE:     do_stage_write();
      OP_WAIT_APPLY_DONE: do_wait_apply_done(op_status);
      OP_WAIT_STATUS_BIT: do_wait_status_bit(op_arg[0], op_arg[1][0], op_text);
      OP_APPLY:           do_apply(op_arg[0], op_text);
      OP_DRAIN:           do_drain(op_text, op_arg[0]);
      OP_SEND_PLAN:       do_send_plan(op_arg[0]);
      OP_CHECK_REST:      do_check_rest(op_text);
      OP_SWEEP_POINT:     do_sweep_point(op_arg[0], op_arg[1], op_arg[2][0]);
      OP_DECISION_RESET:  do_decision_reset(op_arg[0], op_arg[1]);
      default:            fail("bench: unknown operation");
    endcase
    op_done = 1;
  end

  task automatic run_op(op_t code, int a0 = 0, int a1 = 0, int a2 = 0, string text = "");
    op_code = code;
    op_arg[0] = a0;
    op_arg[1] = a1;
    op_arg[2] = a2;
    op_text = text;
    op_done = 0;
    op_go = 1;
    wait (op_done);
  endtask

  task automatic stage_write();
    run_op(OP_STAGE_WRITE);
  endtask

  task automatic wait_apply_done(output status_t status);
    run_op(OP_WAIT_APPLY_DONE);
    status = op_status;
  endtask

  task automatic wait_status_bit(int bit_index, bit value, string what);
    run_op(OP_WAIT_STATUS_BIT, bit_index, value, 0, what);
  endtask

  task automatic apply(int reason, string what);
    run_op(OP_APPLY, reason, 0, 0, what);
  endtask

  task automatic drain(string what, int limit = 400000);
    run_op(OP_DRAIN, limit, 0, 0, what);
  endtask

  task automatic send_plan(int cifs = 1000);
    run_op(OP_SEND_PLAN, cifs);
  endtask

  task automatic check_rest(string what);
    run_op(OP_CHECK_REST, 0, 0, 0, what);
  endtask

  task automatic sweep_point(int kind, int offset, bit config_transfer);
    run_op(OP_SWEEP_POINT, kind, offset, config_transfer);
  endtask

  task automatic decision_reset(int release_offset, int reset_offset);
    run_op(OP_DECISION_RESET, release_offset, reset_offset);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // Eight subchannels, 72 units, continuous traffic; correction time figures
  // Correction time of the slowest lone superframe of 24 codewords, and the
  // mean lane interval: a lone superframe of 24 codewords on two lanes takes
  // 11 lane intervals more than one of 2 codewords.
  function automatic void report_latency(string what, string prefix);
    int t24;
    int t2;
    int codeword;

    checks++;
    if (latency_24.size() == 0 || latency_2.size() == 0) begin
      fail($sformatf("%s: no lone superframe of size 24 and 2 to measure", what));
      return;
    end
    t24 = 0;
    foreach (latency_24[i])
      t24 = latency_24[i] > t24 ? latency_24[i] : t24;
    t2 = 0;
    foreach (latency_2[i])
      t2 += latency_2[i];
    t2 = t2 / latency_2.size();
    codeword = 0;
    foreach (latency_24[i])
      codeword += latency_24[i];
    codeword = (codeword / latency_24.size() - t2 + 10) / 11;
    note($sformatf("%s: lone superframes measured: %0d of size 24, %0d of size 2, mean T2 %0d",
                   what, latency_24.size(), latency_2.size(), t2));
    $display("FIGURE %scorrection_cycles %0d", prefix, t24);
    $display("FIGURE %scodeword_cycles %0d", prefix, codeword);
    checks += 2;
    if (t24 > CORRECTION_LIMIT)
      fail($sformatf("%s: correction_cycles %0d over %0d", what, t24, CORRECTION_LIMIT));
    if (codeword > CODEWORD_LIMIT)
      fail($sformatf("%s: codeword_cycles %0d over %0d", what, codeword, CODEWORD_LIMIT));
  endfunction

  task automatic test_workload();
    int sizes [8] = '{24, 2, 8, 16, 6, 4, 7, 5};
    int phase [8] = '{0, 2, 3, 3, 3, 3, 3, 3};
    int rounds;
    int total;

    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));
    stage_layout(sizes);
    stage_misses = 3;
    stage_write();
    apply(0, "workload configuration");

    total = 4 + 5 * rounds;
    for (int c = 0; c < 8; c++) begin
      plan_junk(c, sizes[c], phase[c]);
      for (int r = 0; r < rounds; r++) begin
        plan_superframe(c, sizes[c], faults_light(sizes[c], r == 1 && c == 3 ? 60 : 15));
        // The last superframes of the measured sizes start after a pause
        if (r == rounds - 1 && (c == 0 || c == 1))
          plan[c][plan[c].size() - 1].drain_before = 1;
      end
      plan_junk(c, sizes[c], total - plan[c].size());
    end
    cif_order = '{4, 6, 2, 3, 5, 7, 1, 0};
    interleave = 0;
    vit_idle_pct = 8;
    ready_pct = 100;
    send_plan();
    check_rest("workload");
    report_latency("workload", "");
  endtask

  // Sizes 1, 8, 16 and 24 side by side, with back-pressure
  task automatic test_sizes();
    int sizes [8] = '{1, 8, 16, 24, 0, 0, 0, 0};
    stage_layout(sizes);
    stage_write();
    apply(0, "sizes configuration");
    for (int c = 0; c < 4; c++) begin
      plan_junk(c, sizes[c], c);
      for (int r = 0; r < 2; r++)
        plan_superframe(c, sizes[c], faults_light(sizes[c], 30));
    end
    interleave = 1;
    vit_idle_pct = 20;
    ready_pct = 60;
    send_plan();
    check_rest("sizes");
  endtask

  // Ten corrections in every codeword
  task automatic test_full_load();
    stage_clear();
    stage_set(0, 1, 24, 0);
    stage_set(1, 1, 2, 1152);
    stage_write();
    apply(0, "full load configuration");

    plan_junk(1, 2, 2);
    for (int r = 0; r < 2; r++) begin
      plan_superframe(0, 24, faults_full(24));
      plan[0][plan[0].size() - 1].drain_before = 1;
      plan_superframe(1, 2, faults_full(2));
      plan[1][plan[1].size() - 1].drain_before = 1;
    end
    cif_order = '{1, 0};
    interleave = 0;
    vit_idle_pct = 5;
    ready_pct = 100;
    send_plan();
    check_rest("full load");
    report_latency("full load", "full_load_");
  endtask

  // Sizes that are multiples of the bank count, bases on one bank phase
  task automatic test_conflicts();
    int sizes [8] = '{24, 16, 8, 8, 8, 8, 0, 0};
    stage_layout(sizes);
    stage_write();
    apply(0, "conflict configuration");
    for (int c = 0; c < 6; c++)
      for (int r = 0; r < 2; r++)
        plan_superframe(c, sizes[c], faults_light(sizes[c], 40));
    interleave = 1;
    vit_idle_pct = 3;
    ready_pct = 85;
    send_plan();
    check_rest("bank conflicts");
  endtask

  // Padded frames and false headers never lock
  task automatic test_padding();
    frame_t frame;
    stage_clear();
    stage_set(0, 1, 3, 0);
    stage_set(1, 1, 2, 144);
    stage_set(2, 1, 4, 240);
    stage_write();
    apply(0, "padding configuration");

    // Subchannel 0 carries the strobes; 1 never gets a byte
    for (int r = 0; r < 4; r++)
      plan_superframe(0, 3, faults_light(3, 20));
    plan_empty(2, 4);

    // Fire code right but byte 5 erased
    plan_superframe(2, 4, null, 0, 0, 5);
    void'(plan[2].pop_back());
    void'(plan[2].pop_back());
    void'(plan[2].pop_back());
    // Fire code right but bytes 3 and 4 zero
    plan_superframe(2, 4, null, 0, 1);
    void'(plan[2].pop_back());
    void'(plan[2].pop_back());
    void'(plan[2].pop_back());
    // All zero and unflagged
    frame = new();
    for (int m = 0; m < 96; m++)
      frame.bytes.push_back(9'h000);
    plan[2].push_back(frame);
    // Headerless frame cut short: the rest is padding
    frame = sfcode::junk_frame(rng, 4);
    for (int m = 0; m < 50; m++)
      void'(frame.bytes.pop_back());
    plan[2].push_back(frame);

    cif_order = '{0, 1, 2};
    interleave = 0;
    vit_idle_pct = 10;
    ready_pct = 90;
    send_plan(10);
    check_rest("padding, before the true boundary");

    // True boundary
    plan_superframe(2, 4, faults_light(4, 30));
    plan_superframe(2, 4, faults_light(4, 30));
    send_plan();
    check_rest("padding, after the true boundary");
  endtask

  // Applies during decode and readout, and refused applies
  task automatic test_applies();
    status_t status;

    // Refused from reset
    stage_clear();
    stage_set(0, 1, 0, 0);
    stage_write();
    apply(1, "size 0");
    stage_set(0, 1, 25, 0);
    stage_write();
    apply(1, "size 25");
    stage_set(0, 1, 24, 3072);
    stage_write();
    apply(2, "region beyond 4096 words");
    stage_set(0, 1, 8, 0);
    stage_set(1, 1, 8, 320);
    stage_write();
    apply(3, "overlapping regions");

    // Accepted, with a disabled subchannel that holds nonsense
    stage_clear();
    stage_set(0, 1, 24, 0);
    stage_set(1, 1, 4, 1152);
    stage_set(5, 0, 31, 4088);
    stage_write();
    apply(0, "first configuration");

    // Superframe of subchannel 0 in decode
    plan_superframe(0, 24, faults_light(24, 50));
    plan_superframe(1, 4, faults_light(4, 30));
    cif_order = '{1, 0};
    interleave = 0;
    vit_idle_pct = 5;
    ready_pct = 100;
    send_plan();
    wait_link_idle();
    stage_set(0, 0, 24, 0);
    stage_set(3, 1, 8, 0);
    stage_write();
    apply(4, "subchannel 3 over the region of 0 in decode");
    checks++;
    if (!model_owned(0))
      fail("bench: the superframe of subchannel 0 left before the busy apply was checked");

    stage_set(0, 1, 12, 0);
    stage_set(3, 0, 8, 0);
    stage_write();
    apply(0, "size 24 to 12 during decode");
    read_status(status);
    if (model_owned(0))
      expect_equal("DEFERRED while subchannel 0 is decoded", status.deferred, 8'h01);
    check_rest("deferred size change");

    // Size 12 now; hold the stream during its readout
    plan_superframe(0, 12, faults_light(12, 30));
    plan_junk(1, 4, 5);
    hold_subch = 0;
    hold_active = 0;
    hold_armed = 1;
    send_plan();
    while (!hold_active)
      @(posedge clk);
    stage_set(0, 0, 12, 0);
    stage_set(3, 1, 8, 0);
    stage_write();
    apply(4, "subchannel 3 over the region of 0 in readout");
    stage_set(3, 0, 8, 0);
    stage_write();
    apply(0, "disable subchannel 0 during readout");
    read_status(status);
    expect_equal("DEFERRED while subchannel 0 is read out", status.deferred, 8'h01);
    expect_equal("LOCK while subchannel 0 is read out", status.lock[0], 1);
    hold_armed = 0;
    check_rest("deferred disable");

    // Subchannel 3 takes the region of 0; bytes for 0 are dropped uncounted
    stage_set(3, 1, 8, 0);
    stage_misses = 5;
    stage_write();
    apply(0, "subchannel 3 over the freed region");
    plan_superframe(3, 8, faults_light(8, 30));
    plan_junk(0, 2, 5);
    plan_superframe(1, 4, faults_light(4, 30));
    cif_order = '{0, 3, 1};
    send_plan();
    check_rest("new subchannel");

    // A change of the miss count alone keeps every lock
    stage_misses = 2;
    stage_write();
    apply(0, "miss count only");
    check_rest("miss count change");
  endtask

  // Resets in mid-traffic and an access right after each
  task automatic test_resets();
    logic [31:0] word;
    status_t     status;
    bit          ok;

    stage_clear();
    stage_set(0, 1, 4, 0);
    stage_set(1, 1, 2, 192);
    stage_write();
    apply(0, "reset test configuration");
    cif_order = '{0, 1};
    interleave = 0;
    vit_idle_pct = 10;
    ready_pct = 80;
    for (int r = 0; r < 4; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end

    // Ring reset alone while superframes flow
    send_plan(8);
    ring_strays_allowed = 1;
    start_ring_reset(8, 1);
    wait_resets();
    ring_wait(ring_reset_packet, word, ok);
    if (ok)
      expect_equal("ID read right after the ring reset", word, id_value);
    repeat (4)
      @(posedge ring_clk);
    ring_strays_allowed = 0;
    ring_read(REG_ID, word);
    ring_read(REG_SUBCH, word);
    ring_read(REG_LOCK_MISSES, word);
    wait_status_bit(0, 1, "CONFIGURED after a ring reset alone");
    send_plan();
    check_rest("ring reset alone");
    stage_write();

    // Core reset alone in mid-traffic; a byte waits at the port
    for (int r = 0; r < 3; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end
    send_plan(7);
    while (vit_queue.size() > 40)
      @(posedge clk);
    start_core_reset(40);
    wait (!rst_n);
    vit_queue.delete();
    vit_queue.push_back({1'b1, 3'd0, 9'h0A5});
    wait_resets();
    wait_link_idle();
    plan[0].delete();
    plan[1].delete();
    ring_read(REG_SUBCH, word);
    expect_equal("SUBCH0 kept through a core reset", word, ring_subch[0]);
    wait_status_bit(0, 0, "CONFIGURED after a core reset");
    check_rest("core reset alone");
    apply(0, "apply after the core reset");
    for (int r = 0; r < 2; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end
    send_plan();
    check_rest("traffic after the core reset");

    // Both resets together in mid-traffic
    for (int r = 0; r < 2; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end
    send_plan(6);
    while (vit_queue.size() > 40)
      @(posedge clk);
    ring_strays_allowed = 1;
    start_core_reset(40);
    start_ring_reset(8, 1);
    wait (!rst_n);
    vit_queue.delete();
    vit_queue.push_back({1'b1, 3'd1, 9'h15A});
    wait_resets();
    ring_wait(ring_reset_packet, word, ok);
    if (ok)
      expect_equal("ID read right after both resets", word, id_value);
    ring_strays_allowed = 0;
    wait_link_idle();
    plan[0].delete();
    plan[1].delete();
    stage_write();
    apply(0, "apply after both resets");
    for (int r = 0; r < 2; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end
    send_plan();
    check_rest("traffic after both resets");

    // Ring access during a long core reset; an apply waits for its end and a
    // second apply request meanwhile is ignored
    start_core_reset(600);
    repeat (3)
      @(posedge ring_clk);
    ring_read(REG_ID, word);
    ring_write(REG_CONTROL, 32'h1);
    ring_write(REG_SUBCH, 32'h0000_0001);
    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_CONTROL, word);
    expect_equal("CONTROL during core reset with an apply waiting", word, 1);
    checks++;
    if (rst_n)
      fail("bench: the core reset ended before the second apply request");
    wait_resets();
    wait_apply_done(status);
    expect_equal("apply across the core reset: LAST_ACCEPTED", status.accepted, 1);
    expect_equal("apply across the core reset: LAST_REFUSED", status.refused, 0);
    begin
      bit enable [8];
      int size [8];
      int base [8];
      for (int c = 0; c < 8; c++) begin
        enable[c] = stage_enable[c];
        size[c] = stage_size[c];
        base[c] = stage_base[c];
      end
      model_apply(enable, size, base, stage_misses);
    end
    wait_status_bit(0, 1, "CONFIGURED after the apply across the core reset");
    stage_write();
    apply(0, "restore after the ignored request");
    for (int r = 0; r < 2; r++) begin
      plan_superframe(0, 4, faults_light(4, 30));
      plan_superframe(1, 2, faults_light(2, 30));
    end
    send_plan();
    check_rest("after the apply across the core reset");

    // Ring reset inside an apply decision, swept over the stream release. The
    // held readout needs about 850 cycles to finish, so the middle points end
    // it within the 64 check cycles and restart them.
    for (int point = 0; point < 8; point++)
      decision_reset(744 + 8 * point, 14);
  endtask

  // The deferred change of subchannel 0 lands during the checks of a refused
  // apply and restarts them, so the ring's next request can rise before that
  // decision ends. It must wait for a decision of its own and be accepted.
  task automatic do_decision_reset(int release_offset, int reset_offset);
    logic [31:0] word;
    status_t     status;
    int          packet;
    bit          ok;
    bit          enable [8];
    int          size [8];
    int          base [8];

    // Subchannel 0 in readout, held after its first beat
    ready_pct = 100;
    stage_clear();
    stage_set(0, 1, 4, 0);
    stage_misses = 3;
    do_stage_write();
    do_apply(0, "decision reset: configuration");
    plan_superframe(0, 4, faults_light(4, 30));
    cif_order = '{0};
    hold_subch = 0;
    hold_active = 0;
    hold_armed = 1;
    do_send_plan();
    while (!hold_active)
      @(posedge clk);

    // A size change that waits for the readout, then an apply refused for size
    stage_set(0, 1, 3, 0);
    do_stage_write();
    do_apply(0, "decision reset: size change during readout");
    stage_set(5, 1, 0, 2048);
    do_stage_write();

    // Release the stream, request the apply and reset the ring at set cycles
    hold_armed = 0;
    repeat (release_offset)
      @(posedge clk);
    packet = ring_post(1, REG_CONTROL, 32'h1, 8'h80, 6, 0);
    while (!sampled_last[packet])
      @(posedge clk);
    repeat (reset_offset)
      @(posedge clk);
    ring_strays_allowed = 1;
    start_ring_reset(8);
    wait_resets();

    // The next apply comes at once and carries the ring's reset values
    packet = ring_post(1, REG_CONTROL, 32'h1, 8'h80, 6, 0);
    ring_wait(packet, word, ok);
    ring_strays_allowed = 0;
    checks++;
    if (!ok)
      fail("decision reset: apply write lost");
    do_wait_apply_done(status);
    expect_equal("decision reset: LAST_ACCEPTED of the apply after the ring reset", status.accepted, 1);
    expect_equal("decision reset: LAST_REFUSED of the apply after the ring reset", status.refused, 0);
    for (int c = 0; c < 8; c++) begin
      enable[c] = 0;
      size[c] = 0;
      base[c] = 0;
    end
    model_apply(enable, size, base, 3);
    do_check_rest("decision reset");
  endtask

  // Minimum-length resets swept across a configuration and a status transfer
  task automatic do_sweep_point(int kind, int offset, bit config_transfer);
    logic [31:0] word;
    status_t     status;
    int          packet;
    int          polls;
    int          old_dropped;
    bit          fresh;
    bit          core_hit;
    bit          ring_hit;

    core_hit = kind != 1;
    ring_hit = kind != 0;
    old_dropped = m_dropped;

    // Reference point
    if (config_transfer) begin
      stage_base[0] = stage_base[0] == 0 ? 1 : 0;
      do_stage_write();
      packet = ring_post(1, REG_CONTROL, 32'h1, 8'h80);
      while (!sampled_last[packet])
        @(posedge clk);
    end else begin
      vit_queue.push_back({1'b0, 3'd0, 9'h05A});
      old_dropped++;
      while (vit_queue.size() != 0 || vit_valid)
        @(posedge clk);
    end
    repeat (offset)
      @(posedge clk);

    if (core_hit)
      start_core_reset(40);
    if (ring_hit)
      start_ring_reset(8);
    wait_resets();
    repeat (3)
      @(posedge ring_clk);

    if (ring_hit) begin
      do_stage_write();
      ring_read(REG_SUBCH, word);
    end
    do_wait_apply_done(status);
    if (config_transfer && kind == 0)
      expect_equal("sweep: result of the apply across a core reset", status.accepted, 1);
    if (ring_hit) begin
      expect_equal("sweep: LAST_ACCEPTED after a ring reset", status.accepted, 0);
      expect_equal("sweep: LAST_REFUSED after a ring reset", status.refused, 0);
    end

    // Where the apply landed: after the core reset (a) or before it (b)
    if (config_transfer && core_hit) begin
      repeat (40)
        @(posedge ring_clk);
      read_status(status);
      sweep_outcome = {sweep_outcome, status.configured ? "a" : "b"};
      if (ring_hit)
        expect_equal("sweep: CONFIGURED after both resets hit an apply", status.configured, 0);
    end

    // Once a fresh count shows, a stale one never returns
    fresh = 0;
    polls = 0;
    while (polls < 24) begin
      ring_read(REG_DROPPED, word);
      polls++;
      if (core_hit) begin
        if (word == 0)
          fresh = 1;
        else if (fresh)
          fail($sformatf("sweep kind %0d offset %0d: stale DROPPED %0d after a core reset", kind, offset, word));
      end else begin
        if (word == 32'(old_dropped))
          fresh = 1;
        else if (fresh)
          fail($sformatf("sweep kind %0d offset %0d: DROPPED %0d after %0d showed", kind, offset, word, old_dropped));
      end
      if (fresh && polls >= 4)
        break;
    end
    checks++;
    if (!fresh)
      fail($sformatf("sweep kind %0d offset %0d: DROPPED never showed the core's count (last %0d)",
                     kind, offset, word));

    // The next apply works and the core counts again
    do_apply(0, "sweep: apply after the reset");
    vit_queue.push_back({1'b0, 3'd0, 9'h0C3});
    wait_link_idle();
    polls = 0;
    do begin
      ring_read(REG_DROPPED, word);
      polls++;
    end while (word != 32'(m_dropped) && polls < 20);
    expect_equal("sweep: DROPPED after the apply", word, m_dropped);
  endtask

  string sweep_outcome;

  task automatic test_reset_sweep();
    int window;
    window = 112;
    void'($value$plusargs("window=%d", window));
    stage_clear();
    stage_set(0, 1, 2, 0);
    stage_write();
    apply(0, "sweep configuration");
    send_loose(0, 3);
    for (int kind = 0; kind < 3; kind++) begin
      sweep_outcome = "";
      for (int offset = 0; offset < window; offset++)
        sweep_point(kind, offset, 1);
      if (kind != 1)
        note($sformatf("sweep: apply landed by start cycle (a after, b before the %s reset): %s",
                       kind == 0 ? "core" : "double", sweep_outcome));
    end
    note($sformatf("sweep: configuration transfer, %0d start cycles for each of core, ring and both", window));
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < window; offset++)
        sweep_point(kind, offset, 0);
    note($sformatf("sweep: status transfer, %0d start cycles for each of core, ring and both", window));
    check_rest("reset sweep");
  endtask

  // Uncorrectable codewords, with back-pressure
  task automatic test_uncorrectable();
    stage_clear();
    stage_set(0, 1, 3, 0);
    stage_set(1, 1, 12, 144);
    stage_misses = 15;
    stage_write();
    apply(0, "uncorrectable configuration");
    plan_superframe(0, 3, null);
    plan_superframe(1, 12, null);
    for (int r = 0; r < 3; r++) begin
      plan_superframe(0, 3, faults_heavy(3));
      plan_superframe(1, 12, faults_heavy(12));
    end
    interleave = 1;
    vit_idle_pct = 10;
    ready_pct = 50;
    send_plan();
    check_rest("uncorrectable");
  endtask

  // Short and long frames, bytes before the first strobe
  task automatic test_frames();
    stage_clear();
    stage_set(0, 1, 2, 0);
    stage_set(1, 1, 5, 96);
    stage_write();
    apply(0, "frame test configuration");

    send_loose(0, 7);
    send_loose(4, 5);

    // Subchannel 0: a short frame (two rows padded) and a long one
    plan_superframe(0, 2, faults_light(2, 20));
    for (int i = 0; i < 4; i++)
      void'(plan[0][2].bytes.pop_back());
    for (int i = 0; i < 5; i++)
      plan[0][3].bytes.push_back({1'b0, 8'(rng.next())});
    plan_superframe(0, 2, faults_light(2, 20));

    // Subchannel 1: a frame left empty in its CIF
    plan_superframe(1, 5, null);
    plan[1][3].bytes.delete();
    plan_superframe(1, 5, null);
    for (int i = 0; i < 3; i++)
      plan[1][1 + 5].bytes.push_back({1'b0, 8'(rng.next())});

    interleave = 0;
    cif_order = '{1, 4, 0};
    plan_junk(4, 1, 10);
    vit_idle_pct = 10;
    ready_pct = 75;
    send_plan();
    check_rest("short and long frames");
  endtask

  // Vectors of the reference model
  logic [15:0] input_words [262144];
  logic [47:0] output_words [131072];

  task automatic test_vectors();
    string       base;
    int          handle;
    logic [31:0] config_words [9];
    int          inputs;
    int          outputs;
    int          waited;
    bit          left;
    bit          enable [8];
    int          size [8];
    int          basew [8];

    base = "tests/cases/mixed";
    void'($value$plusargs("vectors=%s", base));
    handle = $fopen({base, ".cfg.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      handle = $fopen({base, ".in.hex"}, "r");
    end
    if (handle != 0) begin
      $fclose(handle);
      handle = $fopen({base, ".out.hex"}, "r");
    end
    if (handle == 0) begin
      fail($sformatf("vectors %s.{cfg,in,out}.hex not found", base));
      return;
    end
    $fclose(handle);

    $readmemh({base, ".cfg.hex"}, config_words);
    $readmemh({base, ".in.hex"}, input_words);
    $readmemh({base, ".out.hex"}, output_words);
    inputs = 0;
    while (inputs < $size(input_words) && input_words[inputs][15] !== 1'b1)
      inputs++;
    outputs = 0;
    while (outputs < $size(output_words) && output_words[outputs][47] !== 1'b1)
      outputs++;
    checks++;
    if (inputs == $size(input_words) || outputs == $size(output_words)) begin
      fail("vectors: no end line in the vector files");
      return;
    end
    note($sformatf("vectors: %0d link bytes, %0d beats", inputs, outputs));

    // Beats by subchannel
    vectors_mode = 1;
    for (int i = 0; i < outputs; i++)
      vector_beats[int'(output_words[i][39:37])].push_back(output_words[i]);

    stage_clear();
    for (int c = 0; c < 8; c++) begin
      stage_enable[c] = config_words[c][0];
      stage_size[c] = int'(config_words[c][12:8]);
      stage_base[c] = int'(config_words[c][24:16]);
    end
    stage_misses = int'(config_words[8][3:0]);
    stage_write();
    for (int c = 0; c < 8; c++) begin
      enable[c] = stage_enable[c];
      size[c] = stage_size[c];
      basew[c] = stage_base[c];
    end
    apply(model_evaluate(enable, size, basew), "vector configuration");

    ambiguity_check = 0;
    vit_idle_pct = 10;
    ready_pct = 80;
    for (int i = 0; i < inputs; i++) begin
      while (vit_queue.size() > 64)
        @(posedge clk);
      vit_queue.push_back(input_words[i][12:0]);
    end
    wait_link_idle();
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      left = 0;
      for (int c = 0; c < 8; c++)
        if (vector_beats[c].size() != 0)
          left = 1;
    end while (left && waited < 400000);
    for (int c = 0; c < 8; c++)
      if (vector_beats[c].size() != 0)
        fail($sformatf("vectors: %0d beats of subchannel %0d never came", vector_beats[c].size(), c));

    // The bench's own model against the vectors
    for (int c = 0; c < 8; c++) begin
      int beat;
      beat = 0;
      for (int i = 0; i < outputs; i++)
        if (int'(output_words[i][39:37]) == c) begin
          beat++;
        end
      for (int i = 0; i < expected[c].size(); i++)
        beat -= (110 * expected[c][i].size + 3) / 4;
      checks++;
      if (beat != 0)
        fail($sformatf("vectors: the bench model and the vectors differ by %0d beats on subchannel %0d", beat, c));
    end
    model_compare_vectors(outputs);
    for (int c = 0; c < 8; c++)
      expected[c].delete();
    m_superframes = sent_superframes;
    vectors_mode = 0;
    check_rest("vectors");
  endtask

  function automatic void model_compare_vectors(int count);
    int          index [8];
    int          c;
    int          b;
    int          n;
    int          faults;
    logic [47:0] mine;
    expect_t     item;

    faults = 0;
    foreach (index[i])
      index[i] = 0;
    for (int i = 0; i < count; i++) begin
      c = int'(output_words[i][39:37]);
      b = index[c];
      index[c]++;
      item = null;
      for (int k = 0; k < expected[c].size(); k++) begin
        n = (110 * expected[c][k].size + 3) / 4;
        if (item == null && b < n)
          item = expected[c][k];
        else if (item == null)
          b -= n;
      end
      if (item == null)
        continue;
      mine = output_words[i];
      mine[35:32] = (4 * b + 4 <= 110 * item.size) ? 4'hF : 4'h3;
      mine[36] = 4 * b + 4 >= 110 * item.size;
      mine[40:37] = {item.uncorrectable, 3'(c)};
      for (int j = 0; j < 4; j++)
        if (4 * b + j < 110 * item.size)
          mine[8 * j +: 8] = item.data[4 * b + j];
      if (mine != output_words[i] && faults < 3) begin
        faults++;
        fail($sformatf("vectors: the bench model gives beat 0x%012h where the vectors have 0x%012h",
                       mine, output_words[i]));
      end
    end
    checks++;
  endfunction

  // Lock loss after failed corrected headers, and a corrected header byte
  task automatic test_lock_loss();
    stage_clear();
    stage_set(0, 1, 2, 0);
    stage_set(1, 1, 1, 96);
    stage_misses = 3;
    stage_write();
    apply(0, "lock loss configuration");
    cif_order = '{1, 0};
    interleave = 0;
    vit_idle_pct = 10;
    ready_pct = 90;

    plan_superframe(0, 2, faults_light(2, 20));
    plan_superframe(0, 2, null, 0, 0, 3);
    plan_superframe(0, 2, faults_light(2, 20), 1);
    plan_superframe(0, 2, null, 1);
    plan_superframe(0, 2, faults_light(2, 20));
    plan_superframe(0, 2, null, 1);
    plan_superframe(0, 2, null, 1);
    plan_junk(1, 1, 35);
    send_plan();
    check_rest("two misses, lock held");

    // Third miss drops the lock
    plan_superframe(0, 2, null, 1);
    send_plan();
    check_rest("three misses, lock dropped");
    plan_junk(0, 2, 2);
    plan_superframe(0, 2, faults_light(2, 20));
    plan_superframe(0, 2, null);
    send_plan();
    check_rest("lock found again");

    // A miss count of 0 acts as 1
    stage_misses = 0;
    stage_write();
    apply(0, "miss count 0");
    plan_superframe(0, 2, null, 1);
    send_plan();
    check_rest("one miss with count 0");
    plan_junk(0, 2, 3);
    plan_superframe(0, 2, null);
    send_plan();
    check_rest("lock after the drop");
  endtask

  // Ring node: forwarding, served packets, cut packets and register access
  task automatic ring_checks();
    logic [31:0] word;
    bit          ok;

    ring_read(REG_ID, word);
    expect_equal("ID", word, id_value);
    ring_write(REG_ID, 32'h1234_5678);
    ring_read(REG_ID, word);
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_read(8'h0B, word);
    ring_read(8'h18, word);
    ring_read(8'hFF, word);
    ring_write(8'h20, 32'hFFFF_FFFF);
    ring_read(8'h20, word);
    ring_write(REG_LOCK_MISSES, 32'hFFFF_FFF9);
    ring_read(REG_LOCK_MISSES, word);
    ring_write(REG_SUBCH + 8'd6, 32'hFFFF_FFFF);
    ring_read(REG_SUBCH + 8'd6, word);
    // Hop count above zero: passed on, one hop less
    ring_wait(ring_post(1, REG_SUBCH + 8'd6, 32'h0, 8'h83), word, ok);
    ring_wait(ring_post(0, REG_ID, 32'hA5A5_A5A5, 8'h3F), word, ok);
    expect_equal("read for another node passes unchanged", word, 32'hA5A5_A5A5);
    // Already served: unchanged
    ring_wait(ring_post(1, REG_SUBCH + 8'd6, 32'h0, 8'hC0), word, ok);
    ring_read(REG_SUBCH + 8'd6, word);
    // Cut short by the next header: not written
    void'(ring_post(1, REG_SUBCH + 8'd6, 32'h0000_0000, 8'h80, 4));
    ring_read(REG_SUBCH + 8'd6, word);
    expect_equal("SUBCH6 after a cut packet", word, 32'h01FF_1F01);
    ring_write(REG_SUBCH + 8'd6, 32'h0);
    ring_write(REG_LOCK_MISSES, 32'h3);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  // Both resets fall before the first clock edge, from the random start state
  initial begin
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    sfcode::gf_init();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Bits 7:0 of the ID change with every layout, so each run names them
    if (!$value$plusargs("id_revision=%s", id_revision) || id_revision.len() != 2 ||
        $sformatf("%02h", 8'(id_revision.atohex())) != id_revision.tolower()) begin
      fail($sformatf("+id_revision is \"%s\", not two hex digits: each run names the ID's bits 7:0", id_revision));
      finish_run();
    end
    id_value = {ID_DESIGN, 8'(id_revision.atohex())};

    rng      = new(seed);
    rng_vit  = new(seed + 101);
    rng_axis = new(seed + 202);
    rng_ring = new(seed + 303);
    ring_side_reset();
    model_core_reset();
    $display("sfdec_tb: test %s, seed %0d, clk %0.2f ns, ring_clk %0.1f ns", test_name, seed,
             period_ns, ring_period_ns);

    checks++;
    if (sfcode::code_selftest(rng) != 0)
      fail("bench: the code functions fail their self-test");

    start_run();
    ring_checks();
    case (test_name)
      "workload":      test_workload();
      "sizes":         test_sizes();
      "full_load":     test_full_load();
      "conflicts":     test_conflicts();
      "padding":       test_padding();
      "applies":       test_applies();
      "resets":        test_resets();
      "reset_sweep":   test_reset_sweep();
      "uncorrectable": test_uncorrectable();
      "frames":        test_frames();
      "vectors":       test_vectors();
      "lock_loss":     test_lock_loss();
      default:         fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  function automatic void finish_run();
    if (stream.item != null)
      note($sformatf("superframe %0d of subchannel %0d stopped at beat %0d", stream.item.serial,
                     stream.item.subch, stream.beat));
    $display("SUMMARY test=%s seed=%0d cycles=%0d cifs=%0d link_bytes=%0d superframes=%0d beats=%0d checks=%0d errors=%0d",
             test_name, seed, cycle, cifs_sent, vit_accepted, sent_superframes, sent_beats, checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Watchdog
  initial begin
    watchdog_us = 20000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: %0.0f us of simulated time", watchdog_us));
    finish_run();
  end

endmodule
