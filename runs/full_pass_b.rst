.. =============================================================================
.. full_pass_b.rst : second whole sign-off run, every port buffered
.. =============================================================================

=========================================
Second whole sign-off run (full_pass_b)
=========================================

1. Run
======

The placement stage now puts a buffer on every port before the design
repair, which cures the one layout failure of full_pass_a. The RTL had
changed in the lanes and the reader since then (36,906 cells after
synthesis), and the testbench had been mended by its owner. The layout was
rebuilt from synthesis to the GDS and the whole sign-off ran on the same
copied configuration as before. It ended as follows. ::

    SIGNOFF FAIL sfdec_trial (not signed off): 28 passed; failed: crossings,
    record; not applicable: frozen, rebuilt, levels, faults

2. Results
==========

The figures of the two runs are compared below.

==============================  ===============  ===============
Item                            full_pass_a      full_pass_b
==============================  ===============  ===============
Setup WNS (func, slow)          +1.191 ns        +1.206 ns
Hold WNS (func, fast)           +0.033 ns        +0.048 ns
Hold WNS (shift, fast)          +0.041 ns        +0.080 ns
Clock skew, port skew           119 ps, 67 ps    132 ps, 71 ps
Clock slew at the sinks         65 ps            58 ps
electrical                      fail (39 ports)  pass
DRC markers                     0                0
LVS                             pass             pass
Power (workload)                not run          17.17 mW
Static IR drop                  not run          0.021 %
Correction cycles (bench)       not run          1,659
Wire                            2,224,555 um     2,221,215 um
Utilization                     50.2 %           50.1 %
==============================  ===============  ===============

The two remaining failures belong to the configuration. crossings lists the
217 bit crossings between clk and ring_clk and from the two reset ports,
none of which has a ``[[crossing]]`` entry. Four entries (the synchronized
requests and acknowledges, the bundled data qualified by them, and the two
reset synchronizers in the functional mode) were added to a further copy of
the configuration, and ``--only crossings`` then passed 6 of 6 items. record
fails because ``runs/signoff.csv`` has no row, which a run with
``--record`` writes once the configuration is final.

The IR drop is read with the block's 38 VDD and 39 VSS TopMetal1 pin shapes
as ideal sources. That is the boundary at which the block's limit is stated,
so the figure does not show the drop of the SoC's grid above it.

3. Stage margins
================

``scripts/check_margins.py`` held the stage reports of this run to
``flow/tech/margins.csv`` and passed. ::

    stage             slack  sign-off    lost  margin
    placement         1.090     1.206  -0.116    0.80  ok
    clock_tree        1.177     1.206  -0.029    0.45  ok
    global_route      1.173     1.206  -0.033    0.30  ok

4. Flow faults found on the way
===============================

The first rebuild after full_pass_a took a netlist that synthesis had made
while the RTL was being edited, and the stage tool stamped it with the
digests of the RTL read after the run, so later runs kept the stale netlist.
The stage tool now reads the digests of the inputs before the run and keeps
no stamp when they change during it. It was seen to refuse the stamp when
the stage's own command appended to one of its inputs.

A clean copy of the working tree built every stage to the GDS in 92 s, and
every stage's DEF and netlist were equal, byte for byte, to those of the
build in the checkout. The GDS carried time stamps, and is now written
without them, so two streams of one DEF are equal too. Moving the router's own
options into the hook under ``tools/`` left every DEF of a rebuild equal to
that of the build before.

5. Not checked
==============

* The density rules of the DRC deck were not run, and the banks were checked
  as black boxes by DRC and LVS.
* The kit's stricter antenna deck was not run on the GDS.
* The clock-tree slew was read from the sign-off figure only (58 ps at the
  typical corner against 150 ps), because the constraints set no clock slew
  limit of their own.
