.. =============================================================================
.. full_pass_a.rst : first whole sign-off run of the routed design
.. =============================================================================

======================================
First whole sign-off run (full_pass_a)
======================================

1. Run
======

The RTL with two lanes (37,012 cells after synthesis) was taken through every
layout stage from the floorplan to the GDS, and the sign-off command then ran
every check on the final DEF and GDS. The stages ran on six threads and took
under two minutes together. The sign-off run took 28 minutes, most of it in
the extra DRC rules. ::

    make -f tools/flow.mk layout
    signoff run build/flow/sfdec_trial.toml -j 6

The configuration was a copy of ``signoff/sfdec.toml`` whose ``[files]``
named ``build/pnr/10_final.def`` and ``build/pnr/10_final.gds``. The run ended
as follows. ::

    SIGNOFF FAIL sfdec_trial (not signed off): 20 passed; failed: bench,
    coverage, mutants, gatesim, crossings, power, ir, electrical, goals, record

2. Results by class
===================

The checks are grouped by class below, with the worst figure of each.

===============  ========  ====================================================
Class            Verdict   Worst figure or first failing line
===============  ========  ====================================================
Setup            pass      +1.191 ns, func, slow, bank 5 into ``rd_data[6]``
Hold             pass      +0.033 ns, func, fast, ``u_bank[5].command_row[2]``
                           into the bank's ``A_ADDR[2]``
Slew, load       fail      ``port_buffers``: 39 ports meet logic with no buffer
                           or pad between (``m_axis_tlast``, ``m_axis_tready``)
Clocks           pass      skew 0.119 ns, port skew 0.067 ns, slew 65 ps
Routing          pass      0 router violations, no opens or shorts
Antenna          pass      0 violations
DRC              pass      0 markers of 862 rules, extra rules included
LVS              pass      10 of 10 items, banks as black boxes
IR drop, power   error     workload not built (testbench, see below)
Equivalence      pass      equiv 6 of 6, rtl 6 of 6, with scan_en = 0
Crossings        fail      217 crossings with no ``[[crossing]]`` entry
Gate simulation  error     testbench not built
===============  ========  ====================================================

All slacks by mode and corner are listed below (ns).

=======  =========  ========  =======  =======  ========
Mode     Check      slow      typical  fast     worst
=======  =========  ========  =======  =======  ========
func     setup      +1.191    +3.140   +3.637   +1.191
func     hold       +0.255    +0.112   +0.033   +0.033
shift    setup      +13.816   +16.111  +17.436  +13.816
shift    hold       +0.207    +0.100   +0.041   +0.041
=======  =========  ========  =======  =======  ========

3. Diagnosis
============

**Setup.** The worst paths are the bank reads at every stage. The bank's
access time with the late derate is 6.74 ns, two gates of read logic follow,
and the tree clocks each bank within 0.05 ns of its read registers. ::

    1.411 ^ u_bank[5].u_sram.u_macro/A_CLK
    6.742    8.153 ^ u_bank[5].u_sram.u_macro/A_DOUT[6]
    8.449 ^ u_bank[5].rd_data[6]$_DFFE_PP_/D
    1.1913   slack (MET)

**Hold.** Hold into the bank inputs binds at the fast corner. At the slow
corner the bank asks 0.836 ns, which hold buffers on the address and data
nets cover with +0.255 ns. The 0.1 ns margin of the repair was spent down to
+0.033 ns by the extraction, so the margin is thin but met.

**Slew and capacitance.** Every limit of Liberty and of the constraints is
met. The failing item asks for a buffer between every switching port and its
logic. The placement stage buffered only the ports whose nets broke a limit,
so 39 ports drive or are driven by logic directly. The placement stage now
buffers every port first (``buffer_ports``), and the item passed in the next
whole run (full_pass_b).

**Crossings.** The handshakes between clk and ring_clk and the two reset
synchronizers are correct by design but have no ``[[crossing]]`` entry in
the sign-off configuration. The entries are drafted for the integrator.

**Testbench.** bench, coverage, mutants, gatesim, power and ir all stop at
the same compile error of the testbench in the simulator, so power and IR
drop were not measured on this layout. ::

    Vbench___024root__1.cpp:48:80: error: '__Vfork_1__sync' was not declared
    in this scope

The error comes from the ``fork`` blocks in ``tb/sfdec_tb.sv``. goals fails
for the same reason (no figure bench_correction_cycles), and record fails
because ``runs/signoff.csv`` has no row yet.

4. Stage margins
================

The setup slack of each stage is compared with sign-off below. Every stage
read the bank read path as its worst path, and sign-off read it 0.01 to
0.08 ns better, so no stage lost slack.

=============  ==========  ============  ==========
Stage          Slack ns    Lost ns       Margin ns
=============  ==========  ============  ==========
placement      +1.110      -0.081        0.80
clock tree     +1.181      -0.010        0.45
global route   +1.164      -0.027        0.30
final stage    +1.175      -0.016
sign-off       +1.191
=============  ==========  ============  ==========

The placement figure is taken with ideal clocks. ``scripts/check_margins.py``
holds these figures to ``flow/tech/margins.csv`` and failed, as it must, on a
margin of 0.90 ns (over a tenth of the period), on a sign-off slack lowered
to 0.70 ns and on a missing stage report.

5. Layout figures
=================

The layout of this run is summarized below.

===============================  ==========================================
Item                             Value
===============================  ==========================================
Die                              1,942.08 x 1,387.26 um
Placed cells                     42,279 (without fill)
Cell area                        699,576 um2, banks 637,759 um2
Utilization                      50.2 % of the core
Clock tree                       1,417 buffers for 5,647 sinks
Global route overflow            none on real tracks, 14 tracks over the
                                 cut capacity on 12 edges at the hub
Wire                             2,224,555 um, 321,616 vias
===============================  ==========================================

6. Not checked
==============

* Power and IR drop were not measured, because the workload did not build.
* Gate-level simulation, coverage and mutants did not run, for the same
  reason.
* The density rules of the DRC deck were not run (``[decks] density`` is not
  set), and the banks were checked as black boxes.
* The stricter antenna deck of the kit was not run on the GDS.
