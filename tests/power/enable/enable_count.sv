// =============================================================================
// enable_count.sv : load counts of every clock gate in the workload
// =============================================================================

`timescale 1ns/1ps

// Counting starts when both resets have been released and stops at $finish
module enable_window;

  bit  open;
  real start_ns;

  initial begin
    wait (sfdec_tb.rst_n === 1'b0 && sfdec_tb.ring_rst_n === 1'b0);
    wait (sfdec_tb.rst_n === 1'b1 && sfdec_tb.ring_rst_n === 1'b1);
    open = 1'b1;
    start_ns = $realtime;
  end

  final
    $display("ENABLE_WINDOW start_ns %0.3f end_ns %0.3f open %0d", start_ns, $realtime, open);

endmodule

// The enable is held from the low phase of CLK, as in the cell, so a change
// of GATE in the time step of the rising edge is not counted.
module enable_count (
  input CLK,
  input GATE,
  input GCLK
);

  logic   held;
  longint cycles;
  longint loads;
  longint unknown;
  longint pulses;

  always @(CLK or GATE)
    if (CLK === 1'b0)
      held = GATE;

  always @(posedge CLK)
    if (enable_window.open) begin
      cycles++;
      if (held === 1'b1)
        loads++;
      else if (held !== 1'b0)
        unknown++;
    end

  always @(posedge GCLK)
    if (enable_window.open && GCLK === 1'b1)
      pulses++;

  final
    $display("ENABLE_COUNT %m loads %0d cycles %0d unknown %0d pulses %0d", loads, cycles, unknown, pulses);

endmodule

bind sg13g2_slgcp_1 enable_count count (.CLK(CLK), .GATE(GATE), .GCLK(GCLK));
