// =============================================================================
// tb_reset_x.sv : no unknown control output after reset
// =============================================================================

`timescale 1ns/1ps

module tb_reset_x;

  localparam real CLK_PERIOD      = 8.70;
  localparam real RING_PERIOD     = 40.0;
  localparam int  CORE_RESET      = 40;    // clk cycles, the specification's minimum
  localparam int  RING_RESET      = 8;     // ring_clk cycles
  localparam int  WATCH_CYCLES    = 200;   // clk cycles checked after each reset

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n;
  logic        ring_rst_n;

  logic        vit_ready;
  logic        m_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic [3:0]  m_axis_tuser;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic [5:0]  scan_out;

  int errors = 0;
  int checks = 0;
  bit skip_reset;

  // ---------------------------------------------------------------------------
  // Clocks, asynchronous to each other
  // ---------------------------------------------------------------------------

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #13.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ---------------------------------------------------------------------------
  // Design, every input known and idle
  // ---------------------------------------------------------------------------

  sfdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .vit_valid      (1'b0),
    .vit_data       (8'h00),
    .vit_erasure    (1'b0),
    .vit_subch      (3'd0),
    .vit_cif        (1'b0),
    .vit_ready      (vit_ready),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (6'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  task automatic watch(string phase);
    repeat (WATCH_CYCLES) begin
      @(negedge clk);
      checks++;
      if ($isunknown({vit_ready, m_axis_tvalid, m_axis_tlast, ring_out_valid, ring_out_first, scan_out})) begin
        errors++;
        if (errors <= 10)
          $display("reset_x: %s at time %0t: vit_ready %b m_axis_tvalid %b m_axis_tlast %b ring_out_valid %b ring_out_first %b scan_out %b",
                   phase, $time, vit_ready, m_axis_tvalid, m_axis_tlast, ring_out_valid, ring_out_first, scan_out);
      end
    end
  endtask

  task automatic core_reset();
    @(negedge clk) rst_n = 1'b0;
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (RING_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Both resets are asserted from time zero, before the first clock edge
  task automatic start_reset();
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
  endtask

  // ---------------------------------------------------------------------------
  // Sequence: both resets from the unknown start, then each alone
  // ---------------------------------------------------------------------------

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    rst_n = skip_reset;
    ring_rst_n = skip_reset;
    if (skip_reset) $display("reset_x: resets are never asserted");

    start_reset();
    watch("after both resets");

    if (!skip_reset) ring_reset();
    watch("after the ring reset alone");

    if (!skip_reset) core_reset();
    watch("after the core reset alone");

    if (errors != 0) $error("reset_x: FAIL, %0d of %0d cycles with an unknown control output", errors, checks);
    else $display("reset_x: PASS, %0d cycles without an unknown control output", checks);
    $finish;
  end

endmodule
