.. =============================================================================
.. full_pass_d.rst : whole sign-off run with the calibrated RC table
.. =============================================================================

===============================================
Whole sign-off run with the calibrated RC table
===============================================

1. Run
======

The RC table of the stages was replaced by the table fitted to the routed
layout's extraction (``runs/rc_calibration.rst``, commit 3398a1e). Every
layout stage depends on the table, so ``make layout`` rebuilt the design
from the floorplan on (2 minutes on six threads), with the RTL of commit
815531c and the outline of RTL freeze unchanged. The whole sign-off then
ran with ``signoff run signoff/sfdec.toml -j 8 --record`` in 35 minutes
and ended as follows. ::

    SIGNOFF PASS sfdec: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

2. Figures
==========

The figures are compared below with the run before the calibration.

==============================  ===============  ===============
Item                            full_pass_c      full_pass_d
==============================  ===============  ===============
Setup WNS (func, slow)          +1.161 ns        +1.186 ns
Hold WNS (func, fast)           +0.058 ns        +0.079 ns
Hold WNS (shift, fast)          +0.061 ns        +0.012 ns
Setup WNS (shift, slow)         +12.603 ns       +12.300 ns
Clock skew, port skew           133 ps, 69 ps    127 ps, 78 ps
Clock slew at the sinks         58 ps            66 ps
Power (workload)                17.22 mW         16.91 mW
Static IR drop, worst rail      0.030 %          0.025 %
DRC markers, LVS                0, pass          0, pass
Cell area                       700,019 um2      694,962 um2
Wire                            2,233,085 um     2,258,544 um
==============================  ===============  ===============

The thinnest margin of the block is now in shift mode at the fast corner,
+0.012 ns, on the removal check of the ring reset synchronizer against the
ring_rst_n port. In shift the ring domain runs on clk through the test clock
mux, so that flop's clock arrives late and the port's zero minimum delay
meets it with little room. The stages repair hold in the functional mode
only, so this path got no hold buffer.

3. Own measurements
===================

``make measure`` on the same layout gave the results below. ::

    estimate         median  p95 error  limits +-5%, 15%
    placement         1.036     134.6%  FAIL
    global_route      0.921      56.3%  FAIL
    stage             slack  sign-off    lost  margin
    placement         1.180     1.186  -0.006    0.80  ok
    clock_tree        1.204     1.186   0.018    0.45  ok
    global_route      1.189     1.186   0.003    0.30  ok
    clock_slew: pass
    topmetal2_keepout: pass
    scan_shift: PASS
    reset_x: PASS (RTL and routed netlist)

The calibrated table brings the placement median within its 5 % limit,
and halves the 95th-percentile error of both estimates, but RC correlation
still misses, as ``runs/rc_calibration.rst`` foresaw: a per-layer table
cannot follow each net's coupling, and the global route's trees and via
counts differ from the final routes. It stays in ``signoff/pending``.

4. Stricter antenna check
=========================

The kit's antenna deck counts a diode that only a higher metal joins as
protecting the lower layers. ``make measure-antenna-strict`` runs a copy of
the deck, made at run time, that drops that credit, on the GDS of this run.
It took 16 minutes and found nothing. ::

    antenna markers: 0

The marker count was seen to fail on a copy of the report with one marker
added.

5. Not checked
==============

The DRC density rules, the inside of the banks and glitch power were not
checked, as in full_pass_c.
