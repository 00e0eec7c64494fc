.. =============================================================================
.. full_pass_c.rst : whole sign-off run at RTL freeze
.. =============================================================================

=======================================
Whole sign-off run at RTL freeze
=======================================

1. Run
======

The layout of commit abaea5a (RTL of commit 815531c, outline fixed at RTL
freeze, rows kept one site off the keep-out, IR fed at the SoC straps) was
rebuilt with ``make layout`` and the whole sign-off ran on it with
``signoff run signoff/sfdec.toml -j 8 --record`` in 32 minutes, most of it
in the DRC deck's extra rules. It ended as follows. ::

    SIGNOFF PASS sfdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

The run wrote its figures to ``runs/signoff.csv``. The project's own
measurements then ran on the same layout with ``make measure``.

2. Figures
==========

The main figures of the sign-off command are compared below with
full_pass_b.

==============================  ===============  ===============
Item                            full_pass_b      full_pass_c
==============================  ===============  ===============
Setup WNS (func, slow)          +1.206 ns        +1.161 ns
Hold WNS (func, fast)           +0.048 ns        +0.058 ns
Hold WNS (shift, fast)          +0.080 ns        +0.061 ns
Setup WNS (shift, slow)         n/a              +12.603 ns
Clock skew, port skew           132 ps, 71 ps    133 ps, 69 ps
Clock slew at the sinks         58 ps            58 ps
Power (workload)                17.17 mW         17.22 mW
Static IR drop, worst rail      0.021 %          0.030 % (VSS)
DRC markers, LVS                0, pass          0, pass
Lines, branches covered         not run          99.5 %, 98.8 %
Mutants caught                  not run          96.7 %, control 90 %
Correction cycles (bench)       1,659            1,659
==============================  ===============  ===============

The IR drop of full_pass_c is fed at the 246 VDD and 214 VSS crossings of the
block's TopMetal1 straps with the SoC's TopMetal2 straps, where full_pass_b
took the whole TopMetal1 pin shapes as sources.

3. Own measurements
===================

The project's scripts gave the results below on the same layout. ::

    estimate         median  p95 error  limits +-5%, 15%
    placement         1.355     269.5%  FAIL
    global_route      1.007     220.5%  FAIL
    stage             slack  sign-off    lost  margin
    placement         1.170     1.161   0.009    0.80  ok
    clock_tree        1.135     1.161  -0.026    0.45  ok
    global_route      1.103     1.161  -0.058    0.30  ok
    clock_slew: pass (no clock-path slew limit in either mode)
    topmetal2_keepout: pass (0 TopMetal2 shapes, 0 shapes in the keep-out)
    scan_shift: PASS (six chains of 939 and 940)
    reset_x: PASS, RTL and routed netlist

Every target holds but RC correlation, which stands in ``signoff/pending``.
The RC table used by the stages is still the first estimate.

4. Not checked
==============

* The DRC density rules, and the inside of the banks, which DRC and LVS take
  as black boxes.
* The kit's stricter antenna deck of the closing notes was not run on the GDS.
* The timing views were not compared with flat timing of the block (the block
  is one flat level, so no flat timing across a hierarchy applies).
* Glitch power, because the activity comes from a run without cell delays.
