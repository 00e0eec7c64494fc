// =============================================================================
// tb_power.sv : idle and in-use stimulus for power measurement
// =============================================================================

`timescale 1ns/1ps

module tb_power;
  import sfdec_tb_pkg::*;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real CLK_PERIOD   = 8.70;
  localparam real RING_PERIOD  = 40.0;
  localparam int  CORE_RESET   = 40;    // clk cycles, the specification's minimum
  localparam int  RING_RESET   = 8;     // ring_clk cycles
  localparam int  STATUS_POLLS = 60;

  // 72 units of 8 kbps, 576 kbps in aggregate
  localparam int SIZES [8] = '{24, 2, 8, 16, 6, 4, 7, 5};

  localparam logic [23:0] ID_DESIGN      = 24'h5F_DEC1;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_LOCK_MISSES = 8'h02;
  localparam logic [7:0] REG_STATUS      = 8'h03;
  localparam logic [7:0] REG_SUBCH       = 8'h10;

  string mode;               // idle, use or rest
  real   start_ns;           // idle: window start, otherwise the first CIF
  int    window_cycles;
  int    cif_cycles;         // clk cycles from one CIF strobe to the next
  int    lead_cifs;          // CIFs ahead of the window
  int    window_cif_cycles;  // the same within the window
  int    byte_gap;           // clk cycles between bytes in the window, 0 at the link's pace
  int    seed;
  string id_revision;        // bits 7:0 of the ID, two hex digits
  real   window_start;
  real   window_end;

  int    errors;

  // ===========================================================================
  // Clocks, ports and the design
  // ===========================================================================

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;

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

  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic [5:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // The ring clock is offset so that the two clocks never share an edge
  initial begin
    #13.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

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
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'h00),
    .scan_out       (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("%0.3f us  POWER ERROR: %s", $realtime / 1000.0, text);
  endfunction

  function automatic bit in_window(real time_ns);
    return time_ns >= window_start && time_ns < window_end;
  endfunction

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  // Bytes are driven and the returning bytes sampled at falling edges,
  // half a cycle away from the node's own edges.
  task automatic ring_access(bit write, logic [7:0] addr, logic [31:0] data, output logic [31:0] value);
    logic [7:0] packet [6];
    logic [7:0] back [$];
    bit         first_back [$];

    packet = '{{write, 7'h00}, addr, data[31:24], data[23:16], data[15:8], data[7:0]};
    for (int i = 0; i < 12; i++) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        back.push_back(ring_out_data);
        first_back.push_back(ring_out_first);
      end
      ring_in_valid = i < 6;
      ring_in_first = i == 0;
      ring_in_data  = i < 6 ? packet[i] : 8'h00;
    end
    value = 0;
    if (back.size() != 6 || !first_back[0])
      fail($sformatf("ring packet to 0x%02h came back with %0d bytes", addr, back.size()));
    else if (back[0] != {write, 7'h40})
      fail($sformatf("ring packet to 0x%02h came back with header 0x%02h", addr, back[0]));
    else
      value = {back[2], back[3], back[4], back[5]};
  endtask

  // Eight subchannels in consecutive regions, then an apply
  task automatic configure();
    logic [31:0] value;
    int          base;
    int          polls;

    ring_access(0, REG_ID, 32'h0, value);
    if (value != {ID_DESIGN, 8'(id_revision.atohex())})
      fail($sformatf("ID reads 0x%08h, expected 0x%06h%s", value, ID_DESIGN, id_revision.tolower()));
    base = 0;
    for (int c = 0; c < 8; c++) begin
      ring_access(1, REG_SUBCH + 8'(c), {7'h0, 9'(base / 8), 3'h0, 5'(SIZES[c]), 7'h0, 1'b1}, value);
      base += 48 * SIZES[c];
    end
    ring_access(1, REG_LOCK_MISSES, 32'd3, value);
    ring_access(1, REG_CONTROL, 32'd1, value);

    // CONFIGURED follows in a later status snapshot
    polls = 0;
    do begin
      ring_access(0, REG_STATUS, 32'h0, value);
      polls++;
    end while ((value[1] || !value[0]) && polls < STATUS_POLLS);
    if (value[1] || !value[0] || !value[3] || value[2])
      fail($sformatf("apply not accepted: STATUS 0x%08h after %0d polls", value, polls));
    $display("POWER configured %0.1f ns status 0x%08h", $realtime, value);
  endtask

  // ===========================================================================
  // Viterbi link driver
  // ===========================================================================

  // One entry a byte: {cif, subch[2:0], erasure, data[7:0]}
  logic [12:0] link_queue [$];
  bit          link_taken;
  int          window_bytes;
  int          window_cifs;

  // A byte offered at a falling edge with vit_ready high is taken at the
  // next rising edge, and the next byte is offered at the falling edge after.
  always @(negedge clk) begin
    logic [12:0] entry;
    if (link_taken && in_window($realtime - CLK_PERIOD / 2)) begin
      window_bytes++;
      window_cifs += vit_cif;
    end
    if (!vit_valid || link_taken) begin
      if (link_queue.size() > 0) begin
        entry       = link_queue.pop_front();
        vit_valid   = 1'b1;
        vit_cif     = entry[12];
        vit_subch   = entry[11:9];
        vit_erasure = entry[8];
        vit_data    = entry[7:0];
      end else begin
        vit_valid   = 1'b0;
        vit_cif     = 1'b0;
        vit_subch   = 3'd0;
        vit_erasure = 1'b0;
        vit_data    = 8'h00;
      end
    end
    link_taken = vit_valid && vit_ready === 1'b1;
  end

  // ===========================================================================
  // Stream monitor
  // ===========================================================================

  logic [7:0] expected [8][$];
  int         position [8];
  int         superframes_out [8];
  int         window_superframes [8];
  int         window_beats;

  // m_axis_tready is tied high, so a valid beat at a falling edge is taken
  // at the next rising edge.
  always @(negedge clk) begin
    int c;
    int bytes;
    if (rst_n && m_axis_tvalid === 1'b1) begin
      c = int'(m_axis_tuser[2:0]);
      bytes = m_axis_tkeep == 4'hF ? 4 : 2;
      if (in_window($realtime + CLK_PERIOD / 2))
        window_beats++;
      if (m_axis_tuser[3])
        fail($sformatf("subchannel %0d: superframe marked uncorrectable", c));
      for (int i = 0; i < bytes; i++) begin
        if (expected[c].size() == 0) begin
          fail($sformatf("subchannel %0d: beat with no superframe expected", c));
          break;
        end
        if (m_axis_tdata[8 * i +: 8] !== expected[c][0] && errors < 20)
          fail($sformatf("subchannel %0d byte %0d: 0x%02h, expected 0x%02h",
                         c, position[c], m_axis_tdata[8 * i +: 8], expected[c][0]));
        void'(expected[c].pop_front());
        position[c]++;
      end
      if (m_axis_tlast) begin
        if (position[c] != 110 * SIZES[c])
          fail($sformatf("subchannel %0d: superframe of %0d bytes", c, position[c]));
        position[c] = 0;
        superframes_out[c]++;
        if (in_window($realtime + CLK_PERIOD / 2))
          window_superframes[c]++;
      end
    end
  end

`ifdef UNIT_GATE_COUNT
  // ===========================================================================
  // Unit gate edges
  // ===========================================================================

  // These references need the RTL's hierarchy, so the netlist runs leave
  // UNIT_GATE_COUNT undefined.
  localparam int UNIT_LANES = 2;
  localparam int UNIT_BANKS = 8;

  localparam int UNIT_WRITER    = 0;
  localparam int UNIT_SEARCH    = 1;
  localparam int UNIT_SCHED     = 2;
  localparam int UNIT_LANE      = 3;
  localparam int UNIT_READER    = UNIT_LANE + UNIT_LANES;
  localparam int UNIT_BANK      = UNIT_READER + 1;
  localparam int UNIT_CORE_SIDE = UNIT_BANK + UNIT_BANKS;
  localparam int UNITS          = UNIT_CORE_SIDE + 1;

  int unit_edges [UNITS];
  int window_clk_edges;

  initial
    if ($bits(dut.job_valid) != UNIT_LANES || $bits(dut.bank_cmd_valid) != UNIT_BANKS)
      fail($sformatf("the design has %0d lanes and %0d banks, the edge count %0d and %0d",
                     $bits(dut.job_valid), $bits(dut.bank_cmd_valid), UNIT_LANES, UNIT_BANKS));

  always @(posedge clk)
    if (in_window($realtime))
      window_clk_edges++;

  always @(posedge dut.u_writer.unit_clk)
    if (in_window($realtime))
      unit_edges[UNIT_WRITER]++;

  always @(posedge dut.u_search.unit_clk)
    if (in_window($realtime))
      unit_edges[UNIT_SEARCH]++;

  always @(posedge dut.u_sched.unit_clk)
    if (in_window($realtime))
      unit_edges[UNIT_SCHED]++;

  for (genvar i = 0; i < UNIT_LANES; i++) begin : g_lane_edges
    always @(posedge dut.u_lane[i].unit_clk)
      if (in_window($realtime))
        unit_edges[UNIT_LANE + i]++;
  end

  always @(posedge dut.u_reader.unit_clk)
    if (in_window($realtime))
      unit_edges[UNIT_READER]++;

  for (genvar i = 0; i < UNIT_BANKS; i++) begin : g_bank_edges
    always @(posedge dut.u_bank[i].unit_clk)
      if (in_window($realtime))
        unit_edges[UNIT_BANK + i]++;
  end

  always @(posedge dut.u_regs.u_core_side.unit_clk)
    if (in_window($realtime))
      unit_edges[UNIT_CORE_SIDE]++;

  function automatic string unit_name(int index);
    if (index == UNIT_WRITER)
      return "u_writer";
    if (index == UNIT_SEARCH)
      return "u_search";
    if (index == UNIT_SCHED)
      return "u_sched";
    if (index < UNIT_READER)
      return $sformatf("u_lane[%0d]", index - UNIT_LANE);
    if (index == UNIT_READER)
      return "u_reader";
    if (index < UNIT_CORE_SIDE)
      return $sformatf("u_bank[%0d]", index - UNIT_BANK);
    return "u_regs.u_core_side";
  endfunction

  // One row a unit, in the order of the data flow
  function automatic void write_unit_edges();
    string path;
    int    file;
    real   share;

    if (!$value$plusargs("unit_gate_table=%s", path)) begin
      fail("+unit_gate_table names no file for the unit gate edges");
      return;
    end
    if (window_clk_edges != window_cycles)
      fail($sformatf("the window holds %0d clk edges, expected %0d", window_clk_edges, window_cycles));
    file = $fopen(path, "w");
    if (file == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end

    $fdisplay(file, "# Unit gate edges from tests/power/tb_power.sv on the RTL");
    $fdisplay(file, "# mode %s, window %0.3f to %0.3f ns", mode, window_start, window_end);
    $fdisplay(file, "unit\tedges\tcycles\tshare");
    for (int i = 0; i < UNITS; i++) begin
      share = window_clk_edges > 0 ? 100.0 * unit_edges[i] / window_clk_edges : 0.0;
      $fdisplay(file, "%s\t%0d\t%0d\t%0.3f%%", unit_name(i), unit_edges[i], window_clk_edges, share);
      $display("POWER unit_gate %s %0d %0d", unit_name(i), unit_edges[i], window_clk_edges);
    end
    $fclose(file);
  endfunction
`endif

  // ===========================================================================
  // Traffic
  // ===========================================================================

  rng_t   rng;
  frame_t plan [8][$];

  // Light faults, all correctable
  function automatic fault_t light_faults(int s);
    fault_t fault;
    int     e;
    fault = new();
    for (int j = 0; j < s; j++) begin
      e = rng.chance(15) ? rng.range(1, 3) : 0;
      fault.errors.push_back(e);
      fault.erasures.push_back(rng.chance(15) ? rng.range(1, 10 - 2 * e) : 0);
    end
    return fault;
  endfunction

  // One superframe a subchannel, its corrected bytes expected on the stream
  function automatic void plan_superframes();
    logic [7:0] clean [];
    sym_t       received [];
    for (int c = 0; c < 8; c++) begin
      sfcode::make_superframe(rng, SIZES[c], 1'b0, 1'b0, clean);
      sfcode::inject(rng, SIZES[c], clean, light_faults(SIZES[c]), received);
      sfcode::split_frames(SIZES[c], received, plan[c]);
      for (int n = 0; n < 110 * SIZES[c]; n++)
        expected[c].push_back(clean[n]);
    end
  endfunction

  function automatic real cif_start(int k);
    if (k <= lead_cifs)
      return start_ns + k * cif_cycles * CLK_PERIOD;
    return start_ns + (lead_cifs * cif_cycles + (k - lead_cifs) * window_cif_cycles) * CLK_PERIOD;
  endfunction

  // Each CIF starts on its own schedule. Its bytes follow at the link's pace,
  // or one every byte_gap cycles in the CIFs of the window.
  task automatic send_cifs(int count, int gap);
    frame_t      frame;
    logic [12:0] entries [$];
    real         due;
    for (int k = 0; k < count; k++) begin
      if (k % 5 == 0)
        plan_superframes();
      due = cif_start(k);
      if (due > $realtime)
        #(due - $realtime);
      @(negedge clk);
      if (link_queue.size() != 0 || vit_valid)
        fail($sformatf("CIF %0d: the link still holds bytes of the last CIF", k));
      entries.delete();
      for (int c = 0; c < 8; c++) begin
        frame = plan[c].pop_front();
        foreach (frame.bytes[i]) begin
          if ($isunknown(frame.bytes[i]))
            fail($sformatf("CIF %0d: unknown byte planned for subchannel %0d", k, c));
          entries.push_back({1'b0, 3'(c), frame.bytes[i]});
        end
      end
      entries[0][12] = 1'b1;
      if (k < lead_cifs || gap == 0)
        link_queue = entries;
      else
        foreach (entries[i]) begin
          if (i > 0) begin
            #((gap - 0.5) * CLK_PERIOD);
            @(negedge clk);
          end
          link_queue.push_back(entries[i]);
        end
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  function automatic void check_stream(int count, string when);
    for (int c = 0; c < 8; c++)
      if (superframes_out[c] != count || position[c] != 0)
        fail($sformatf("subchannel %0d: %0d superframes and %0d bytes out %s, expected %0d and 0",
                       c, superframes_out[c], position[c], when, count));
  endfunction

  task automatic check_quiet();
    fork
      forever @(negedge clk)
        if (m_axis_tvalid !== 1'b0 || ring_out_valid !== 1'b0 || vit_valid !== 1'b0)
          fail("the link, the stream or the ring is not idle in the window");
    join_none
  endtask

  task automatic run_idle();
    window_start = start_ns;
    window_end = start_ns + window_cycles * CLK_PERIOD;
    if ($realtime >= window_start)
      fail($sformatf("configuration ended at %0.1f ns, after the window start", $realtime));
    #(window_start - $realtime);
    if (vit_ready !== 1'b1)
      fail("vit_ready is not high in the idle window");
    check_quiet();
    #(window_end - $realtime);
  endtask

  // The window spans five CIFs, one superframe of every subchannel. The
  // superframe before it must have left at its start, and the one in it
  // must leave before its end.
  task automatic run_use();
    window_start = cif_start(lead_cifs);
    window_end = cif_start(lead_cifs + 5);
    if (lead_cifs % 5 != 0 || lead_cifs < 5 || window_cycles != 5 * window_cif_cycles)
      fail("the window must start at a superframe boundary after the first and span five CIFs");
    if ($realtime >= start_ns)
      fail($sformatf("configuration ended at %0.1f ns, after the first CIF", $realtime));
    fork
      send_cifs(lead_cifs + 5, byte_gap);
    join_none
    #(window_start - $realtime);
    check_stream(lead_cifs / 5, "at the window start");
    #(window_end - $realtime);
    check_stream(lead_cifs / 5 + 1, "at the window end");
  endtask

  // The same traffic, then a quiet window one CIF after the last
  task automatic run_rest();
    window_start = cif_start(lead_cifs + 6);
    window_end = window_start + window_cycles * CLK_PERIOD;
    if ($realtime >= start_ns)
      fail($sformatf("configuration ended at %0.1f ns, after the first CIF", $realtime));
    fork
      send_cifs(lead_cifs + 5, 0);
    join_none
    #(window_start - $realtime);
    check_stream(lead_cifs / 5 + 1, "at the window start");
    check_quiet();
    #(window_end - $realtime);
  endtask

  initial begin
    logic [31:0] value;

    mode = "idle";
    start_ns = 50000.0;
    window_cycles = 40000;
    cif_cycles = 24000;
    lead_cifs = 5;
    seed = 1;
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("start_ns=%f", start_ns));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    void'($value$plusargs("cif_cycles=%d", cif_cycles));
    void'($value$plusargs("lead_cifs=%d", lead_cifs));
    window_cif_cycles = cif_cycles;
    byte_gap = 0;
    void'($value$plusargs("window_cif_cycles=%d", window_cif_cycles));
    void'($value$plusargs("byte_gap=%d", byte_gap));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("id_revision=%s", id_revision) || id_revision.len() != 2 ||
        $sformatf("%02h", 8'(id_revision.atohex())) != id_revision.tolower()) begin
      fail($sformatf("+id_revision is \"%s\", not two hex digits: each run names the ID's bits 7:0", id_revision));
      $finish;
    end
    rng = new(seed);
    sfcode::gf_init();
    window_start = 1.0e30;
    window_end = 1.0e30;

    // Both resets from time zero, released at falling edges
    fork
      begin
        repeat (CORE_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    repeat (8) @(negedge ring_clk);
    configure();

    if (mode == "idle")
      run_idle();
    else if (mode == "use")
      run_use();
    else if (mode == "rest")
      run_rest();
    else
      fail($sformatf("unknown mode %s", mode));

`ifdef UNIT_GATE_COUNT
    write_unit_edges();
`endif

    $display("POWER mode %s", mode);
    $display("POWER window_ns %0.3f %0.3f", window_start, window_end);
    $display("POWER window_cycles %0d", window_cycles);
    $display("POWER cifs %0d", window_cifs);
    $display("POWER bytes %0d", window_bytes);
    $display("POWER beats %0d", window_beats);
    $display("POWER superframes %0d %0d %0d %0d %0d %0d %0d %0d", window_superframes[0],
             window_superframes[1], window_superframes[2], window_superframes[3], window_superframes[4],
             window_superframes[5], window_superframes[6], window_superframes[7]);
    $display("POWER errors %0d", errors);
    if (errors == 0)
      $display("POWER PASS");
    $finish;
  end

endmodule
